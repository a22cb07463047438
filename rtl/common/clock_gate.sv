module clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  logic enable_latched;

  // transparent while the clock is low, so the enable seen at a rising edge
  // is held for the whole high phase and the output never glitches
  always_latch begin
    if (!clk_in)
      enable_latched = enable | test_enable;
  end

  assign clk_out = clk_in & enable_latched;

endmodule
