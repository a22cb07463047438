ctx.addClock("tx_sclk", 160)
ctx.addClock("core_clk", 72)
