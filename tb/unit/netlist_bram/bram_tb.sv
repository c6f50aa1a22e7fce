module bram_pins #(
  parameter WIDTH_A = 18,
  parameter WIDTH_B = 18,
  parameter MODE_A = "NORMAL",
  parameter [319:0] INIT_ROW = 320'h0
) (
  input  wire        clk,
  input  wire [13:0] ad_a,
  input  wire [13:0] ad_b,
  input  wire [17:0] di_a,
  input  wire [17:0] di_b,
  input  wire        we_a,
  input  wire        we_b,
  input  wire        rst_a,
  input  wire        rst_b,
  output wire [17:0] do_a,
  output wire [17:0] do_b
);
  DP16KD #(.DATA_WIDTH_A(WIDTH_A), .DATA_WIDTH_B(WIDTH_B), .WRITEMODE_A(MODE_A), .INITVAL_00(INIT_ROW)) u_ram (
    .DIA0(di_a[0]),
    .DIA1(di_a[1]),
    .DIA2(di_a[2]),
    .DIA3(di_a[3]),
    .DIA4(di_a[4]),
    .DIA5(di_a[5]),
    .DIA6(di_a[6]),
    .DIA7(di_a[7]),
    .DIA8(di_a[8]),
    .DIA9(di_a[9]),
    .DIA10(di_a[10]),
    .DIA11(di_a[11]),
    .DIA12(di_a[12]),
    .DIA13(di_a[13]),
    .DIA14(di_a[14]),
    .DIA15(di_a[15]),
    .DIA16(di_a[16]),
    .DIA17(di_a[17]),
    .ADA0(ad_a[0]),
    .ADA1(ad_a[1]),
    .ADA2(ad_a[2]),
    .ADA3(ad_a[3]),
    .ADA4(ad_a[4]),
    .ADA5(ad_a[5]),
    .ADA6(ad_a[6]),
    .ADA7(ad_a[7]),
    .ADA8(ad_a[8]),
    .ADA9(ad_a[9]),
    .ADA10(ad_a[10]),
    .ADA11(ad_a[11]),
    .ADA12(ad_a[12]),
    .ADA13(ad_a[13]),
    .DOA0(do_a[0]),
    .DOA1(do_a[1]),
    .DOA2(do_a[2]),
    .DOA3(do_a[3]),
    .DOA4(do_a[4]),
    .DOA5(do_a[5]),
    .DOA6(do_a[6]),
    .DOA7(do_a[7]),
    .DOA8(do_a[8]),
    .DOA9(do_a[9]),
    .DOA10(do_a[10]),
    .DOA11(do_a[11]),
    .DOA12(do_a[12]),
    .DOA13(do_a[13]),
    .DOA14(do_a[14]),
    .DOA15(do_a[15]),
    .DOA16(do_a[16]),
    .DOA17(do_a[17]),
    .CEA(1'b1),
    .OCEA(1'b1),
    .CLKA(clk),
    .WEA(we_a),
    .RSTA(rst_a),
    .CSA2(1'b0),
    .CSA1(1'b0),
    .CSA0(1'b0),
    .DIB0(di_b[0]),
    .DIB1(di_b[1]),
    .DIB2(di_b[2]),
    .DIB3(di_b[3]),
    .DIB4(di_b[4]),
    .DIB5(di_b[5]),
    .DIB6(di_b[6]),
    .DIB7(di_b[7]),
    .DIB8(di_b[8]),
    .DIB9(di_b[9]),
    .DIB10(di_b[10]),
    .DIB11(di_b[11]),
    .DIB12(di_b[12]),
    .DIB13(di_b[13]),
    .DIB14(di_b[14]),
    .DIB15(di_b[15]),
    .DIB16(di_b[16]),
    .DIB17(di_b[17]),
    .ADB0(ad_b[0]),
    .ADB1(ad_b[1]),
    .ADB2(ad_b[2]),
    .ADB3(ad_b[3]),
    .ADB4(ad_b[4]),
    .ADB5(ad_b[5]),
    .ADB6(ad_b[6]),
    .ADB7(ad_b[7]),
    .ADB8(ad_b[8]),
    .ADB9(ad_b[9]),
    .ADB10(ad_b[10]),
    .ADB11(ad_b[11]),
    .ADB12(ad_b[12]),
    .ADB13(ad_b[13]),
    .DOB0(do_b[0]),
    .DOB1(do_b[1]),
    .DOB2(do_b[2]),
    .DOB3(do_b[3]),
    .DOB4(do_b[4]),
    .DOB5(do_b[5]),
    .DOB6(do_b[6]),
    .DOB7(do_b[7]),
    .DOB8(do_b[8]),
    .DOB9(do_b[9]),
    .DOB10(do_b[10]),
    .DOB11(do_b[11]),
    .DOB12(do_b[12]),
    .DOB13(do_b[13]),
    .DOB14(do_b[14]),
    .DOB15(do_b[15]),
    .DOB16(do_b[16]),
    .DOB17(do_b[17]),
    .CEB(1'b1),
    .OCEB(1'b1),
    .CLKB(clk),
    .WEB(we_b),
    .RSTB(rst_b),
    .CSB2(1'b0),
    .CSB1(1'b0),
    .CSB0(1'b0)
  );
endmodule

module bram_tb;
  reg clk = 0;
  always #5 clk = ~clk;

  integer passed = 0;
  integer failed = 0;

  task check(input [35:0] got, input [35:0] want, input [8*40-1:0] what);
    if (got === want) passed = passed + 1;
    else begin
      failed = failed + 1;
      $display("FAIL %0s: %h, expected %h", what, got, want);
    end
  endtask

  // 18-bit port A and 9-bit port B on one block, with an initial row
  reg  [13:0] ad_a = 0, ad_b = 0;
  reg  [17:0] di_a = 0, di_b = 0;
  reg         we_a = 0, we_b = 0, rst_a = 0, rst_b = 0;
  wire [17:0] do_a, do_b;
  bram_pins #(.WIDTH_A(18), .WIDTH_B(9), .INIT_ROW({300'h0, 20'h2_0123})) u_mixed (
    .clk(clk), .ad_a(ad_a), .ad_b(ad_b), .di_a(di_a), .di_b(di_b), .we_a(we_a), .we_b(we_b),
    .rst_a(rst_a), .rst_b(rst_b), .do_a(do_a), .do_b(do_b));

  // 36-bit write and read, the upper half on the B pins
  reg  [13:0] wide_ad_a = 0, wide_ad_b = 0;
  reg  [35:0] wide_di = 0;
  reg         wide_we = 0;
  wire [17:0] wide_do_a, wide_do_b;
  bram_pins #(.WIDTH_A(36), .WIDTH_B(36)) u_wide (
    .clk(clk), .ad_a(wide_ad_a), .ad_b(wide_ad_b), .di_a(wide_di[17:0]), .di_b(wide_di[35:18]),
    .we_a(wide_we), .we_b(1'b0), .rst_a(1'b0), .rst_b(1'b0), .do_a(wide_do_a), .do_b(wide_do_b));

  // write modes on 4-bit ports
  reg  [13:0] mode_ad = 0;
  reg  [17:0] mode_di = 0;
  reg         mode_we = 0;
  wire [17:0] mode_do [0:2];
  genvar m;
  generate
    for (m = 0; m < 3; m = m + 1) begin : g_mode
      wire [17:0] unused;
      bram_pins #(.WIDTH_A(4), .WIDTH_B(4), .MODE_A(m == 0 ? "NORMAL" : m == 1 ? "WRITETHROUGH" : "READBEFOREWRITE"))
        u_ram (.clk(clk), .ad_a(mode_ad), .ad_b(14'd0), .di_a(mode_di), .di_b(18'd0), .we_a(mode_we), .we_b(1'b0),
               .rst_a(1'b0), .rst_b(1'b0), .do_a(mode_do[m]), .do_b(unused));
    end
  endgenerate

  initial begin
    // initial contents: word 0 reads 20123 at 18 bits, 123 and 100 as bytes
    @(negedge clk);
    check(do_a, 18'h2_0123, "initial word at 18 bits");
    check(do_b[8:0], 9'h123, "initial low byte at 9 bits");
    ad_b = {11'd1, 3'd0};
    @(negedge clk);
    check(do_b[8:0], 9'h100, "initial high byte at 9 bits");

    // an 18-bit write with both enables, then one with the upper enable alone
    ad_a = {10'd5, 4'b0011}; di_a = 18'h2_a5a5; we_a = 1;
    @(negedge clk);
    ad_a = {10'd5, 4'b0010}; di_a = 18'h1_ffff;
    @(negedge clk);
    we_a = 0; ad_a = {10'd5, 4'b0000};
    @(negedge clk);
    check(do_a, 18'h1_ffa5, "upper byte written alone");
    ad_b = {11'd10, 3'd0};
    @(negedge clk);
    check(do_b[8:0], 9'h1a5, "low byte read at 9 bits");
    ad_b = {11'd11, 3'd0};
    @(negedge clk);
    check(do_b[8:0], 9'h0ff, "high byte read at 9 bits");

    // a 9-bit write read back at 18 bits
    ad_b = {11'd11, 3'd0}; di_b = 18'h0_0042; we_b = 1;
    @(negedge clk);
    we_b = 0;
    @(negedge clk);
    check(do_a, {9'h042, 9'h1a5}, "9-bit write seen at 18 bits");

    // synchronous output reset
    rst_a = 1;
    @(negedge clk);
    check(do_a, 18'h0, "output cleared by reset");
    rst_a = 0;

    // 36 bits written with all four enables and read back
    wide_ad_a = {9'd7, 5'b01111}; wide_di = 36'h9_8765_4321; wide_we = 1;
    @(negedge clk);
    wide_we = 0; wide_ad_b = {9'd7, 5'd0};
    @(negedge clk);
    check({wide_do_b, wide_do_a}, 36'h9_8765_4321, "36-bit word");

    // write modes: old data, new data, or the output held
    mode_ad = {12'd3, 2'd0}; mode_di = 18'h5; mode_we = 1;
    @(negedge clk);
    mode_we = 0;
    @(negedge clk);
    mode_di = 18'ha; mode_we = 1;
    @(negedge clk);
    mode_we = 0;
    check(mode_do[0][3:0], 4'h5, "NORMAL holds the output during a write");
    check(mode_do[1][3:0], 4'ha, "WRITETHROUGH shows the new data");
    check(mode_do[2][3:0], 4'h5, "READBEFOREWRITE shows the old data");
    mode_ad = {12'd2, 2'd0};
    @(negedge clk);
    check(mode_do[0][3:0], 4'h0, "neighbouring nibble untouched");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
