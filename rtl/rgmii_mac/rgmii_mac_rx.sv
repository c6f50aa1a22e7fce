module rgmii_mac_rx #(
  parameter int MAX_LEN = 1518
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        count_rst,
  input  logic [1:0]  speed,

  input  logic [3:0]  rxd_rise,
  input  logic [3:0]  rxd_fall,
  input  logic        ctl_rise,
  input  logic        ctl_fall,

  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [35:0] fifo_data,
  input  logic [9:0]  fifo_free
);

  localparam logic [31:0] CRC_RESIDUE = 32'hdebb_20e3;
  localparam int MIN_FRAME = 64;
  localparam int MAX_FRAME = MAX_LEN + 4;

  logic gigabit;
  assign gigabit = (speed == 2'd2);

  // byte assembly
  logic       line_dv;
  logic       line_er;
  logic       byte_valid;
  logic [7:0] byte_data;
  logic       nibble_lock;
  logic       nibble_high;
  logic [3:0] nibble_low;

  always_ff @(posedge clk) begin
    line_dv <= ctl_rise;
    line_er <= ctl_rise ^ ctl_fall;
  end

  // At 10 and 100 Mb/s one nibble arrives per clock, low nibble first. The
  // delimiter nibble sets the phase, and preamble nibbles are passed up as
  // whole bytes so the frame state sees the same stream at every speed.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      byte_valid  <= 1'b0;
      byte_data   <= '0;
      nibble_lock <= 1'b0;
      nibble_high <= 1'b0;
      nibble_low  <= '0;
    end else if (gigabit) begin
      byte_valid  <= ctl_rise;
      byte_data   <= {rxd_fall, rxd_rise};
      nibble_lock <= 1'b0;
      nibble_high <= 1'b0;
    end else if (!ctl_rise) begin
      byte_valid  <= 1'b0;
      nibble_lock <= 1'b0;
      nibble_high <= 1'b0;
    end else if (nibble_lock) begin
      nibble_high <= !nibble_high;
      nibble_low  <= rxd_rise;
      byte_valid  <= nibble_high;
      byte_data   <= {rxd_rise, nibble_low};
    end else begin
      byte_valid  <= 1'b1;
      byte_data   <= (rxd_rise == 4'hd) ? 8'hd5 : {rxd_rise, rxd_rise};
      nibble_lock <= (rxd_rise == 4'hd);
      nibble_high <= 1'b0;
    end
  end

  // frame state
  typedef enum logic [2:0] {
    RX_WAIT_IDLE,
    RX_IDLE,
    RX_PREAMBLE,
    RX_DATA,
    RX_END
  } rx_state_t;

  rx_state_t   state;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [11:0] frame_bytes;
  logic [10:0] data_bytes;
  logic [31:0] fcs_delay;
  logic [2:0]  fcs_fill;
  logic        too_long;
  logic        truncated;
  logic        line_error;
  logic [31:0] pack;
  logic [1:0]  pack_count;
  logic        data_write;
  logic        wrote_data;
  logic        room;
  logic [1:0]  status;
  logic [23:0] tail;
  logic [15:0] lost;
  logic        report;
  logic        open_frame;

  rgmii_mac_crc u_crc (.crc(crc), .data(byte_data), .next(crc_next));

  // a data word needs room for itself and for the end word behind it
  assign room = fifo_ready && (fifo_free >= 10'd2);

  // precedence: truncated, then length, then fcs or line error
  always_comb begin
    if (truncated)
      status = 2'd3;
    else if (too_long || frame_bytes < 12'(MIN_FRAME) || frame_bytes > 12'(MAX_FRAME))
      status = 2'd2;
    else if (line_error || crc != CRC_RESIDUE)
      status = 2'd1;
    else
      status = 2'd0;
  end

  assign tail = (pack_count == 2'd0) ? 24'd0 : 24'(pack >> (6'd32 - {1'b0, pack_count, 3'b000}));

  // Frames lost to a full fifo are reported between frames, once a word fits.
  // The count is kept through a receive reset and reported after it.
  assign report = !rst && lost != '0 && (state == RX_WAIT_IDLE || state == RX_IDLE || state == RX_PREAMBLE);

  // fifo words: data {0000, four bytes}, end {1, status, 0000000, count, three bytes},
  // report {01, 00, 16 zeros, frames lost}
  always_comb begin
    if (state == RX_END) begin
      fifo_valid = 1'b1;
      fifo_data  = {1'b1, status, 7'd0, pack_count, tail};
    end else if (data_write) begin
      fifo_valid = 1'b1;
      fifo_data  = {4'b0000, pack};
    end else begin
      fifo_valid = report;
      fifo_data  = {4'b0100, 16'd0, lost};
    end
  end

  // A frame that has left the input cells and stored no word yet is open.
  // A receive reset would leave no trace of it, so open_frame survives that
  // reset and the frame is closed with status truncated once the reset ends.
  always_ff @(posedge clk or posedge count_rst) begin
    if (count_rst) begin
      open_frame <= 1'b0;
    end else if (!rst) begin
      case (state)
        RX_IDLE, RX_PREAMBLE:
          if (byte_valid)
            open_frame <= byte_data == 8'hd5 || byte_data == 8'h55;
          else
            open_frame <= ctl_rise || (line_dv && open_frame);
        RX_DATA:
          open_frame <= !wrote_data && !(data_write && fifo_ready);
        default:
          open_frame <= 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= RX_WAIT_IDLE;
      crc         <= '1;
      frame_bytes <= '0;
      data_bytes  <= '0;
      fcs_delay   <= '0;
      fcs_fill    <= '0;
      too_long    <= 1'b0;
      truncated   <= 1'b0;
      line_error  <= 1'b0;
      pack        <= '0;
      pack_count  <= '0;
      data_write  <= 1'b0;
      wrote_data  <= 1'b0;
    end else begin
      data_write <= 1'b0;
      if (data_write && !fifo_ready)
        truncated <= 1'b1;
      if (data_write && fifo_ready)
        wrote_data <= 1'b1;

      case (state)
        RX_WAIT_IDLE:
          if (open_frame) begin
            truncated <= 1'b1;
            state     <= RX_END;
          end else if (!line_dv) begin
            state <= RX_IDLE;
          end

        // RX_ER with RX_DV anywhere from the first preamble byte on marks
        // the frame, while RX_ER alone between frames is false carrier
        RX_IDLE, RX_PREAMBLE: begin
          crc         <= '1;
          frame_bytes <= '0;
          data_bytes  <= '0;
          fcs_fill    <= '0;
          too_long    <= 1'b0;
          truncated   <= 1'b0;
          line_error  <= (state == RX_PREAMBLE && line_error) || (line_dv && line_er);
          pack_count  <= '0;
          wrote_data  <= 1'b0;
          if (byte_valid) begin
            if (byte_data == 8'hd5)
              state <= RX_DATA;
            else if (byte_data == 8'h55)
              state <= RX_PREAMBLE;
            else
              state <= RX_WAIT_IDLE;
          end else if (!line_dv) begin
            state <= RX_IDLE;
          end
        end

        RX_DATA: begin
          if (line_er)
            line_error <= 1'b1;
          if (!line_dv) begin
            state <= RX_END;
          end else if (byte_valid) begin
            crc <= crc_next;
            if (frame_bytes != '1)
              frame_bytes <= frame_bytes + 1'b1;

            // the last four bytes are the fcs and never leave this delay
            fcs_delay <= {byte_data, fcs_delay[31:8]};
            if (fcs_fill != 3'd4) begin
              fcs_fill <= fcs_fill + 1'b1;
            end else if (data_bytes == 11'(MAX_LEN)) begin
              too_long <= 1'b1;
            end else begin
              data_bytes <= data_bytes + 1'b1;
              pack       <= {fcs_delay[7:0], pack[31:8]};
              pack_count <= pack_count + 1'b1;
              if (pack_count == 2'd3) begin
                if (room && !truncated)
                  data_write <= 1'b1;
                else
                  truncated <= 1'b1;
              end
            end
          end
        end

        // A frame with data in the fifo always has room reserved for its
        // end word. A frame that stored nothing is dropped when the fifo is
        // full, because the core never saw its start, and is counted in lost.
        RX_END:
          if (fifo_ready || !wrote_data)
            state <= RX_WAIT_IDLE;

        default:
          state <= RX_WAIT_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk or posedge count_rst) begin
    if (count_rst)
      lost <= '0;
    else if (report && fifo_ready)
      lost <= '0;
    else if (!rst && state == RX_END && !fifo_ready && !wrote_data && lost != '1)
      lost <= lost + 1'b1;
  end

endmodule
