// A fabric sink grants a cell only while its room flag is up, and the flag
// covers the words in flight, so a word that continues a frame never finds
// its queue full. A full queue there would cut a frame that may already be
// on the wire.
module sink_room_probe (
  input logic clk,
  input logic rst,
  input logic word,
  input logic full
);

  always @(posedge clk)
    if (!rst && word && full)
      $error("a word that continues a frame found its queue full");

endmodule

`ifdef VERILATOR
bind egress sink_room_probe u_room_probe (
  .clk, .rst, .word(sink_valid && !sink_sof && !frame_drop), .full(in_full));
bind host_ctrl_rx sink_room_probe u_room_probe (
  .clk, .rst, .word(sink_valid && !sink_sof && !frame_overflow), .full(full));
`endif
