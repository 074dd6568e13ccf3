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

Probe run on 35d1c12
--------------------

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

Full route of 56610c5, seed 5
-----------------------------

The bound was also run by hand, on a7d705b, on the log, report and routed
netlist of the grade 7 full route of 56610c5 on seed 5 (run 56), which missed
core_clk at 78.93 MHz against 80 MHz. The first try, on 35d1c12, failed every
descriptor read, because nextpnr prints the missed clock's frequency line as
``ERROR:`` rather than ``Info:`` and the check took it for an unparsed line and
core_clk as unconstrained. a7d705b reads both forms.

::

    LUT RAM reads, rx_buffer descriptors (rx to core): 832 RAM cells, 488 captures, worst 11.20 ns,
    bound 37.5 ns, ok, at u_core.ports[0].u_verdict_queue.vq_full_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
    crossing check: 0 errors

=============================  ========  ===================
Capturing flip-flops (source)  Captures  Worst arrival (ns)
=============================  ========  ===================
``forwarder``                  160       9.07
``gatherer``                   152       10.38
``rx_buffer``                  176       7.62
=============================  ========  ===================

The worst capture is a ``gatherer`` flip-flop that synthesis named after the
verdict queue's full flag. The check took 8.6 s and 0.8 GB on the 211 MB routed
netlist. Seeds 2, 1 and 3 of that run were still routing when this was written.
