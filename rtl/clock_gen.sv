module clock_gen (
  input  logic clk_25m,
  output logic clk_core,
  output logic clk_tx,
  output logic clk_tx90,
  output logic clk_sram,
  output logic clk_sram_rd,
  output logic pll_a_lock,
  output logic pll_b_lock
);

  // status and spare outputs of the PLLs are left open
  /* verilator lint_off PINCONNECTEMPTY */

  // nextpnr packs zero into the charge pump and loop filter fields unless
  // they are given, so both PLLs carry the values that ecppll emits for them

  // PLL A: 25 MHz / 1 * 5 = 125 MHz at CLKOP, VCO 125 * 4 = 500 MHz.
  // CPHASE counts VCO cycles (2 ns) and FPHASE eighths of one (0.25 ns),
  // with CLKOP's own CPHASE of 2 as the zero. clk_tx90 is one VCO cycle
  // later (90 degrees). clk_sram_rd, which forwards the SRAM clock, is
  // 5.25 ns later, the phase derived in the SRAM timing budget.
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (5),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (4),
    .CLKOP_CPHASE  (2),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (4),
    .CLKOS_CPHASE  (3),
    .CLKOS_FPHASE  (0),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (4),
    .CLKOS2_CPHASE (2),
    .CLKOS2_FPHASE (0),
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOS3_DIV    (4),
    .CLKOS3_CPHASE (4),
    .CLKOS3_FPHASE (5)
  ) u_pll_a (
    .CLKI         (clk_25m),
    .CLKFB        (clk_tx),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_tx),
    .CLKOS        (clk_tx90),
    .CLKOS2       (clk_sram),
    .CLKOS3       (clk_sram_rd),
    .LOCK         (pll_a_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // PLL B: 25 MHz / 5 * 18 = 90 MHz at CLKOP, PFD 5 MHz, VCO 90 * 5 = 450 MHz
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (5),
    .CLKFB_DIV     (18),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (5),
    .CLKOP_CPHASE  (2),
    .CLKOP_FPHASE  (0)
  ) u_pll_b (
    .CLKI         (clk_25m),
    .CLKFB        (clk_core),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_core),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_b_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
