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

  // One read at a time. The engine drops an install manager read that it
  // holds or takes while sram_up is low, so the read is offered only while
  // sram_up is high, from the cycle after it rises. A read that has not seen
  // its last beat when sram_up falls is offered again, and beats out of order
  // are ignored. The words also take a new entry on load, so one buffer feeds
  // the hash and the sram write.
  logic        busy;
  logic        want;
  logic        want_next;
  logic [1:0]  expect_beat;
  logic        up_q;
  logic        up_qq;
  logic        beat_valid;
  logic [1:0]  beat;
  logic [71:0] beat_data;
  logic        beat_ok;

  // responses and sram_up are registered at the port, apart from the
  // engine's copy of the same response
  (* keep *)
  always_ff @(posedge clk) begin
    beat      <= ip_beat;
    beat_data <= ip_data;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      beat_valid <= 1'b0;
      up_q       <= 1'b0;
      up_qq      <= 1'b0;
    end else begin
      beat_valid <= ip_valid;
      up_q       <= sram_up;
      up_qq      <= up_q;
    end
  end

  assign beat_ok = busy && !want && up_q && beat_valid && beat == expect_beat;

  // The read is wanted again on the fall of the registered sram_up, and a
  // beat that came with sram_up low is ignored. The offer follows sram_up a
  // cycle late, so a read taken in the cycle of the fall is wanted again too.
  always_comb begin
    if (start)
      want_next = 1'b1;
    else if (ir_valid && ir_ready)
      want_next = 1'b0;
    else if (busy && up_qq && !up_q)
      want_next = 1'b1;
    else
      want_next = want;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy        <= 1'b0;
      want        <= 1'b0;
      ir_valid    <= 1'b0;
      expect_beat <= '0;
      done        <= 1'b0;
    end else begin
      done     <= 1'b0;
      want     <= want_next;
      ir_valid <= want_next && sram_up;
      if (start)
        busy <= 1'b1;
      if (start || want)
        expect_beat <= '0;
      else if (beat_ok)
        expect_beat <= expect_beat + 2'd1;
      if (beat_ok && beat == 2'd3) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      ir_entry <= slot;
    for (int b = 0; b < 4; b++)
      if (load)
        words[72*b +: 72] <= load_words[72*b +: 72];
      else if (beat_ok && beat == 2'(b))
        words[72*b +: 72] <= beat_data;
  end

endmodule
