module host_ctrl_tx
  import flatey_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // frame builder
  output logic        build_free,
  input  logic        build_start,
  input  logic        append_valid,
  input  logic [63:0] append_data,
  input  logic [3:0]  append_bytes,
  input  logic        build_commit,
  input  logic [5:0]  commit_sinks,
  input  logic        commit_ctrl,
  output logic        idle,

  // fabric source
  output logic [5:0]  src_head,
  output logic        src_ctrl,
  output logic [23:0] src_cell_words,
  output logic [5:0]  src_cell_last,
  input  logic        fab_rd,
  input  logic [2:0]  fab_rd_sink,
  output logic [63:0] src_data,
  output logic        src_last,
  output logic [3:0]  src_nbytes
);

  // two slots of 256 words, filled in turn and sent in the same order
  logic [63:0] mem [512];
  logic [63:0] mem_q;

  logic [1:0]  slot_full;
  logic [5:0]  slot_sinks [2];
  logic        slot_ctrl  [2];
  logic [10:0] slot_len   [2];
  logic [7:0]  slot_words [2];
  logic        build_slot;
  logic        send_slot;

  // appender
  typedef enum logic [1:0] {
    A_IDLE,
    A_BUILD,
    A_FLUSH,
    A_HEADER
  } append_state_t;

  append_state_t astate;
  logic [63:0]   acc;
  logic [2:0]    fill;
  logic [7:0]    write_index;
  logic [10:0]   byte_count;
  logic [5:0]    sinks_hold;
  logic          ctrl_hold;

  logic [63:0]  masked;
  logic [127:0] shifted;
  logic [3:0]   fill_sum;

  always_comb begin
    for (int b = 0; b < 8; b++)
      masked[8*b +: 8] = (4'(b) < append_bytes) ? append_data[8*b +: 8] : 8'h00;
    shifted  = {64'd0, masked} << {fill, 3'b000};
    fill_sum = {1'b0, fill} + append_bytes;
  end

  logic        mem_we;
  logic [8:0]  mem_waddr;
  logic [63:0] mem_wdata;
  logic [63:0] header_word;

  always_comb begin
    header_word = '0;
    header_word[H_LEN +: LEN_W] = byte_count;
    header_word[H_SRC +: 3]     = 3'(CTRL_NODE);
    header_word[H_CTRL]         = ctrl_hold;
  end

  always_comb begin
    mem_we    = 1'b0;
    mem_waddr = {build_slot, write_index};
    mem_wdata = acc | shifted[63:0];
    case (astate)
      A_BUILD:
        mem_we = append_valid && fill_sum[3];
      A_FLUSH: begin
        mem_we    = fill != 0;
        mem_wdata = acc;
      end
      A_HEADER: begin
        mem_we    = 1'b1;
        mem_waddr = {build_slot, 8'd0};
        mem_wdata = header_word;
      end
      default: ;
    endcase
  end

  assign build_free = astate == A_IDLE && !slot_full[build_slot];

  logic send_done;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      astate      <= A_IDLE;
      acc         <= '0;
      fill        <= '0;
      write_index <= '0;
      byte_count  <= '0;
      sinks_hold  <= '0;
      ctrl_hold   <= 1'b0;
      build_slot  <= 1'b0;
      slot_full   <= '0;
      for (int s = 0; s < 2; s++) begin
        slot_sinks[s] <= '0;
        slot_ctrl[s]  <= 1'b0;
        slot_len[s]   <= '0;
        slot_words[s] <= '0;
      end
    end else begin
      case (astate)
        A_IDLE:
          if (build_start && build_free) begin
            acc         <= '0;
            fill        <= '0;
            write_index <= 8'd1;
            byte_count  <= '0;
            astate      <= A_BUILD;
          end
        A_BUILD: begin
          if (append_valid) begin
            byte_count <= byte_count + 11'(append_bytes);
            if (fill_sum[3]) begin
              acc         <= shifted[127:64];
              write_index <= write_index + 1'b1;
            end else begin
              acc <= acc | shifted[63:0];
            end
            fill <= fill_sum[2:0];
          end
          if (build_commit) begin
            sinks_hold <= commit_sinks;
            ctrl_hold  <= commit_ctrl;
            astate     <= A_FLUSH;
          end
        end
        A_FLUSH: begin
          if (fill != 0)
            write_index <= write_index + 1'b1;
          astate <= A_HEADER;
        end
        default: begin
          slot_full[build_slot]  <= 1'b1;
          slot_sinks[build_slot] <= sinks_hold;
          slot_ctrl[build_slot]  <= ctrl_hold;
          slot_len[build_slot]   <= byte_count;
          slot_words[build_slot] <= write_index;
          build_slot             <= !build_slot;
          astate                 <= A_IDLE;
        end
      endcase

      if (send_done)
        slot_full[send_slot] <= 1'b0;
    end
  end

  // fabric side, one sink at a time in ascending order
  // src_ctrl follows the slot to be sent whether or not it is loaded. A slot
  // is loaded only after it is full, so the flag is steady from at least a
  // cycle before the first head of the slot, which lets the fabric register
  // it on arrival.
  logic       loaded;
  logic [5:0] sinks_left;
  logic [7:0] remaining;
  logic [7:0] read_index;
  logic [2:0] sink;
  logic [5:0] sink_bit;
  logic       last_read;
  logic [3:0] last_bytes;
  logic       read_fire;
  logic       rd_valid;
  logic [2:0] rd_sink;

  // fabric reads, registered on arrival
  always_ff @(posedge clk or posedge rst)
    if (rst)
      rd_valid <= 1'b0;
    else
      rd_valid <= fab_rd;

  // kept apart from the other units' copies of the same bus
  (* keep *)
  always_ff @(posedge clk)
    rd_sink <= fab_rd_sink;

  always_comb begin
    sink = 3'd0;
    for (int d = 5; d >= 0; d--)
      if (sinks_left[d]) sink = 3'(d);
    sink_bit   = 6'(1) << sink;
    last_read  = remaining == 8'd1;
    last_bytes = slot_len[send_slot][2:0] == 3'd0 ? 4'd8 : {1'b0, slot_len[send_slot][2:0]};
    read_fire  = rd_valid && loaded && rd_sink == sink;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      src_head       <= '0;
      src_ctrl       <= 1'b0;
      src_cell_words <= '0;
      src_cell_last  <= '0;
    end else begin
      src_head       <= '0;
      src_ctrl       <= slot_ctrl[send_slot];
      src_cell_words <= '0;
      src_cell_last  <= '0;
      if (loaded) begin
        src_head                    <= sink_bit;
        src_cell_words[4*sink +: 4] <= remaining > 8'd8 ? 4'd8 : remaining[3:0];
        src_cell_last[sink]         <= remaining <= 8'd8;
      end
    end

  // a slot committed with no sink is dropped
  logic empty_slot;

  assign empty_slot = !loaded && slot_full[send_slot] && slot_sinks[send_slot] == 6'd0;
  assign send_done  = (read_fire && last_read && (sinks_left & ~sink_bit) == 6'd0) || empty_slot;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      loaded     <= 1'b0;
      sinks_left <= '0;
      remaining  <= '0;
      read_index <= '0;
      send_slot  <= 1'b0;
    end else if (!loaded) begin
      if (empty_slot)
        send_slot <= !send_slot;
      else if (slot_full[send_slot]) begin
        loaded     <= 1'b1;
        sinks_left <= slot_sinks[send_slot];
        remaining  <= slot_words[send_slot];
        read_index <= '0;
      end
    end else if (read_fire) begin
      if (last_read) begin
        sinks_left <= sinks_left & ~sink_bit;
        remaining  <= slot_words[send_slot];
        read_index <= '0;
        if ((sinks_left & ~sink_bit) == 6'd0) begin
          loaded    <= 1'b0;
          send_slot <= !send_slot;
        end
      end else begin
        remaining  <= remaining - 1'b1;
        read_index <= read_index + 1'b1;
      end
    end
  end

  // read data three cycles after fab_rd
  logic       last_1;
  logic [3:0] bytes_1;

  always_ff @(posedge clk) begin
    if (mem_we)
      mem[mem_waddr] <= mem_wdata;
    mem_q    <= mem[{send_slot, read_index}];
    src_data <= mem_q;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      last_1     <= 1'b0;
      bytes_1    <= '0;
      src_last   <= 1'b0;
      src_nbytes <= '0;
    end else begin
      last_1     <= read_fire && last_read;
      bytes_1    <= (read_fire && last_read) ? last_bytes : 4'd8;
      src_last   <= last_1;
      src_nbytes <= bytes_1;
    end
  end

  assign idle = astate == A_IDLE && slot_full == 2'b00;

endmodule
