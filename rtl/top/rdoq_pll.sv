module rdoq_pll #(
  parameter int INPUT_DIVIDE = 1,
  parameter int FEEDBACK_DIVIDE = 1,
  parameter int PRIMARY_DIVIDE = 8,
  parameter int SECONDARY_DIVIDE = 8,
  parameter int SECONDARY_COARSE_PHASE = 7,
  parameter int SECONDARY_FINE_PHASE = 0,
  parameter string SECONDARY_ENABLE = "DISABLED"
) (
  input  logic clk_in,
  output logic clk_primary,
  output logic clk_secondary,
  output logic locked
);

  // the feedback runs from the primary output through the clock tree, so the
  // primary output edge lines up with the input pin edge at the flops.
  // the loop filter attributes are the values the vendor tools write for every EHXPLLL.
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(INPUT_DIVIDE),
    .CLKFB_DIV(FEEDBACK_DIVIDE),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(PRIMARY_DIVIDE),
    .CLKOP_CPHASE(PRIMARY_DIVIDE - 1),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE(SECONDARY_ENABLE),
    .CLKOS_DIV(SECONDARY_DIVIDE),
    .CLKOS_CPHASE(SECONDARY_COARSE_PHASE),
    .CLKOS_FPHASE(SECONDARY_FINE_PHASE),
    .FEEDBK_PATH("CLKOP")
  ) pll (
    .CLKI(clk_in),
    .CLKFB(clk_primary),
    .CLKOP(clk_primary),
    .CLKOS(clk_secondary),
    .CLKOS2(),
    .CLKOS3(),
    .RST(1'b0),
    .STDBY(1'b0),
    .PHASESEL0(1'b0),
    .PHASESEL1(1'b0),
    .PHASEDIR(1'b1),
    .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .LOCK(locked),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

endmodule
