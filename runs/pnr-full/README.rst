Full-size place and route
=========================

Every run places and routes the whole of ``ipf_top`` with nextpnr-ecp5 0.11
(``--85k --package CABGA756 --speed 8``) and the committed pin and clock
constraints, without ``--timing-allow-fail`` or ``--lpf-allow-unconstrained``.
``make pnr-check-N`` runs seed ``N`` and then the summary, crossing, receive
clock and SDRAM DQ route checks. Runs 18b, 19-5, 19-2 and 20-2 routed to
completion, and their routed figures are in their sections. Every clock figure
in the table is nextpnr's estimate after placement.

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
9     8e9f5cf   static, router2, lanes      56.04 MHz    108.99 MHz  overuse 16,726 wires at iteration 8 of the
                                                                     heatmap repeat, stopped
10    8e9f5cf   static, router2, lanes,     51.73 MHz    109.66 MHz  overuse fell to 16,533 at iteration 11,
                seed 2                                               rose to 17,148 by 12, stopped
11    8e9f5cf   static, lanes, MAC logic    63.30 MHz    123.35 MHz  placement only
                by its pins
12    0d44a17   static, router2, lanes,     63.33,       125.93,     best overuse 3,790, 2,232, 2,338 and 2,152
                MAC logic; seeds 1 to 4     62.20,       126.02,     wires at iterations 24, 32, 28 and 28, then
                                            59.58,       138.08,     rising; stopped after 28 to 43 iterations
                                            61.72 MHz    145.31 MHz
13a   684d360   static, RAMs held in the    85.03 MHz    128.01 MHz  placement only (``make place-1``)
                lane halves
13b   684d360   the same, seed 2            86.39 MHz    146.63 MHz  placement only (``make place-2``)
13    f56d5d5   static, router2, lanes,     80.77,       131.39,     best overuse 5,910, 5,201, 5,451 and 6,042
                RAMs held in the lane       85.93,       123.12,     wires at iterations 18, 17, 17 and 17, then
                halves, MAC logic; seeds    82.42,       123.05,     rising; stopped after 23 to 34 iterations
                1 to 4                      87.84 MHz    124.25 MHz
14A   c11f8b8   as run 13, seed 1, heatmap  86.86 MHz    134.43 MHz  best 6,530 at iteration 14, stopped at 30
14B   c11f8b8   lane RAMs free, port FIFO   76.92 MHz    127.10 MHz  best 8,266 at 16, stopped at 18
                RAMs held
14C   c11f8b8   no RAM held (run 12 plan)   87.80 MHz    131.34 MHz  best 7,269 at 16, stopped at 18
14D   c11f8b8   as 14C, seed 2              76.19 MHz    152.18 MHz  best 7,717 at 15, stopped at 22
14E   c11f8b8   as run 13, forwarders in    82.84 MHz    125.93 MHz  best 6,146 at 16, stopped at 27
                their lane half
15-1  f48f4c5   as run 13, seed 1, heatmap  77.29 MHz    106.76 MHz  best 5,025 at 17, stopped at 30
15-2  f48f4c5   as 14C, seed 1, heatmap     84.14 MHz    158.15 MHz  best 7,955 at 14, stopped at 14
15-3  f48f4c5   as 14E, seed 1              85.03 MHz    135.81 MHz  best 4,279 at 22, rising to 7,957 by 44
15-4  f48f4c5   as 14C, seed 2              84.14 MHz    148.30 MHz  best 7,398 at 20, stopped at 20
15-5  f48f4c5   as 14E, seed 2              85.48 MHz    135.45 MHz  best 6,858 at 16, stopped at 24
16    51ee965   committed flow (RAMs and    71.78,       130.17,     best 3,416, 3,461, 5,412 and 4,175 at
                forwarders in the lane      81.59,       142.73,     iterations 26, 21, 19 and 23, then rising;
                halves), seeds 1 to 4       88.77,       144.32,     stopped after 46 to 69 iterations
                                            84.14 MHz    136.71 MHz
17-1  f8f484b   as 16, classifier reads     90.77 MHz    144.13 MHz  best 176 at iteration 52, rising to 1,867
                the field vector in place,                           by 116, stopped
                seed 1
17-2  f8f484b   the same, seed 2            85.03 MHz    120.38 MHz  best 388 at 40, rising to 1,318 by 85
17-3  f8f484b   the same, seed 3            90.26 MHz    130.28 MHz  best 301 at 47, rising to 2,229 by 112
17-4  f8f484b   the same, seed 4            83.27 MHz    129.13 MHz  best 1,739 at 21, rising to 4,959 by 50
17-5  f8f484b   the same, seed 5            82.42 MHz    125.03 MHz  best 152 at 44, rising to 2,068 by 136
17-6  f8f484b   the same, seed 6            86.39 MHz    142.76 MHz  best 280 at 44, rising to 2,742 by 131
17-7  f8f484b   the same, seed 7            92.33 MHz    141.60 MHz  best 676 at 36, rising to 2,612 by 80
17-8  f8f484b   the same, seed 8            90.77 MHz    130.28 MHz  best 380 at 45, rising to 2,501 by 111
18a   f8f484b   as 17-5, ``--tmg-ripup``    82.42 MHz    125.03 MHz  best 185 at 40, rising to 1,969 by 129
18b   f8f484b   as 17-5,                    82.42 MHz    125.03 MHz  routed: overuse 0 at iteration 764;
                ``--router2-alt-weights``                            core_clk 72.61 MHz, every other clock
                                                                     met, no hold violation
19-5  eab2e15   as 18b, with the receive    92.33 MHz    158.50 MHz  routed: overuse 0 at iteration 1,713;
      + sync    resets' own copies and                               core_clk 73.08 MHz, every other clock
                ``flow/synchronizers.py``,                           met, no hold violation; every crossing
                seed 5                                               bound met, 2 of 376 hops over 1.0 ns
19-2  eab2e15   the same, seed 2            84.10 MHz    117.94 MHz  routed: overuse 0 at iteration 2,418;
      + sync                                                         core_clk 76.83 MHz, every other clock
                                                                     met, no hold violation; every crossing
                                                                     bound met, 4 of 376 hops over 1.0 ns
20-2  98ee56f   statistics, SDRAM, capture  73.75 MHz    120.58 MHz  routed: overuse 0 at iteration 2,003;
                and MDIO in ``ipf_top``,                             core_clk 81.51 MHz, sdram_clk 97.25 MHz,
                chains in one tile, seed 2                           both FAIL, every other clock met, no hold
                                                                     violation; crossing check passes, every
                                                                     hop at most 0.96 ns
20-5  98ee56f   the same, seed 5            80.37 MHz                stopped during routing for run 21
20-1  98ee56f   the same, seed 1            83.74 MHz                stopped during routing for run 21
21-2  d72646b   early gather merged,        74.43 MHz    128.01 MHz  about 3,000 overused wires at iteration
                seed 2                                               250 on both seeds, stopped with the
21-5  d72646b   the same, seed 5            71.91 MHz    120.58 MHz  session that ran them
22-2  2786f68   as 21 with the capture      75.15 MHz    112.20 MHz  best 1,634 at iteration 720, stopped at
                head entry registered,                               921 for run 24
                seed 2
22-5  2786f68   the same, seed 5            76.19 MHz    119.03 MHz  best 335 at 1,924, 891 at 2,540 when the
                                                                     three-hour limit stopped it
23-1  5446bac   gatherer, parser, counter   79.75 MHz    121.20 MHz  stopped at iteration 297 (4,195 overused
                and host paths cut, DQ                               wires) for run 24
                flip-flops in 8 columns
23b   5446bac   the same, seeds 2, 3, 5,    none         none        strict legalisation did not end in 25 to
                4 and 6                                              35 minutes, stopped
24    9a9d749   ``fv_release``, DQ          75.48 to     96.02 to    still in router2 after about two hours at
                flip-flops in 18 columns,   89.04 MHz    120.29 MHz  this record, fewest overused wires 448
                seeds 1 to 7                                         (seed 6) to 5,023 (seed 4)
====  ========  ==========================  ===========  ==========  ==========================================

Every run is seed 1 unless named, and every figure is nextpnr's estimate after
placement. The targets are 90 MHz for core_clk and 125 MHz for tx_clk. All
eight receive clocks and qspi_sck met their targets in the estimates of runs
1, 2, 7, 9, 10 and 11, the slowest being rgmii_rxc[4] at 122.47 MHz in run 1.
Runs 1 and 2 used 73,849 and 66,027 of the 83,640 LUT sites, and runs 3 to 8
used 66,119.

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

Run 9 was repeated with ``--router2-heatmap``. At its eighth iteration the
overused wires sat where each lane is densest, around the block RAM rows
between rows 40 and 70, and the most congested nets were these:

=================================================  =========
Net                                                Overuse
=================================================  =========
``lanes[0].u_lane.u_parser.result_slot[0]``        300
``lanes[0].u_lane.u_parser.result_slot[1]``        236
``lanes[0].u_lane.u_extractor`` directory logic    126
``lanes[1].u_lane.u_extractor.stage3_last``        115
``lanes[1].u_lane.u_classifier.accept``            87
``lanes[1].u_lane.u_classifier.select_record``     38 to 44 each bit
=================================================  =========

``result_slot`` selects one of nine parser slots' results (a 264-bit
directory, the token and the exception) for the extractor and drives 1,089
loads. ``accept`` enables the classifier's 768-bit field register, and
``select_record`` drives its key slot selection. A placement-only run of the
same netlist (``--pre-route`` dump of the router's delay estimates) gave the
longest single connections below:

=======  ==================================================================
Delay    Connection
=======  ==================================================================
8.25 ns  ``ports[3].u_port.u_mac_tx.line_data`` to its transmit I/O cell
7.13 ns  parser table record to a unit's distributed RAM write port
7.01 ns  lane 1 beat data to a window copy in a parser unit
6.45 ns  a unit's key word to its compare tree (inside the select loop)
6.20 ns  ``result_slot`` to the extractor
=======  ==================================================================

The transmit connection alone is above the 8 ns of tx_clk, because the port
MACs are not held near their pins in this floorplan, and the nets inside the
select loop take several times their out-of-context length because each lane
is spread over half the die.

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

Estimates from the placement
----------------------------

nextpnr prints no critical path before routing, so ``flow/placement_report.py``
now runs before routing in every run. It walks the longest register-to-register
paths of core_clk with the router's own delay estimates and rough cell delays
for speed grade 8, and spreads each net's half-perimeter over its bounding box
for a congestion map. On the seed 1 placement of run 12 it gave these paths
above the 11.1 ns period:

=========  ==================================================================
Estimate   Path
=========  ==================================================================
16.84 ns   host command address, read-and-clear decode, into every port's
           counter adder and LUT RAM
16.52 ns   parser result select into the extractor's ``more`` register
13.29 ns   a transition unit's select loop, key word to fetch node
11.78 ns   partner's transmit FIFO free count into the forwarder's compare
=========  ==================================================================

The congestion map peaked on the block RAM rows at y 22 and 46, where the
node and window RAMs of one transition unit lay along the whole row: its fetch
address (203 loads) spanned columns 10 to 118. Synthesis had also merged
replicated registers back into single nets, among them the extractor's output
load (769 loads), the eight ports' tx_side_reset (2,419 loads across the die)
and, as run 13a showed, the two lanes' table-write registers (lane 0's table
index reached column 120).

Run 13 registers the host subtraction at the host and at each port, takes the
parser result into a register in the extractor before its request logic,
registers the free count in the forwarder, keeps each replicated register in
a process of its own (a kept wire does not stop Yosys merging identical
flip-flops), and holds the block RAMs of each lane and of each port's FIFOs in
that lane's half. The placement estimate of core_clk rose from 59 to 63 MHz
in run 12 to 85 and 86 MHz in runs 13a and 13b, and the worst estimated path
fell to 12.36 ns, a select loop of lane 1. The estimates rank the paths and
are no timing result.

Run 13 (f56d5d5, also with the two lanes' table-write registers kept apart and
a core reset synchronizer per port) gave core_clk estimates of 80.77 to 87.84
MHz, but router2 turned back earlier than in run 12, at 5,201 to 6,042
overused wires against 2,152 to 3,790. Holding each lane's RAMs in its half
shortened the nets but packed the parser's RAM rows more densely; the
congestion map of every seed again peaked on the RAM row at y 22 (demand 249
to 306), loaded mostly by the parser nets.

The router's own view
---------------------

The placement estimate ranks long nets highly, but ``--router2-heatmap`` on
run 14A showed that the wires the router could not share were elsewhere. At
its 27th iteration the overuse counts of each bus, summed over its bits, were:

===================================================  ======  ======
Bus (both lanes)                                     14A     15-1
===================================================  ======  ======
classifier picks (``select_record``, then            5,403   2,432
``select_picks``)
classifier ``hold_fields``                           2,731   2,206
``fv_fields``, extractor output to classifier        1,280   1,392
classifier ``selected``                              1,145   774
extractor ``beat_data``, ``byte_value``, ``fields``  2,545   2,808
classifier ``hold_busy``                             678     447
parser ``table_record``                              78      29
===================================================  ======  ======

The congestion is the classifier's key select, which chose four 32-bit slots
out of 24 held fields every cycle, and the extractor's byte placement beside
it, not the parser. Run 15 (f48f4c5) selects two slots per cycle, which
halved the picks' overuse and brought the sum at iteration 28 from 17,178 to
11,844, but every variant still turned back, the best (15-3, forwarders held
in their lane half) at 4,279 overused wires. Variants 14B to 14D show that
holding the lane RAMs in their halves is not the cause: without it the
overuse stalled higher.

Run 16 is the committed flow on 51ee965, where each port's forwarder sits in
its lane half and the parser windows are back to 64-bit RAMs. It turned back
at 3,416 to 5,412 overused wires.

Run 17 (f8f484b) removes the classifier's 768-bit hold register: the
classifier reads the field vector in the extractor's output register and
takes it at the end of its last profile. That took one of the three copies of
the vector, its enables and the wiring between two of the copies out of the
congested rows. Overuse fell to 152 wires at best (17-5, 176 on 17-1) and the
placement estimates of core_clk reached 92.33 MHz, but router2 still turned
back after its minimum on all eight seeds. The netlist of runs 17 and 18 was
synthesized from a scratch copy whose RTL differed from f8f484b only in two
comment lines of the classifier; df3b0fb restores those lines, and ``make
synth`` on df3b0fb writes the same netlist byte for byte.

Run 18 repeats 17-5 with two router options. With ``--tmg-ripup`` the router
behaved as in 17-5. With ``--router2-alt-weights`` the overuse fell much more
slowly, to 601 wires at iteration 326, and then rose and fell between about
600 and 1,200, and then fell again to none at iteration 764. Run 18b is the
first full-size route of the design. ``mk/flow.mk`` now routes with these
weights.

Run 18b: the first full route
-----------------------------

Seed 5, netlist of df3b0fb (byte for byte that of run 17), static placer,
router2 with ``--router2-alt-weights``, the committed floorplan and pre-route
scripts. Router2 took 2,350.7 s and 764 iterations, router1 7.95 s for the
rest, and the whole run 2,808 s. ``scripts/pnr_summary.py``::

    Clock                                      Achieved MHz  Target MHz  Result
    core_clk                                          72.61       90.00  FAIL
    qspi_sck                                         149.70       50.00  PASS
    rgmii_rxc[0]                                     184.09      125.00  PASS
    rgmii_rxc[1]                                     162.07      125.00  PASS
    rgmii_rxc[2]                                     187.79      125.00  PASS
    rgmii_rxc[3]                                     189.72      125.00  PASS
    rgmii_rxc[4]                                     183.05      125.00  PASS
    rgmii_rxc[5]                                     178.44      125.00  PASS
    rgmii_rxc[6]                                     185.01      125.00  PASS
    rgmii_rxc[7]                                     185.29      125.00  PASS
    tx_clk                                           141.16      125.00  PASS
    hold violations: 0

============  ======  =========
Cell          Used    Available
============  ======  =========
TRELLIS_COMB  52,858  83,640
TRELLIS_FF    28,975  83,640
TRELLIS_RAMW  816     10,455
DP16KD        146     208
TRELLIS_IO    168     365
EHXPLLL       2       4
DCCA          11      56
============  ======  =========

The core_clk path of 13.77 ns runs from a sub-select register of lane 1's
parser hand-off, through the per-unit and unit choices of the result, into
the extractor's directory register, 1.12 ns of logic and 12.66 ns of routing,
9.8 ns of it on the first net::

    Info:   clk-to-q  0.40  0.40 Source u_core.lanes[1].u_lane.u_parser.pick_sub_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
    Info:      setup  0.00 13.77 Source u_core.lanes[1].u_lane.u_extractor.directory_TRELLIS_FF_Q_83.DI
    Info: 1.12 ns logic, 12.66 ns routing
    ERROR: Max frequency for clock '$glbnet$core_clk': 72.61 MHz (FAIL at 90.00 MHz)

``scripts/check_rx_clock_routes.py`` passes on the routed design (DR-14):
ports 0 to 5 take the dedicated 0.250 ns path and ports 6 and 7 reach RDCC2
and RDCC3 through their edge entries in 0.575 ns, inside 0.45 to 1.05 ns, and
every capture cell sits on its own port's buffer.

``scripts/check_crossings.py`` fails with 126 errors. Of the 20 crossing
bounds, core_clk to rgmii_rxc[2] takes 8.64 ns and to rgmii_rxc[3] 8.12 ns
against 8.0 ns. Of the 368 synchronizer hops, 124 take more than the 1.0 ns
that the specification allows for a hop, the worst 1.74 ns, because the
flip-flops of those synchronizers were placed apart. ``ecppack --compress``
converts the packed configuration to a bitstream without error; the
bitstream is not kept, and it carries the timing failures above.

Run 19: synchronizers held together
------------------------------------

Run 19 takes run 18b's netlist (eab2e15, whose RTL is df3b0fb's) with two
changes: each port's receive resets take the core reset and the recovery hold
from copies of their own (55d4dca), and ``flow/synchronizers.py`` runs before
routing. That script moved each of the 457 synchronizer chains onto free
flip-flop sites around the centre of its stages and routed and locked the 376
hops on their fastest free paths. Seed 5 routed in 4,612 s, router2 reaching
no overuse at iteration 1,713 (3,999 s) on a machine shared with other runs.

==========================================  ==============  ==============
Check                                       Run 18b         Run 19-5
==========================================  ==============  ==============
core_clk                                    72.61 MHz       73.08 MHz
tx_clk                                      141.16 MHz      138.83 MHz
receive clocks                              162.07 to       158.48 to
                                            189.72 MHz      187.65 MHz
qspi_sck                                    149.70 MHz      138.37 MHz
worst core_clk to rgmii_rxc crossing        8.64 ns         2.42 ns
worst crossing into core_clk                5.03 ns         3.99 ns
synchronizer hops above 1.0 ns              124 of 368      2 of 376
worst hop                                   1.74 ns         1.12 ns
receive clock routes, ports 6 and 7         0.575 ns        0.575 ns
==========================================  ==============  ==============

Every crossing bound of the Specification chapter holds. The two hops still
above 1.0 ns (1.02 and 1.12 ns, both in transmit FIFO write pointer crossings)
had their stages two tiles apart, so the script now puts every stage of a
chain into one tile where it can; on the port MAC alone that gives 0.70 to
0.71 ns for all 46 hops. The crossing check was run by hand on this log with
the script of a12483c, which also requires the SDRAM crossings that this
netlist, without an SDRAM controller, does not have.

The worst core_clk path is new. It runs from the gatherer into a parser unit's
start and on to the reset of a slot's 264 directory bits, 13.68 ns with 10.11
ns on the start net::

    Info:    routing 10.11 13.40 Net u_core.lanes[0].u_lane.u_parser.unit[1].start[0] (52,51) -> (34,50)
    Info:      setup  0.29 13.68 Source u_core.lanes[0].u_lane.u_parser.unit[1].u_unit.slot[0].entries_TRELLIS_FF_Q_106.LSR
    Info: 1.04 ns logic, 12.64 ns routing

A start now clears only the 24 valid bits (98ee56f). As in run 18b the route
lost a fifth of the placement's estimate (92.33 to 73.08 MHz), with most of
each path in routing.

Seed 2 routed in 5,502 s and reached 76.83 MHz on core_clk, with tx_clk at
132.22 MHz, the receive clocks at 147.17 to 190.08 MHz and qspi_sck at 150.26
MHz, no hold violation, every crossing bound met and 4 of its 376 hops at
1.02 to 1.12 ns. Its worst path runs from the extractor's stage-2 valid flag
to the clear of a field byte, 13.02 ns with 8.20 ns on one net, since that
flag reached all 768 field bits::

    Info:    routing  8.20  11.24 Net u_core.lanes[0].u_lane.u_extractor.fields_TRELLIS_FF_Q_103_CE_LUT4_Z_D[2] (23,81) -> (20,75)
    Info:      setup  0.29  13.02 Source u_core.lanes[0].u_lane.u_extractor.fields_TRELLIS_FF_Q_465.LSR
    Info: 1.04 ns logic, 11.97 ns routing

Each field slot now takes its own copy of the capture stage's controls
(8b636a0).

.. image:: placement-run19.png

Runs 20 and 21: the complete design
-----------------------------------

Run 20 is the first place and route of the complete design: the rule
statistics, the SDRAM controller with its pin stage, the capture path and the
MDIO master in ``ipf_top``, on 98ee56f, with every synchronizer chain in one
tile. It packs to 58,027 TRELLIS_COMB (69%) and 162 DP16KD. Placement put all
466 chains in single tiles and locked the 382 hops in at most 0.56 ns of pips.
Run 21 is the same on d72646b, after the early window gather was merged, which
packs to 62,099 TRELLIS_COMB (74%), 36,344 flip-flops and 162 DP16KD, with
546 chains and 462 hops (seed 5 left 4 chains in two tiles). Its placement
estimate fell to 71.91 to 74.43 MHz. The worst estimated paths are new and
run through the early gatherer's control: from its ring slot choice through
``ring_available``, the verdict queues' full flags and ``vq_reserve`` into the
window ring's enables (14.03 ns), and from its cancel mark into ``drop_port``
(13.53 ns), each with 3 to 4 ns nets between the gatherer and the verdict
queues of its ports::

    14.03 ns to u_core.lanes[1].u_lane.u_gatherer.window_ring[1]_TRELLIS_FF_Q_3.CE, 9 steps
          3.91 ns route  u_core.ports[4].u_verdict_queue.vq_full_LUT4_C_Z_LUT4_Z.D <- u_core.lanes[1].u_lane.u_gatherer.ring_available_LUT4_Z.F
          4.09 ns route  u_core.lanes[1].u_lane.u_gatherer.window_ring[1]_TRELLIS_FF_Q_3.CE <- u_core.ports[5].u_verdict_queue.vq_reserve_LUT4_Z.F

Run 20-2 routed in 5,159 s, router2 reaching no overuse at iteration 2,003
(4,687 s). It is the first full route in which ``scripts/check_crossings.py``
and ``scripts/check_rx_clock_routes.py`` both pass:

==========================================  ==============  ==============
Check                                       Run 19-2        Run 20-2
==========================================  ==============  ==============
core_clk                                    76.83 MHz       81.51 MHz
sdram_clk (``sdram_pll_clk``)               no logic        97.25 MHz FAIL
tx_clk                                      132.22 MHz      132.78 MHz
receive clocks                              147.17 to       140.08 to
                                            190.08 MHz      179.57 MHz
qspi_sck                                    150.26 MHz      120.61 MHz
hold violations                             0               0
crossing bounds over                        0               0
synchronizer hops above 1.0 ns              4 of 376        0 of 382
worst hop                                   1.12 ns         0.96 ns
SDRAM crossings (bounds 10.0 and 5.5 ns)    none            1.95, 1.87
                                                            and 1.85 ns
receive clock routes, ports 6 and 7         0.575 ns        0.575 ns
TRELLIS_COMB                                52,808          57,971
==========================================  ==============  ==============

The worst core_clk path (12.27 ns, 9.80 ns of it routing) is the port
counters' read-and-clear: the registered subtraction index reaches a counter
RAM's write data through the clearing and visit choice and the adder. The worst
sdram_clk path (10.28 ns) starts at a capture FIFO's block RAM output, whose
unregistered read takes 4.26 ns, and runs through the ring writer's choice of
the next entry::

    Info:   clk-to-q  4.26  4.26 Source u_capture.fifos[0].u_fifo.memory.0.0.DOB10
    Info:      setup  0.00 10.28 Source u_capture.u_sdram.fetch_entry_LUT4_D_1_Z_LUT4_D_1_Z_LUT4_D_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q.CE
    Info: 5.34 ns logic, 4.94 ns routing

A registered FIFO output, with the ring writer's choice a cycle later, is the
fix for the second; the first needs the subtraction's counter choice
registered ahead of the RAM write. Neither was made before this record.

.. image:: placement-run20.png

Placement of run 20-2, drawn from ``routed.json`` in the colours of run 9.

Run 21, the design with the early window gather, was still in router2 when
this record was first written, at about 3,000 overused wires after 250
iterations on both seeds, where run 20-2 had 700 after 390. It was stopped
with the session that ran it, and run 22 repeats it.

.. image:: placement-run21.png

Placement of run 21-2, drawn from the cells that ``flow/placement_report.py``
wrote before routing, in the colours of run 9: lane 0 (dark) on the left and
lane 1 (light) on the right, the port MACs along the top, and the capture
path, statistics and host (grey and teal) between the lanes at the bottom.

Runs 22 to 24: the timing work on the complete design
-----------------------------------------------------

Run 22 routes 2786f68, the RTL of run 21 with the capture FIFO's head entry
registered (34762c1), on seeds 2 and 5. It packs to 62,102 TRELLIS_COMB (74%)
and 162 DP16KD. Its placement estimated core_clk at 75.15 and 76.19 MHz.
Neither seed finished: seed 5 reached its best of 335 overused wires at
iteration 1,924 and rose again to 891 when the three-hour limit of the flow
stopped it at iteration 2,540, and seed 2 was stopped at iteration 921 with
2,436 (best 1,634 at 720) to make room for run 24.

The paths of run 21's placement were then cut in the RTL, each unit timed
alone before and after:

==============================================  ===========================================  ====================
Path (run 21 estimate)                          Change                                       Unit alone
==============================================  ===========================================  ====================
gatherer open through ``vq_full`` and           registered ring slot and availability,       lane 129.42 to
``vq_reserve`` into the ring (14.03 ns),        registered full flag and reservation,        136.26 MHz (seed 2)
cancel into ``drop_port`` (13.53 ns)            one-hot registered choice
lane reset into the classifier's profile        classifier and extractor reset copies,       classifier 150.6 to
table address (13.37 ns)                        table address from ``hold_valid``            152.1 MHz
parser unit loop (12.98 ns), result pick        ring slot registered in the select stage,    parser lane 105.60 to
                                                one-hot start order, first match level as    128.42 MHz (seed 2)
                                                kept LUT4 cells
host read data (12.73 ns), loader enables       read source decoded a cycle ahead,           host core 146.2 to
(11.30 ns)                                      registered record word flags                 179.9 MHz
port counter read-and-clear (12.27 ns routed    read and write in separate cycles with a     port MAC core side
in run 20-2)                                    bypass, subtraction kept per port            128.2 to 194.1 MHz
capture commit (11.49 ns), forwarder word       registered open flag, registered head word   capture core 125.1
count (11.04 ns), extractor ``more`` (10.21     count, OR of per-entry flags                 to 133.1 MHz
ns)
==============================================  ===========================================  ====================

Run 23 routes 5446bac, which holds these changes, with the SDRAM DQ output
flip-flops held in a region of 8 columns by their pads. Seed 1 placed with
an estimate of 79.75 MHz, its worst paths now the parser units' loop and
length window address (12.75 ns) and nothing outside the parser above 11.0 ns.
On seeds 2, 3 and 5 the static placer's strict legalisation did not end in 35
minutes, nor on seeds 4 and 6 in 25. A placement of the same netlist with the
region widened to 18 columns and 10 more rows legalised at the usual pace on
seeds 2 and 3, with estimates of 89.26 and 88.77 MHz, so the floorplan now has
that region (9a9d749), and seed 1 was stopped in routing at iteration 297 with
4,195 overused wires for run 24.

Run 24 routes 9a9d749, which adds the classifier's ``fv_release`` (DR-30) to
5446bac, on seeds 2, 3, 5 and 1 and then 4, 6 and 7. It packs to 62,658
TRELLIS_COMB (74%) and 37,928 flip-flops. The placement estimates are the best
of any run:

====  ==========  ===========  ==========
Seed  core_clk    sdram_clk    tx_clk
====  ==========  ===========  ==========
1     89.04 MHz   109.78 MHz   110.49 MHz
2     83.70 MHz   110.78 MHz   118.61 MHz
3     82.73 MHz   98.65 MHz    120.29 MHz
4     75.48 MHz   123.20 MHz   108.26 MHz
5     85.93 MHz   93.45 MHz    100.82 MHz
6     84.54 MHz   104.13 MHz   105.70 MHz
7     77.06 MHz   103.53 MHz   96.02 MHz
====  ==========  ===========  ==========

On seed 2 the parser unit loop is the only estimated path above 11.0 ns::

    12.54 ns to u_core.lanes[1].u_lane.u_parser.unit[0].u_unit.fetch_node_TRELLIS_FF_Q_3.DI, 9 steps
    10.80 ns to u_core.lanes[0].u_lane.u_parser.unit[2].u_unit.fetch_node_TRELLIS_FF_Q_2.DI, 8 steps
    10.71 ns to u_core.lanes[1].u_lane.u_parser.unit[0].u_unit.key_word_copy_s_TRELLIS_FF_Q.M, 4 steps

Run 24 was still in router2 when this record was written, after about two
hours on seeds 1, 2, 3 and 5 and one hour forty on seeds 4, 6 and 7, and the
flow's three-hour limit stops each seed that has not finished. Every seed's
overuse falls and rises again, as in run 22:

====  ===============  =====================  ====================
Seed  Last iteration   Overused wires there   Fewest (iteration)
====  ===============  =====================  ====================
1     694              2,997                  2,193 (524)
2     455              3,993                  3,018 (420)
3     1,287            1,476                  1,061 (926)
4     276              5,084                  5,023 (261)
5     1,129            1,391                  1,247 (807)
6     1,235            893                    448 (986)
7     563              1,214                  1,214 (563)
====  ===============  =====================  ====================

The congestion estimate of the placement (``congestion.txt`` of
``flow/placement_report.py``) puts the hottest tiles of seed 2 on the block RAM
row at ``y = 22``, and the nets of the two parser lanes carry most of the load
of the 200 hottest tiles, 10,278 and 7,868 against at most 1,052 for any
other unit::

    hottest tiles: demand, x, y
       302.0  35  22
       290.3  93  22
    units whose nets load the 200 hottest tiles
      10277.8 u_core.lanes[1].u_lane.u_parser
       7868.0 u_core.lanes[0].u_lane.u_parser

Each parser unit has 13 block RAMs (its node table and its key and length
windows), so the three units of a lane meet the fabric where the RAM rows
are, and the router has to bring the select loop's addresses and data to that
row.

.. image:: placement-run24.png

Placement of run 24-2, drawn from the cells that ``flow/placement_report.py``
wrote before routing, in the colours of run 9.

Run 25: block RAMs locked per parser unit
-----------------------------------------

Run 25 places the netlist of 5964fb0 (``make synth``, byte for byte the
netlist from which the Memory and logic table of the Specification chapter
was counted) without routing, to choose a floorplan for the parser units
before any route. In run 24 the block RAMs of one parser unit lay as far as 56
columns apart on up to three RAM rows (unit 0.0 of seed 6 on rows 22, 46 and
70 between columns 13 and 69), so its node record and select loop crossed the
hottest rows. Each variant was placed with ``make place-N`` or the same
command with a copy of ``flow/floorplan.py``:

===  ============================================  ================  ==================  =============  ===========
Run  Floorplan                                     core_clk          tx_clk              sdram_clk      Peak demand
===  ============================================  ================  ==================  =============  ===========
24   committed flow of 9a9d749, seeds 1, 2, 3, 5   89.04, 83.70,     110.49, 118.61,     109.78 to      302 to 345
                                                   82.73, 85.93 MHz  120.29, 100.82 MHz  93.45 MHz
25a  a region of 18 columns by 41 rows per unit    none              none                none           none
     for its logic and block RAMs, seeds 1 to 6
25b  each unit's 13 block RAMs locked to two       87.16, 88.07,     103.27, 95.45,      106.42 to      319, 307
     column groups on two RAM rows, logic free,    85.27, 86.90 MHz  93.24, 97.65 MHz    113.65 MHz
     seeds 1, 2, 3, 5                                                                                   (seeds 3, 5)
25c  25b with the 25a logic regions, seeds 1, 2    85.52, 72.13 MHz  93.24, 86.30 MHz    100.84,        279, 266
                                                                                         104.11 MHz
25d  25b with each port's FIFO RAMs locked to the  99.20, 88.28,     114.47, 119.56,     96.81, 93.45,  277, 278,
     row 22 sites by its pins, seeds 1, 2, 3, 5    97.75, 89.49 MHz  112.32, 126.10 MHz  91.80,         293, 272
                                                                                         96.24 MHz
25e  25d with every unit's node RAMs on row 70,    81.95, 80.32 MHz  116.37, 111.54 MHz  122.26,        268, 281
     seeds 1, 2                                                                          113.99 MHz
===  ============================================  ================  ==================  =============  ===========

Every figure is nextpnr's estimate after placement, and the peak demand is
the hottest tile of ``flow/placement_report.py``'s congestion map. In 25a the
static placer's strict legalisation did not end in 10 to 16 minutes on any of
six seeds. A probable cause, not traced in the placer, is that the port FIFOs
and the other free block RAMs of a lane took sites inside a unit's region
before the unit's own RAMs were legalised, because with the unit RAMs locked
(25c) the same logic regions legalised at the usual pace.
In 25b the port FIFO RAMs went to the sites the units left free in the middle
of the die, up to 50 columns from their transmit pins (ports 4, 6 and 7 on
columns 58 to 75), and tx_clk fell by up to 28 MHz against 25d. Holding the
unit logic in regions (25c) lowered the peak demand but not the estimates, and
moving every node table off row 22 (25e) cost 7 to 17 MHz of core_clk.

Variant 25d is the committed floorplan (5ca13c2, the Floorplan chapter). Its
worst estimated core_clk paths are no longer in the parser units' loop but in
the capture decision into the window ring's slot choice (11.92 ns on seed 2,
9 steps) and a port forwarder's word count (11.22 ns on seed 5). The parser
loop is estimated at 10.00 to 11.18 ns. The hottest tiles are still on row 22,
now loaded by the two units whose node RAMs are there and by the receive
FIFOs of ports 3 to 5.

.. image:: placement-run25.png

Placement of 25d, seed 1, in the colours of run 9.

Placement of run 18b
--------------------

.. image:: placement-run18b.png

Drawn from ``routed.json`` in the colours of run 9. At the minimum of 17-1 the heatmap names the
classifier's picks (111), ``fv_fields`` (60), the selected key words (47), the
extractor's ``fields`` (43) and its output load enables (35).

Two variants of the 17 netlist, built in a scratch copy and not committed,
did no better. Four copies of the picks registers, one per key byte, turned
back at 1,923 and 1,645 wires (seeds 1 and 3). Placement and routing without
timing weights (``--no-tmdriv``) turned back at 2,075 on the 17 netlist (seed
1) and at 2,365 with the pick copies (seed 3), with placement estimates of
71.75 and 64.60 MHz.

Placement of run 17-1
---------------------

.. image:: placement-run17.png

Drawn in the same way as the pictures below. The layout is that of run 15-3:
the extractors and classifiers of both lanes still share the bottom rows.

Placement of run 15-3
---------------------

.. image:: placement-run15.png

Drawn from the cell locations that ``flow/placement_report.py`` wrote before
routing, in the colours of run 9. The parsers fill the middle rows, the port
MACs and FIFOs the top, and both lanes' extractors and classifiers share the
bottom quarter of the die, where the 768-bit field vector passes through
three registers (extractor capture, extractor output, classifier hold) and
two selects.

Placement of run 9
------------------

.. image:: placement-run9.png

The picture is drawn by ``scripts/placement_png.py`` from a placement-only
repeat of run 9 (same netlist, seed and floorplan), one square per tile in the
colour of the unit with most cells there: dark and light red the parsers of
lanes 0 and 1, dark and light blue their extractors, dark and light green
their classifiers, purple the rest of the lanes, orange the port MACs, teal
the host and grey everything else. The lanes keep to their halves, but the
port MACs fill a band across the top of the die, up to about 60 columns from
their pins at the left and right edges, which is where the 8.25 ns transmit
connection comes from.

Run 11 held the logic of the receive and transmit MACs (not their FIFOs)
within 34 columns of their pins, and the static placer legalised it. The
tx_clk estimate rose from 108.99 to 123.35 MHz against run 9, and every
receive clock kept its target. ``flow/floorplan.py`` now holds this floorplan,
but no run has routed with it yet. Its placement is below, in the colours of
run 9: the MAC logic sits by the pins, while the FIFOs and counters of the
ports (also orange) still fill the top of the die.

.. image:: placement-run11.png

Pictures exist only for runs 9 and 11. The other runs were stopped before
nextpnr wrote a netlist, and the nextpnr SVG of run 1 is unreadable at this
size.

What follows
------------

The parser units now set both the worst estimated paths and the congestion.
The next steps are a region per parser unit around its own block RAMs, so that
a unit's loop stays within a few tiles of its RAM column, and fewer address
and data wires between a unit and its window RAMs. A route of the released RTL
to the end, on the committed seed and three more, is still owed.

Not checked
-----------

No route of 9a9d749 or a later netlist has finished, so the crossing, receive
clock and SDRAM DQ checks have not run on the released RTL. Run 18b was made
with the script that runs the full flow's commands on a netlist outside the
build folder rather than through ``make pnr-check-5``; its commands and inputs
are those of ``mk/flow.mk`` at the commit after df3b0fb. Runs 22 to 24 ran
through ``make pnr-check-N`` in worktrees of their commits.
