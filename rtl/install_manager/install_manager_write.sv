module install_manager_write
  import flatey_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              start,
  input  logic [MF_W-1:0]   slot,
  input  logic [8*36-1:0]   words,
  output logic              done,

  output logic              wr_valid,
  input  logic              wr_ready,
  output logic [MF_W-1:0]   wr_entry,
  output logic [1:0]        wr_beat,
  output logic [71:0]       wr_data,
  input  logic              wack_valid,
  input  logic [MF_W-1:0]   wack_entry,
  input  logic              sram_up
);

  // one entry at a time, written again whole after an sram reset; the
  // words must hold from start until done
  typedef enum logic [1:0] {
    W_IDLE,
    W_BEATS,
    W_ACK,
    W_DOWN
  } write_state_t;

  write_state_t state;

  assign wr_valid = state == W_BEATS && sram_up;
  always_comb begin
    case (wr_beat)
      2'd0:    wr_data = words[71:0];
      2'd1:    wr_data = words[143:72];
      2'd2:    wr_data = words[215:144];
      default: wr_data = words[287:216];
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state   <= W_IDLE;
      wr_beat <= '0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        W_IDLE: begin
          if (start) begin
            state   <= W_DOWN;
            wr_beat <= '0;
          end
        end
        W_BEATS: begin
          if (!sram_up) begin
            state <= W_DOWN;
          end else if (wr_ready) begin
            wr_beat <= wr_beat + 2'd1;
            if (wr_beat == 2'd3)
              state <= W_ACK;
          end
        end
        W_ACK: begin
          if (!sram_up) begin
            state <= W_DOWN;
          end else if (wack_valid && wack_entry == wr_entry) begin
            state <= W_IDLE;
            done  <= 1'b1;
          end
        end
        default: begin
          if (sram_up) begin
            state   <= W_BEATS;
            wr_beat <= '0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      wr_entry <= slot;
  end

endmodule
