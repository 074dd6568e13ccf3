Release runs
============

``make release`` runs every release step of the requirements from an empty
build folder and ends with ``scripts/release_summary.py``, one line per bar.
``summary-3380b27.txt``, ``summary-1c42dd5.txt``, ``summary-6fbbfde.txt`` and
``summary-726a391.txt`` are those summaries, copied as written, and
``summary-1245fc5.txt``, ``summary-1aaa931.txt``, ``summary-7e3170c.txt``,
``summary-8edc42f.txt`` and ``summary-1504d65.txt`` those of the grade 7
release runs. ``summary-1aaa931-rejudged.txt`` is the record of 1aaa931
judged again with the summary script of 2e28688.

Grade 7 release run of 1504d65
------------------------------

The run started at 22:07 UTC on 2026-12-24 in a fresh clone of 1504d65 with
an empty build folder, as ``make release`` at grade 7, beside ``make SPEED=8
routes`` of the same commit in another clone. Against 8edc42f it changes
``mac_rx`` alone: the length and FCS are judged in FINISH, a cycle ahead of
the decision, which took the port MAC alone from rxc 166.03 to 167.53 MHz
(the run of 8edc42f below found the length compare's carry chain feeding the
synchronous reset of the discard pulses, and the reset on rx_clk edges had
put it there). It also has the unit size row, the host planted fault list and
``rumur`` on the machine that the run of 8edc42f lacked. It took 38 min
(2,288 s), with the committed seed 2 stopped by hand at 22:45 UTC.

The summary (``summary-1504d65.txt``) gives 75 bars, 57 passed and 18
missed. Seeds 1, 3 and 5 routed to no overuse (iterations 209, 245 and 292),
with hold, the crossing check (700 hops, worst 0.83 ns), the receive clock
and QSPI pad checks passing on each. Seeds 1 and 3 meet every clock (core_clk
79.02 and 79.71 MHz, sdram_clk 100.85 and 100.98 MHz), seed 5 misses core_clk
at 77.43 and sdram_clk at 99.02 MHz, and the SDRAM DQ check fails on seeds 3
and 5 (write data routes of 3.162 ns on ``sdram_dq[11]`` and 3.148 ns on
``sdram_dq[8]`` against 3.1 ns). The committed seed 2 fell to 51 overused
wires at iteration 126 and rose from iteration 150 with the arcs failing
slack (263 overused wires and 129 such arcs at iteration 165, 1,664 and 1,388
at 195, 3,036 at 208, when it was stopped). The misses are its 14 bars,
``unit-mac`` and ``netlist-mac`` with the listed ``tx_threshold`` miss, and
the SDRAM DQ check of seeds 3 and 5 in the seeds' bars. Every other bar
passes, among them ``ooc-mac`` (rxc 167.5, tx_clk 171.2 MHz), 45 of 45 host
planted faults, ``unit-sizes``, the models, and every simulation bar (six
full-rate phases with 0 lost, worst 3.162 us, 31 of 31 review scenarios,
97.5% of 2,865 lines).

The grade 8 routes of 1504d65 (``runs/pnr-full/routes-g8-1504d65.txt``, 33
min) routed all four seeds with hold and every route check met. The committed
seed 2 meets every clock at the release setting (core_clk 86.60, sdram_clk
121.04, tx_clk 152.95 MHz, 700 hops, worst 0.71 ns) and packs (1,669,503
bytes, not kept), and so do seeds 1 and 5 (core_clk 83.00 and 79.90 MHz).
Seed 3 misses core_clk at 77.69 MHz. 34 of 35 bars pass, the miss being the
grade 8 target of 90 MHz.

.. image:: placement-1504d65.png

Drawn from the routed netlist of seed 3.

Grade 7 release run of 8edc42f
------------------------------

The run started at 21:18 UTC on 2026-12-24 in a fresh clone of 8edc42f with
an empty build folder, as ``make release`` at grade 7 with the core PLL at
78.125 MHz, beside ``make SPEED=8 routes`` of the same commit in another
clone. Against 7e3170c it changes the RTL: ``mac_rx`` takes a frame that
starts with the SFD, ``mac_rx`` and the receive FIFO's write side take the
receive hold on rx_clk edges (``reset_sync_clocked``), and the rule
statistics take the core reset on clock edges and skip a resent clear by its
tag, with the QSPI handshake kept through the power-on reset. It took 40 min
(2,391 s), with seeds 2 and 5 stopped by hand at 21:57 UTC.

The summary (``summary-8edc42f.txt``) gives 75 bars, 49 passed and 26
missed. Seeds 1 and 3 routed to no overuse (iterations 260 and 246), with
hold, the crossing check (700 hops, worst 0.89 ns), the receive clock, SDRAM
DQ and QSPI pad checks passing on each. Seed 1 meets every clock (core_clk
79.57, sdram_clk 100.04, tx_clk 134.59 MHz), which passes the bar for one
other seed. Seed 3 misses core_clk at 78.05 MHz. The committed seed 2 fell to
79 overused wires at iteration 105, stayed between 79 and 113 to iteration
165, and then rose with the arcs failing slack (1,579 overused wires and
2,002 such arcs at iteration 220, 2,777 and 3,595 at 242, when it was
stopped). Seed 5 fell to 329 at iteration 78 and rose from iteration 90
(4,759 overused wires at 139, when it was stopped).

Of the other misses, three come from the tree and the machine and were run
again by hand. ``unit-sizes`` stopped on the new ``u_core.u_host_write_reset``,
which no row held (8be94e1 puts it with the core logic, and the script then
gives 9 units within their limits on this run's netlist).
``unit-host-planted`` found 4 of its 44 planted faults' texts changed by the
RTL (58d5f8a follows the RTL and adds a fault that ignores the clear tag, and
``make unit-host-planted`` there catches 45 of 45). ``model`` found no
``rumur`` on this machine, and after ``apt-get install rumur`` ``make model``
passes on 58d5f8a. ``ooc-mac`` misses rxc at 166.03 MHz against 167 MHz on
its committed seed (163.51 MHz on the first of its runs), its worst path from
``mac_rx``'s byte count through the length compare's carry chain into the
receive FIFO's room and write enable. ``unit-mac`` and ``netlist-mac`` keep
the listed ``tx_threshold`` miss. Every simulation bar passes:
six full-rate phases with 0 lost (worst 3.162 us), ``worst_case`` 3.131 us,
31 of 31 review scenarios, 97.4% of 2,859 lines, ``netlist-smoke`` and
``four-state-top``.

The grade 8 routes of 8edc42f (``runs/pnr-full/routes-g8-8edc42f.txt``, 32
min) routed all four seeds, with hold and every route check met on each. The
committed seed 2 meets every clock at the release setting (core_clk 88.58,
sdram_clk 112.64, tx_clk 144.61 MHz, 700 hops, worst 0.78 ns) and packs
(1,674,949 bytes, not kept), and seeds 3 and 5 meet every clock too (core_clk
78.30 and 80.80 MHz). Seed 1 misses core_clk at 77.97 MHz. 34 of 35 bars
pass, the miss being the grade 8 target of 90 MHz.

.. image:: placement-8edc42f.png

Drawn from the routed netlist of seed 1.

Grade 7 release run of 7e3170c
------------------------------

The run started at 03:43 UTC on 2026-12-24 in a fresh clone of 7e3170c with
an empty build folder, as ``make release`` at grade 7 with the core PLL at
78.125 MHz, beside ``make SPEED=8 routes`` of the same commit in another
clone. Against 1aaa931 it changes only the flow: the right lane region starts
at block RAM column 55 (9ff2918), which ends the placer's endless annealing
refinement on seed 3, and ``flow/synchronizers.py`` makes room or takes a
farther site for a stage with no free site nearby (7e3170c); the RTL, and so
the simulations, units alone and unit sizes, are those of 1aaa931. It took 54
min (3,228 s), with the committed seed 2 stopped by hand at 04:37 so that the
run could end.

The summary (``summary-7e3170c.txt``) gives 75 bars, 58 passed and 17
missed. Every seed placed. Seeds 1, 3 and 5 routed to no overuse at
iterations 299, 409 and 303 (1,618 to 1,937 s), with hold, the crossing
check (681 hops, worst 0.83 ns), the receive clock, SDRAM DQ and QSPI pad
checks passing on each, but each misses a clock by little: seed 1 core_clk at
77.95 MHz, seed 3 sdram_clk at 99.89 MHz (core_clk 78.75 MHz), seed 5
core_clk at 77.85, tx_clk at 124.13 and port 0's receive clock at 123.70 MHz.
The committed seed 2 fell to 5 overused wires at iteration 430, stayed
between 5 and 54 until iteration 700 and then rose with the arcs failing
slack (92 overused wires and 337 such arcs at iteration 750, 203 and 703 at
781, when it was stopped). The misses are the 14 bars of the committed seed's route,
clocks, route checks and bitstream, the bar for one other seed meeting every
clock, and ``unit-mac`` and ``netlist-mac`` with the listed ``tx_threshold``
miss. The worst core_clk paths of seeds 1 and 5 are the transition unit's
select loop (key word through the half compare and pair hits into the next
node), 12.8 ns with 10.9 ns of routing, one net of which takes 3.72 ns between
adjacent tiles beside block RAM row 22.

The grade 8 routes of 7e3170c (``runs/pnr-full/routes-g8-7e3170c.txt``)
routed seeds 1, 3 and 5 with every clock, hold and route check met (core_clk
84.92, 87.80 and 79.38 MHz against 78.125, synchronizer hops at worst 0.71 to
0.79 ns), and the committed seed 2 turned upward (1,317 overused wires at
iteration 372) and was stopped.

.. image:: placement-7e3170c.png

Drawn from the routed netlist of seed 3.

Grade 7 release run of 1aaa931
------------------------------

The run started at 01:29 UTC on 2026-12-24 in a fresh clone of 1aaa931 with
an empty build folder, as ``make release`` at grade 7 with the core PLL at
78.125 MHz, beside ``make SPEED=8 routes`` of the same commit in another
clone. It took 54 min (3,215 s). Its netlist and floorplan are those of run
62, and its routes repeated run 62: seeds 1 and 5 routed at iterations 265
and 300, the committed seed 2 fell to 27 overused wires at iteration 200 and
then turned upward on lane 1's parser directory, and seed 3 stayed in the
placer's annealing refinement. Seeds 2 and 3 were stopped by hand at 02:22,
seed 2 at iteration 336 with 6,535 overused wires, so that the run could end.

The summary (``summary-1aaa931.txt``) gave 75 bars, 52 passed and 23 missed.
It judged seed 1 as missing core_clk although it reached 80.04 MHz, because
nextpnr prints the 78.125 MHz constraint as 78.12 MHz and the script compared
that figure with the setting. 2e28688 allows the 0.005 MHz of that rounding,
with a case at 78.125 MHz that fails without it, and the same record judged
again with it (``summary-1aaa931-rejudged.txt``) gives 75 bars, 53 passed and
22 missed. The misses are the 14 bars of the committed seed's route, clocks,
route checks and bitstream, the 6 bars of seed 3's route, clocks and route
checks, and ``unit-mac`` and ``netlist-mac`` with the ``tx_threshold`` miss.
Seed 1 meets every clock and route check, seed 5 every check and every clock
but sdram_clk (99.98 MHz).

The grade 8 routes of 1aaa931 (``runs/pnr-full/routes-g8-1aaa931.txt``) gave
core_clk 78.51, 91.73 and 82.93 MHz on seeds 2, 1 and 5 with every other
clock, hold and route check met, and seed 3 stopped in
``flow/synchronizers.py`` with no free flip-flop site within 8 tiles of a
capture reset synchronizer.

.. image:: placement-1aaa931.png

Drawn from the routed netlist of seed 1.

Grade 7 release attempt on 1245fc5
----------------------------------

The run started at 00:23 UTC on 2026-12-24 in a fresh clone of 1245fc5 with an empty build
folder, as ``make release`` at grade 7 with the core PLL at 78.125 MHz. All
four routes turned upward by iteration 70, and the route processes were
stopped by hand at iterations 79 to 93 with 2,550 to 3,714 overused wires.
The cause was the parser directory margin of f921c11, which is taken back
(``runs/pnr-full``, runs 62 and 63). The other steps ran to their end: 75
bars, 40 passed and 35 missed. Every simulation, unit, planted-fault, model,
pin and flow bar passed at 78.125 MHz except ``unit-mac`` and ``netlist-mac``,
whose ``tx_threshold`` scenario fails below about 80 MHz (Port MAC chapter).
The six full-rate phases lost no frame (worst latencies 2.091, 3.138, 3.162,
1.490, 1.425 and 1.482 us), ``worst_case`` measured 3.131 us against its
3.518 us bound, and line coverage was 97.5% of 2,831 lines.
The 35 misses are these two and the 33 route bars of the four stopped routes.

Release run of 726a391
----------------------

The run started at 12:40 UTC on 2026-12-23 in a fresh clone of 726a391 with an
empty build folder and an empty ``HOME``, with ``make release BUILD=build
RELEASE_JOBS=8``. Its RTL is that of 2388688, and 726a391 adds router2's
timing-driven ripup to the flow (``runs/pnr-full``, run 42). It took 1 h 10 min
(4,251 s) and ended with 62 bars, 61 passed and 1 missed, core_clk at 90 MHz.
The synthesized netlist and the router's input are byte for byte the files of
run 42, and every route ended at the same iteration with the same figures.

====  ==========  ==========  ==========  ==========  ===========  ====================
Seed  Router      core_clk    sdram_clk   tx_clk      Route with   Outcome
      iteration   (81.25)     (100)       (125)       placement
====  ==========  ==========  ==========  ==========  ===========  ====================
2     581         81.83       100.49      129.95      3,677 s      every clock met,
                                                                   bitstream of
                                                                   1,675,694 bytes
1     304         81.81       101.82      152.14      3,000 s      every clock met
3     247         80.28       103.31      135.98      3,061 s      core_clk missed
5     181         88.64       103.43      142.03      2,425 s      every clock met
====  ==========  ==========  ==========  ==========  ===========  ====================

On every seed hold is met, the receive clocks reach 138.35 MHz or more and
qspi_sck 134.26 MHz or more, the crossing check passes (23 crossings, 679
synchronizer hops, worst 0.96 ns), the receive clock route check passes (ports
6 and 7 at 0.575 ns), the SDRAM DQ routes are 2.017 to 2.282 ns against 3.1
ns, and the capture transfer is 1.57 to 1.82 ns of 5.5 ns. The bitstream is
not kept. The core_clk bar at 90 MHz is missed on every seed (81.83 MHz on the
committed seed, 88.64 MHz at best), and the committed seed's worst path is lane
1's node record register through the parser's transition decode to
``table_select``, 12.22 ns with 9.85 ns of routing.

Every other step passed at 81.25 MHz, with the same figures as the release of
6fbbfde except one line point fewer: the six full-rate phases at 2.043, 3.034, 3.042, 1.442, 1.346 and
1.426 us with 0 lost, ``worst_case`` 3.034 us against its 3.384 us bound, 31
of 31 review scenarios with the worst latency 3.488 us in ``tx_reset``, line
coverage 97.6% of 2,787 lines, ``netlist-smoke`` (823 frames, 1,670 checks),
``four-state-top``, the units alone, every planted-fault step and the pin,
flow and SDRAM pin stage checks.

.. image:: ../pnr-full/placement-run42.png

The placement of seed 2 drawn from this release's routed netlist is the same
picture as run 42's, byte for byte.

Further figures of the run, which the summary does not print:

* ``capture_flood`` counts 1,064 flagged frames, 455 records and 609 drops
  exactly, and ``capture_reset`` 96 flagged frames, 88 records and 8 drops.
  The 31 review scenarios are ``order``, ``swap_refuse``, ``clock_stop``,
  ``discard_counts``, ``core_reset``, ``tx_reset``, ``drift``, ``corners``,
  ``sdram_reset``, ``capture_flood``, ``capture_reset``, ``worst_case`` and
  nineteen early gather scenarios for the cancels (among them
  ``short_cancel``), clock stops, swaps and DR-17 to DR-24. ``tx_reset``
  failed at 81.25 MHz before be5642f (DR-53).
* ``worst_case`` commits 260-byte frames of 24 headers with four profiles on
  the four ports of lane 1 together, with the parser slots full, and checks
  its derived sum against the Latency section's total for the testbench's
  core clock, which the testbench reads from the core PLL and measures at
  power-up.
* ``four-state-top`` samples 16 signal groups 120,000 times after every reset
  is released.
* ``sdram-io-probe`` gives worst routes of 1.697 ns (write data) and 0.965 ns
  (enable) for the pin stage alone against the 3.1 ns setup margin, and
  rejects a bad delay file with 4 errors.
* The full-rate figures beyond the summary are in the Full-rate runs record.

Release run of 6fbbfde
----------------------

The run started at 06:07 UTC on 2026-12-23 in a clean worktree of 6fbbfde with
an empty build folder and an empty ``HOME``, with ``make release BUILD=build
RELEASE_JOBS=8``. Its RTL is that of be5642f: the core PLL at the release
setting of 81.25 MHz, the capture writer's end flags in LUT RAM with a
shifting lane mask (d3cce5e) and the count handshake of DR-53 (be5642f). It
took 1 h 15 min (4,545 s) and ended with 62 bars, 46 passed and 16 missed.
A first start on 48623f8 was stopped after 20 minutes, because no route had
started (6fbbfde writes the router settings copy before the routes' make).

Every step other than the routes passed. With the testbench at 81.25 MHz the
six full-rate phases give worst latencies of 2.043, 3.034, 3.042, 1.442, 1.346
and 1.426 us with 0 lost, ``worst_case`` 3.034 us against its 3.384 us bound,
and the 31 review scenarios pass with the worst latency 3.488 us in
``tx_reset``. Line coverage is 97.6% of 2,788 lines, ``netlist-smoke`` passes
(823 frames, 1,670 checks), and ``four-state-top``, the units alone, every
planted-fault step and the pin, flow and SDRAM pin stage checks pass.

====  ==========  ==========  ==========  ==========  =================  ====================
Seed  Router      core_clk    sdram_clk   tx_clk      Crossing check     Outcome
      iteration   (81.25)     (100)       (125)
====  ==========  ==========  ==========  ==========  =================  ====================
2     169         none        none        none        none               stopped by hand at
                                                                         6,425 overused wires
1     279         81.97       99.63       140.79      1 hop at 1.20 ns   routed in 2,660 s
3     312         82.06       91.90       146.61      pass               routed in 2,636 s
5     469         65.28       102.64      126.73      3 hops at 1.16 to  routed in 3,503 s
                                                      1.19 ns
====  ==========  ==========  ==========  ==========  =================  ====================

Seed 2 fell to 172 overused wires at iteration 90 and then turned upward, to
6,425 at iteration 169, growing by 200 to 400 wires per iteration, as seed 5 of
run 36 had done. It was stopped 3,822 s into the route so that the release
could end, and its bars count as missed, the bitstream among them. On every
routed seed hold is met, the receive clocks reach 141.22 MHz or more and
qspi_sck 134.79 MHz or more, the receive clock and SDRAM DQ route checks pass,
and the capture transfer is 1.98 to 2.63 ns of 5.5 ns. The crossing check
fails on seeds 1 and 5 on synchronizer hops inside one tile, in a transmit
FIFO pointer synchronizer and in two port reset chains, 1.16 to 1.20 ns against
1.0 ns, where run 37 had 0.96 ns at worst. The worst sdram_clk paths of seeds
1 and 3 ran into the clock enable of the controller's ``initialized``, which
2388688 removes. The worst core_clk paths are single long routes: 5.10 ns of
a 6-tile net in lane 0's parser select loop (seed 1), 3.66 ns from lane 1's
node record register (seed 3), and 11.34 ns of a net between two points 6
tiles apart in lane 0's key select (seed 5).

.. image:: placement-6fbbfde.png

Drawn from the routed netlist of seed 1 of this release by
``scripts/placement_png.py``.

Not run in this release: CI, ``make model``, the ``review-*`` probes and
``make merged-registers``.

Release run of 1c42dd5
----------------------

The run started at 22:47 UTC on 2026-12-22 in a clean worktree of 1c42dd5
(the RTL of c93e47b, with the parser wire narrowing) with an empty build
folder and an empty ``HOME``, with ``make release BUILD=build
RELEASE_JOBS=8``. It took 2 h 55 min (10,490 s) and ended with 61 bars, 33
passed and 28 missed.

Every step other than the routes passed, with the figures of 3380b27 for the
six full-rate phases (worst latencies 1.850, 2.746, 2.746, 1.322, 1.195 and
1.315 us, 0 lost), ``worst_case`` (2.741 us), the 31 review scenarios (worst
3.688 us), line coverage (97.6% of 2,784 lines), ``netlist-smoke`` (823
frames, 1,669 checks), ``four-state-top``, every planted-fault step (12 of 12
rows of the table), the units alone and the pin, flow and SDRAM pin stage
checks. The parser lane alone gives 122.3 MHz on the committed seed and meets
on two of three others.

The 28 misses are the route bars. The four routes (seeds 2, 1, 3 and 5) used
the flow's fixed congestion cost and were killed 2 h 46 min after they
started, about 14 minutes before the flow's three-hour limit, by a command
meant for the routes of run 35 that matched their command lines as well. At
that point they were at iteration 495, 425, 480 and 462 with 2,596, 2,969,
2,282 and 3,184 overused wires (fewest 2,004, 2,481, 2,159 and 2,397), far
from finishing, as every route of that netlist before them. The route bars of
this release therefore count as missed. The routes of the later RTL and flow
are in runs 35b to 37 of the full-size record.

Not run in this release: CI, ``make model``, the ``review-*`` probes and
``make merged-registers``.

Release run of 3380b27
----------------------

The run started at 12:37 UTC on 2026-12-22 on a fresh machine, in a clean
worktree of 3380b27 (RTL of 66821f4) with an empty build folder and an empty
``HOME``, with ``make release BUILD=build RELEASE_JOBS=8``. It took 3 h 06 min
(11,195 s) and ended with 61 bars, 33 passed and 28 missed.

Every step other than the routes passed: the six full-rate phases, the 31
review scenarios, line coverage (97.5% of 2,780 lines), the netlist tests,
the four-state run, the units alone, every planted-fault step, the pin, flow
and SDRAM pin stage checks and the two route probes. The 28 misses are the
route bars. None of the four routes (seeds 2, 1, 3 and 5) finished within the
flow's three-hour limit, so none of them has a timing report, so every clock,
hold, crossing, receive clock and SDRAM DQ bar of the four seeds and the
bitstream bar miss for want of a report.

====  ==============  ==============================  ========================
Seed  Last iteration  Overused wires at that point    Fewest (iteration)
====  ==============  ==============================  ========================
2     765             1,742                           1,541 (665)
1     896             1,289                           1,200 (872)
3     1,112           824                             824 (1,112)
5     918             1,581                           935 (606)
====  ==============  ==============================  ========================

The route processes were taken out of their three-hour ``timeout`` 47 s before
it ran out (10,753 s into each route), so that they could go on routing after
the release had recorded them as unfinished. What they reached after the limit
is recorded under run 29 in the record of the full-size runs and counts for no
bar of this release. None of them finished in 4 h 38 min.

The parser lane alone misses 120 MHz on seed 3 (115.86 MHz), while the
committed seed 2 (127.75 MHz) and seeds 1 and 4 (130.02 and 128.24 MHz) meet
it. The bar asks for the committed seed and one other, so it passes.

Not run in this release: CI (run separately on 84ffed1, 6 of 6 steps passed),
``make model``, the ``review-*`` probes and ``make merged-registers``.
