module install_manager_read
  import flatey_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              start,
  input  logic [MF_W-1:0]   slot,
  input  logic              load,
  input  logic [8*36-1:0]   load_words,
  output logic              done,
  output logic [8*36-1:0]   words,

  output logic              ir_valid,
  input  logic              ir_ready,
  output logic [MF_W-1:0]   ir_entry,
  input  logic              ip_valid,
  input  logic [1:0]        ip_beat,
  input  logic [71:0]       ip_data,
  input  logic              sram_up
);

  // one read at a time; a read that has not seen its last beat when sram_up
  // falls is issued again once it rises, and beats out of order are ignored.
  // The words also take a new entry on load, so one buffer feeds the hash
  // and the sram write.
  typedef enum logic [1:0] {
    R_IDLE,
    R_ISSUE,
    R_BEATS
  } read_state_t;

  read_state_t state;
  logic [1:0]  expect_beat;

  assign ir_valid = state == R_ISSUE && sram_up;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= R_IDLE;
      expect_beat <= '0;
      done        <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        R_IDLE: begin
          if (start)
            state <= R_ISSUE;
        end
        R_ISSUE: begin
          expect_beat <= '0;
          if (sram_up && ir_ready)
            state <= R_BEATS;
        end
        default: begin
          if (!sram_up) begin
            state <= R_ISSUE;
          end else if (ip_valid && ip_beat == expect_beat) begin
            expect_beat <= expect_beat + 2'd1;
            if (ip_beat == 2'd3) begin
              state <= R_IDLE;
              done  <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      ir_entry <= slot;
    for (int b = 0; b < 4; b++)
      if (load)
        words[72*b +: 72] <= load_words[72*b +: 72];
      else if (state == R_BEATS && ip_valid && ip_beat == expect_beat && ip_beat == 2'(b))
        words[72*b +: 72] <= ip_data;
  end

endmodule
