# The PLL output constraints are derived while packing, which a run from a placed netlist
# skips, so every clock net gets its frequency again here.
frequencies = {"core_clk": 90.0, "tx_clk": 125.0, "sdram_pll_clk": 100.0, "sdram_capture_clk": 100.0,
               "qspi_sck": 50.0, "ref_clk": 25.0}
frequencies.update({"rgmii_rxc[%d]" % port: 125.0 for port in range(8)})

constrained = []
for name, net in ctx.nets:
    base = name
    if base.startswith("$glbnet$"):
        base = base[len("$glbnet$"):]
    if base.endswith("$TRELLIS_IO_IN"):
        base = base[:-len("$TRELLIS_IO_IN")]
    if base in frequencies:
        ctx.addClock(name, frequencies[base])
        constrained.append(base)

missing = sorted(set(frequencies) - set(constrained))
if missing:
    raise RuntimeError("clocks: no net for %s" % ", ".join(missing))
print("clocks: %d nets constrained" % len(constrained))
