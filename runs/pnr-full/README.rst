Full-size place and route
=========================

Every run places and routes the whole of ``ipf_top`` with nextpnr-ecp5 0.11
(``--85k --package CABGA756 --speed 8``) and the committed pin and clock
constraints, without ``--timing-allow-fail`` or ``--lpf-allow-unconstrained``.
``make pnr-check-N`` runs seed ``N`` and then the summary, crossing and
receive clock checks. No run has routed to completion yet, so no figure below
is a routed one: the clock figures are nextpnr's estimates after placement.

Runs
----

====  ========  ==========================  ===========  ==========  ==========================================
Run   Netlist   Placer, router, floorplan   core_clk     tx_clk      Outcome
====  ========  ==========================  ===========  ==========  ==========================================
1     1703fe9   static, router1, none       60.07 MHz    92.80 MHz   306,335 of 328,754 arcs left after 54,000
                                                                     iterations, stopped
2a    ab7c6e0   static, router2, none       62.37 MHz    89.61 MHz   overuse fell to 24,315 wires at iteration
                                                                     9, rose to 38,594 by 17, stopped
2b    ab7c6e0   static, router2, none,      61.78 MHz    90.16 MHz   overuse 33,039 wires at iteration 17,
                seed 2                                               stopped
3     ab7c6e0   static, router2, lanes,     none         none        legalisation did not end in 16 minutes,
                ports and host                                       stopped
4     ab7c6e0   heap, router2, none         58.12 MHz    82.71 MHz   overuse fell to 28,463 at iteration 8,
                                                                     rose to 31,233 by 11, stopped; every
                                                                     receive clock below 125 MHz
5     e376ad5   heap, router2, lanes,       none         none        analytical placement did not end in 9
                ports and host                                       minutes, stopped
6     e376ad5   static, router2, wider      none         none        legalisation did not end in 9 minutes,
                lanes, ports and host                                stopped
7     e376ad5   static, router2, lanes      62.39 MHz    118.61 MHz  overuse fell to 11,142 at iteration 13,
                                                                     rose to 15,155 by 19, stopped
8     e376ad5   heap, router2, lanes        none         none        annealing after placement did not end in
                                                                     35 minutes, stopped
====  ========  ==========================  ===========  ==========  ==========================================

Every run is seed 1 unless named, and every figure is nextpnr's estimate after
placement. The targets are 90 MHz for core_clk and 125 MHz for tx_clk. All
eight receive clocks and qspi_sck met their targets in the estimates of runs
1, 2 and 7, the slowest being rgmii_rxc[4] at 122.47 MHz in run 1. Runs 1
and 2 used 73,849 and 66,027 of the 83,640 LUT sites, and runs 3 to 8 used
66,119.

Cause
-----

The design packs to 78% of the LUT sites, against the 50,000 LUTs (60%) of the
plan, and the placement of runs 1 and 2 spreads each unit over most of the
die. Ten percent of the placed cells of each unit lie at or left of the first
column below, and ninety percent at or left of the last:

==============================  =====  =====  =====
Unit (run 2, seed 1)            10%    50%    90%
==============================  =====  =====  =====
lane 0 parser                   9      54     117
lane 1 parser                   58     84     118
lane 0 extractor                61     87     116
lane 1 extractor                6      39     79
lane 0 classifier               35     51     74
lane 1 classifier               7      22     37
port 0 (pins at column 0)       26     41     92
port 4 (pins at column 126)     42     94     118
==============================  =====  =====  =====

Lane 1's classifier sits at the left edge while its parser and extractor are
on the right, and the data of both lanes crosses the middle of the die, where
the router ran out of wires. The same placement put 50 to 130 tiles between the
driver and the farthest load of nets inside one unit, for example
``lanes[1].u_lane.u_extractor.beat_data`` (131 tiles) and
``lanes[0].u_lane.u_parser.result_slot`` (86 tiles, fanout 1,089).

Synthesis had also merged the identical reset synchronizers of the eight ports
into one net (fanout 2,419, 82 tiles) and the two top-level core resets into
another (fanout 3,949, 120 tiles).

Fixes
-----

* ``ram_sdp`` without the read-during-write bypass (ab7c6e0) took the design
  from 73,849 to 66,027 LUT sites between runs 1 and 2.
* router2 instead of router1 (9ca6d49), since router1 made no progress.
* ``flow/floorplan.py`` first held each lane in the half of the die of its
  ports, each port MAC within 40 columns of its pins and the host in the upper
  middle (6ebd5f5). Neither placer finished with that floorplan (runs 3, 5 and
  6). With the lanes alone constrained (5db2155) the static placer finished,
  tx_clk rose from about 90 to 118.61 MHz in the estimate, and the best
  overuse halved (run 7), but router2 still turned back after iteration 13.
* Local reset synchronizers per lane and for the host, kept apart in synthesis
  (e376ad5), and a register stage on the table write port at each lane
  (8e9f5cf).

Not checked
-----------

No routed figure exists, so the hold check, the routed crossing bounds and the
receive clock route check (``scripts/check_rx_clock_routes.py``) have not been
run on the full design, and no bitstream has been packed. nextpnr gives no
critical path before routing, so the paths behind the 62 MHz estimate of
core_clk are not known. Every unit meets its target alone (the ``ooc-`` run
records), so the estimate comes from placement across units.
