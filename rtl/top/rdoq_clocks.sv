module rdoq_clocks #(
  parameter int SDRAM_COARSE_PHASE = 7,
  parameter int SDRAM_FINE_PHASE = 0
) (
  input  logic osc_25m,
  input  logic usb_clk,

  output logic clk_core,
  output logic clk_tx_pll,
  output logic clk_sdram,
  output logic clk_sdram_shift,
  output logic clk_usb,

  output logic core_locked,
  output logic tx_locked,
  output logic sdram_locked,
  output logic usb_locked
);

  // core: 25 / 5 = 5 MHz, x 27 = 135 MHz, vco 540 MHz, / 10 = 54 MHz
  logic core_feedback;

  rdoq_pll #(
    .INPUT_DIVIDE(5),
    .FEEDBACK_DIVIDE(27),
    .PRIMARY_DIVIDE(4),
    .SECONDARY_DIVIDE(10),
    .SECONDARY_COARSE_PHASE(9),
    .SECONDARY_ENABLE("ENABLED")
  ) core_pll (
    .clk_in(osc_25m),
    .clk_primary(core_feedback),
    .clk_secondary(clk_core),
    .locked(core_locked)
  );

  // transmit: 25 / 5 = 5 MHz, x 48 = 240 MHz, vco 720 MHz
  rdoq_pll #(
    .INPUT_DIVIDE(5),
    .FEEDBACK_DIVIDE(48),
    .PRIMARY_DIVIDE(3)
  ) tx_pll (
    .clk_in(osc_25m),
    .clk_primary(clk_tx_pll),
    .clk_secondary(),
    .locked(tx_locked)
  );

  // sdram: 25 MHz x 5 = 125 MHz, vco 625 MHz, pin copy late by 3 vco periods (4.8 ns, 216 degrees)
  rdoq_pll #(
    .INPUT_DIVIDE(1),
    .FEEDBACK_DIVIDE(5),
    .PRIMARY_DIVIDE(5),
    .SECONDARY_DIVIDE(5),
    .SECONDARY_COARSE_PHASE(SDRAM_COARSE_PHASE),
    .SECONDARY_FINE_PHASE(SDRAM_FINE_PHASE),
    .SECONDARY_ENABLE("ENABLED")
  ) sdram_pll (
    .clk_in(osc_25m),
    .clk_primary(clk_sdram),
    .clk_secondary(clk_sdram_shift),
    .locked(sdram_locked)
  );

  // usb deskew: 100 MHz in and out, vco 600 MHz
  rdoq_pll #(
    .INPUT_DIVIDE(1),
    .FEEDBACK_DIVIDE(1),
    .PRIMARY_DIVIDE(6)
  ) usb_pll (
    .clk_in(usb_clk),
    .clk_primary(clk_usb),
    .clk_secondary(),
    .locked(usb_locked)
  );

endmodule
