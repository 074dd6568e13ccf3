ctx.addClock("rxc", 167)
ctx.addClock("tx_clk", 167)
ctx.addClock("core_clk", 120)
