module megaflow_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             open,
  input  logic             flush,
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

  // in_valid picks one of the two precomputed next {out_valid, spare_valid,
  // in_ready}, so that it reaches the control flops through one LUT; a flush
  // drops what is held and what is taken in its cycle
  (* keep *) logic [2:0] next_high;
  (* keep *) logic [2:0] next_low;
  (* keep *) logic [2:0] next_state;

  assign next_high  = flush ? {2'b00, open}
                    : drain ? {spare_valid || in_ready, 1'b0, open}
                    : {1'b1, spare_valid || in_ready, open && !(spare_valid || in_ready)};
  assign next_low   = flush ? {2'b00, open}
                    : drain ? {spare_valid, 1'b0, open}
                    : {1'b1, spare_valid, open && !spare_valid};
  assign next_state = in_valid ? next_high : next_low;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      {out_valid, spare_valid, in_ready} <= next_state;
    end
  end

  always_ff @(posedge clk) begin
    if (drain)
      out_data <= spare_valid ? spare_data : in_data;
    if (!drain && !spare_valid)
      spare_data <= in_data;
  end

endmodule
