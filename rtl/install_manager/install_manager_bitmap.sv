module install_manager_bitmap
  import flatey_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  input  logic [MF_W-1:0] addr_next,
  input  logic            we,
  input  logic            wd,
  output logic            q
);

  logic [MF_W-1:0] addr;

  install_manager_address u_address (.clk, .rst, .next(addr_next), .addr);

  // the block ram output is registered once more because its clock-to-output
  // leaves no room for logic
  (* no_rw_check *) logic mem [MF_ENTRIES];
  logic                   mem_q;

  always_ff @(posedge clk) begin
    if (we)
      mem[addr] <= wd;
    mem_q <= mem[addr];
    q     <= mem_q;
  end

endmodule
