module install_manager_address
  import flatey_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic [MF_W-1:0] next,
  output logic [MF_W-1:0] addr
);

  // The sequencer's bitmap address, one copy for each user. The keep stops
  // synthesis from merging the copies back into one, so that each can be
  // placed by its own block RAMs.
  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      addr <= '0;
    else
      addr <= next;
  end

endmodule
