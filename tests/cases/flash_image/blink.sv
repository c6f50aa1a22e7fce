module blink (
  input  logic clk_25m,
  output logic led
);

  logic [23:0] count = '0;

  always_ff @(posedge clk_25m)
    count <= count + 1'b1;

  assign led = count[23];

endmodule
