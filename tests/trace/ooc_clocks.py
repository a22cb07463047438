ctx.addClock("clk_core", 72)
ctx.addClock("clk_sdram", 167)
