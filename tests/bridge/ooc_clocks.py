ctx.addClock("rx_clk", 160)
ctx.addClock("core_clk", 72)
ctx.addClock("tx_clk", 160)
