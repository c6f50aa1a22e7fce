// The supervisor reads the register bridge's fields through a plain sampling
// flop, which is safe only if they stay still from a clk_ref cycle before the
// copy is taken until the access ends.
module bridge_hold_probe #(
  parameter int WIDTH = 49
) (
  input logic             clk,
  input logic             rst,
  input logic             access,
  input logic [WIDTH-1:0] live,
  input logic [WIDTH-1:0] held
);

  logic [WIDTH-1:0] earlier;

  always @(posedge clk) begin
    earlier <= held;
    if (!rst && access && (held != earlier || live != held))
      $error("register bridge fields moved around an access: before %h, sampled %h, now %h", earlier, held, live);
  end

endmodule

`ifdef VERILATOR
bind supervisor bridge_hold_probe u_bridge_probe (
  .clk(clk_ref), .rst(rst_ref), .access(reg_access),
  .live({br_we, br_addr, br_wdata}), .held({bus_we, bus_addr, bus_wdata}));
`endif
