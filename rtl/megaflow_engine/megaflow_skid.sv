module megaflow_skid #(
  parameter int WIDTH   = 8,
  parameter bit IN_PORT = 1'b1
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             open,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             drain;

  assign drain = out_ready || !out_valid;

  // next {out_valid, spare_valid, in_ready} for a given in_valid and out_ready
  function automatic logic [2:0] step(input logic valid, input logic ready);
    logic take;
    logic empty;
    take  = valid && in_ready;
    empty = ready || !out_valid;
    return empty ? {spare_valid || take, 1'b0, open}
                 : {1'b1, spare_valid || take, open && !(spare_valid || take)};
  endfunction

  // The handshake input on the port side selects between the two precomputed
  // next states, so it reaches the control flops through one LUT. IN_PORT
  // names which side faces the port.
  logic              late;
  (* keep *) logic [2:0] next_high;
  (* keep *) logic [2:0] next_low;
  // bit 0 is used only when in_ready leaves a flop
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [2:0] next_state;
  /* verilator lint_on UNUSEDSIGNAL */

  assign late       = IN_PORT ? in_valid : out_ready;
  assign next_high  = IN_PORT ? step(1'b1, out_ready) : step(in_valid, 1'b1);
  assign next_low   = IN_PORT ? step(1'b0, out_ready) : step(in_valid, 1'b0);
  assign next_state = late ? next_high : next_low;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      {out_valid, spare_valid} <= next_state[2:1];
    end
  end

  // in_ready faces a port only on the input side, where it must leave a flop
  if (IN_PORT) begin : g_ready_flop
    always_ff @(posedge clk or posedge rst) begin
      if (rst)
        in_ready <= 1'b0;
      else
        in_ready <= next_state[0];
    end
  end else begin : g_ready_wire
    assign in_ready = open && !spare_valid;
  end

  always_ff @(posedge clk) begin
    if (drain)
      out_data <= spare_valid ? spare_data : in_data;
    if (!drain && !spare_valid)
      spare_data <= in_data;
  end

endmodule
