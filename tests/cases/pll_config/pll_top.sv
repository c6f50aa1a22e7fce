module pll_top (
  input  logic       clk_25m,
  output logic       led
);
  logic clk_core, clk_tx, clk_tx90, clk_sram, clk_sram_rd, lock_a, lock_b;
  clock_gen u_clock (.clk_25m, .clk_core, .clk_tx, .clk_tx90, .clk_sram, .clk_sram_rd,
                     .pll_a_lock(lock_a), .pll_b_lock(lock_b));
  logic [4:0] bits;
  always_ff @(posedge clk_core) bits[0] <= !bits[0];
  always_ff @(posedge clk_tx) bits[1] <= !bits[1];
  always_ff @(posedge clk_tx90) bits[2] <= !bits[2];
  always_ff @(posedge clk_sram) bits[3] <= !bits[3];
  always_ff @(posedge clk_sram_rd) bits[4] <= !bits[4];
  assign led = ^{lock_b, lock_a, bits};
endmodule
