import os

ctx.addClock("rgmii_rxc[0]", 125)
ctx.addClock("rgmii_rxc[1]", 125)
ctx.addClock("tx_clk", 125)
ctx.addClock("core_clk", float(os.environ["PROBE_CORE_MHZ"]))
