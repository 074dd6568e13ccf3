LUT RAM read probe
==================

``make lutram-probe`` synthesizes two port MACs (``tests/cases/crossings/lutram_probe.v``,
``IO_CELLS = 0``) with the names of the full design, their core-side outputs
registered on core_clk, and routes them out of context at the flow's grade
(``nextpnr-ecp5 --85k --package CABGA756 --speed 7 --out-of-context --placer
static --router router2 --seed 1``). The receive and transmit clocks are
constrained to 125 MHz and core_clk to the grade's target, 80 MHz. It then runs
``scripts/check_crossings.py --lutram-only`` on the log, the report with its
detailed net timings and the routed netlist.

Run on 35d1c12
--------------

The routed design holds 416 LUT RAM cells: 240 of the descriptors, 48 of
``frame_starts`` and 128 of the port counters. Only the descriptors are read on
another clock. 32 of their cells hold bits that no reader takes, so 208 cells
reach 120 core_clk flip-flops. The worst capture is a bit of ``gather_word``,
whose sum takes the descriptor's word count through a carry chain. Synthesis
names some of the ``rx_buffer`` flip-flops after other nets, so they are
grouped here by the source line that nextpnr records for them.

::

    LUT RAM reads, rx_buffer descriptors (rx to core): 208 RAM cells, 120 captures, worst 8.03 ns,
    bound 37.5 ns, ok, at ports[0].u_port.u_rx_buffer.gather_word_TRELLIS_FF_Q_5.DI
    crossing check: 0 errors

=============================================  ========  ===================
Capturing flip-flops                           Captures  Worst arrival (ns)
=============================================  ========  ===================
core side of ``rx_buffer`` (``gather_word``,   44        7.20
``commit_event`` and ``commit_event_length``)
registered outputs of the probe                76        6.87
=============================================  ========  ===================

The figure of a capture is the write clock to output delay of grade 7 (0.823 ns
in the Trellis timing database), nextpnr's arrival at the flip-flop from
core_clk and its setup (0 ns on DI). The clocks of this run are 144.84 and
156.69 MHz for the two receive clocks, 158.05 MHz for tx_clk and 129.32 MHz
for core_clk, out of context and away from the lanes, so the full design's
arrivals will be longer. They stay bounded by the core_clk period wherever
core_clk is met, which leaves two periods of the bound unused.

The bound has not run on a routed full design of this commit.
