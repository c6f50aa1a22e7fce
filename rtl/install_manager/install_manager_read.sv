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

  // One read at a time, offered whether or not sram_up is high. The engine
  // keeps a read that it takes while sram_up is low and loses one taken
  // before the cycle in which sram_up falls, so such a read is offered again
  // unless its last beat came with sram_up high. Beats out of order are
  // ignored. The words also take a new entry on load, so one buffer feeds the
  // hash and the sram write.
  logic        busy;
  logic        offered;
  logic        refetch;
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
      offered    <= 1'b0;
    end else begin
      beat_valid <= ip_valid;
      up_q       <= sram_up;
      up_qq      <= up_q;
      offered    <= ir_valid;
    end
  end

  assign beat_ok = busy && !ir_valid && up_q && beat_valid && beat == expect_beat;

  // The fall is seen a cycle late on the registered sram_up, and offered
  // tells whether the read was still on offer in the cycle of the fall.
  assign refetch = busy && up_qq && !up_q && !offered;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy        <= 1'b0;
      ir_valid    <= 1'b0;
      expect_beat <= '0;
      done        <= 1'b0;
    end else begin
      done     <= 1'b0;
      ir_valid <= ir_valid ? !ir_ready : (start || refetch);
      if (start)
        busy <= 1'b1;
      if (start || ir_valid)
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
