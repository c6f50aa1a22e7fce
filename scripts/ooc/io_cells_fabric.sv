// Fabric stand-ins for the ECP5 I/O cells, used only for out-of-context
// timing, where no pad exists for an I/O register to pack into. The
// fabric-side paths into and out of the cells are what the run measures.

module IDDRX1F (input logic D, input logic SCLK, input logic RST, output logic Q0, output logic Q1);
  always_ff @(posedge SCLK) begin
    Q0 <= D;
    Q1 <= D;
  end
  logic unused;
  assign unused = RST;
endmodule

// The halves are joined by OR, because an XOR of equal halves (SRAM address,
// control and write data) is constant and took the whole path away.
module ODDRX1F (input logic SCLK, input logic RST, input logic D0, input logic D1, output logic Q);
  logic rise;
  logic fall;
  always_ff @(posedge SCLK) begin
    rise <= D0;
    fall <= D1;
  end
  assign Q = rise | fall;
  logic unused;
  assign unused = RST;
endmodule

// no tristate buffer in the fabric, the output side is folded into O to keep it
module BB (input logic I, input logic T, output logic O, inout wire B);
  assign O = B ^ (I & !T);
endmodule

module DELAYG #(parameter DEL_MODE = "USER_DEFINED", parameter int DEL_VALUE = 0) (input logic A, output logic Z);
  assign Z = A;
endmodule
