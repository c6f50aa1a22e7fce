// Only the modes that Yosys maps memories to are modelled. The 1024 words of 18
// bits hold bytes of 9 bits, and widths 1, 2 and 4 use the 16 bits of a word
// that are not bits 8 and 17, so every width sees the same content.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTH */
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0, parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0, parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0, parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0, parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0, parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0, parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0, parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0, parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0, parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0, parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0, parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0, parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0, parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0, parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0, parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0, parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0, parameter [319:0] INITVAL_3F = 320'h0
) (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                     DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                     DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

  // a 36-bit port takes its upper half on the other port's pins
  wire [35:0] write_a = {dib, dia};
  wire [35:0] write_b = {18'd0, dib};

  reg [17:0] mem [0:1023];
  reg [35:0] out_a = 36'd0;
  reg [35:0] out_b = 36'd0;

  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = DATA_WIDTH_B == 36 ? out_b[35:18] : out_b[17:0];
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = DATA_WIDTH_B == 36 ? out_b[17:0] : out_a[17:0];

  // INITVAL rows hold 16 words of 18 bits, each in a 20-bit field
  function [319:0] row(input integer index);
    case (index)
      'h00: row = INITVAL_00; 'h01: row = INITVAL_01; 'h02: row = INITVAL_02; 'h03: row = INITVAL_03;
      'h04: row = INITVAL_04; 'h05: row = INITVAL_05; 'h06: row = INITVAL_06; 'h07: row = INITVAL_07;
      'h08: row = INITVAL_08; 'h09: row = INITVAL_09; 'h0A: row = INITVAL_0A; 'h0B: row = INITVAL_0B;
      'h0C: row = INITVAL_0C; 'h0D: row = INITVAL_0D; 'h0E: row = INITVAL_0E; 'h0F: row = INITVAL_0F;
      'h10: row = INITVAL_10; 'h11: row = INITVAL_11; 'h12: row = INITVAL_12; 'h13: row = INITVAL_13;
      'h14: row = INITVAL_14; 'h15: row = INITVAL_15; 'h16: row = INITVAL_16; 'h17: row = INITVAL_17;
      'h18: row = INITVAL_18; 'h19: row = INITVAL_19; 'h1A: row = INITVAL_1A; 'h1B: row = INITVAL_1B;
      'h1C: row = INITVAL_1C; 'h1D: row = INITVAL_1D; 'h1E: row = INITVAL_1E; 'h1F: row = INITVAL_1F;
      'h20: row = INITVAL_20; 'h21: row = INITVAL_21; 'h22: row = INITVAL_22; 'h23: row = INITVAL_23;
      'h24: row = INITVAL_24; 'h25: row = INITVAL_25; 'h26: row = INITVAL_26; 'h27: row = INITVAL_27;
      'h28: row = INITVAL_28; 'h29: row = INITVAL_29; 'h2A: row = INITVAL_2A; 'h2B: row = INITVAL_2B;
      'h2C: row = INITVAL_2C; 'h2D: row = INITVAL_2D; 'h2E: row = INITVAL_2E; 'h2F: row = INITVAL_2F;
      'h30: row = INITVAL_30; 'h31: row = INITVAL_31; 'h32: row = INITVAL_32; 'h33: row = INITVAL_33;
      'h34: row = INITVAL_34; 'h35: row = INITVAL_35; 'h36: row = INITVAL_36; 'h37: row = INITVAL_37;
      'h38: row = INITVAL_38; 'h39: row = INITVAL_39; 'h3A: row = INITVAL_3A; 'h3B: row = INITVAL_3B;
      'h3C: row = INITVAL_3C; 'h3D: row = INITVAL_3D; 'h3E: row = INITVAL_3E; default: row = INITVAL_3F;
    endcase
  endfunction

  integer w;
  initial
    for (w = 0; w < 1024; w = w + 1)
      mem[w] = row(w / 16) >> (20 * (w % 16));

  // word and bit of data bit i of an access of the given width, as word * 32 + bit
  function [14:0] locate(input integer width, input [13:0] address, input integer i);
    integer unit;
    integer data_bit;
    begin
      if (width == 36)
        locate = (address[13:5] * 2 + i / 18) * 32 + i % 18;
      else if (width == 18)
        locate = address[13:4] * 32 + i;
      else if (width == 9)
        locate = address[13:4] * 32 + (address[3] ? 9 : 0) + i;
      else begin
        unit = width == 4 ? address[13:2] : width == 2 ? address[13:1] : address[13:0];
        data_bit = (unit * width + i) % 16;
        locate = ((unit * width + i) / 16) * 32 + (data_bit < 8 ? data_bit : data_bit + 1);
      end
    end
  endfunction

  function [35:0] fetch(input integer width, input [13:0] address);
    integer i;
    reg [14:0] at;
    begin
      fetch = 36'd0;
      for (i = 0; i < width; i = i + 1) begin
        at = locate(width, address, i);
        fetch[i] = mem[at[14:5]][at[4:0]];
      end
    end
  endfunction

  // a 9-bit byte is written when its enable (address bits 0 to 3 at width 18 and 36) is set
  function enabled(input integer width, input [13:0] address, input integer i);
    enabled = width == 36 ? address[i / 9] : width == 18 ? address[i / 9] : 1'b1;
  endfunction

  function [2:0] decode(input [39:0] text);
    decode = {text[16] , text[8], text[0]};
  endfunction

  wire select_a = {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
  wire select_b = {CSB2, CSB1, CSB0} == decode(CSDECODE_B);
  wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire async_a = RESETMODE == "ASYNC" && RSTA;
  wire async_b = RESETMODE == "ASYNC" && RSTB;

  // a port writes the 9-bit bytes that its enables select
  task store(input integer width, input [13:0] address, input [35:0] data);
    integer i;
    reg [14:0] at;
    for (i = 0; i < width; i = i + 1)
      if (enabled(width, address, i)) begin
        at = locate(width, address, i);
        mem[at[14:5]][at[4:0]] <= data[i];
      end
  endtask

  always @(posedge clock_a or posedge async_a)
    if (async_a) begin
      out_a <= 36'd0;
    end else begin
      if (CEA && select_a && WEA)
        store(DATA_WIDTH_A, ada, write_a);
      if (RSTA)
        out_a <= 36'd0;
      else if (CEA && select_a && !(WEA && WRITEMODE_A == "NORMAL"))
        out_a <= WEA && WRITEMODE_A == "WRITETHROUGH" ? write_a : fetch(DATA_WIDTH_A, ada);
    end

  always @(posedge clock_b or posedge async_b)
    if (async_b) begin
      out_b <= 36'd0;
    end else begin
      if (CEB && select_b && WEB)
        store(DATA_WIDTH_B, adb, write_b);
      if (RSTB)
        out_b <= 36'd0;
      else if (CEB && select_b && !(WEB && WRITEMODE_B == "NORMAL"))
        out_b <= WEB && WRITEMODE_B == "WRITETHROUGH" ? write_b : fetch(DATA_WIDTH_B, adb);
    end
endmodule
