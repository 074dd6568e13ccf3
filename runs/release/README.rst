Release runs
============

``make release`` runs every release step of the requirements from an empty
build folder and ends with ``scripts/release_summary.py``, one line per bar.
``summary-3380b27.txt`` and ``summary-1c42dd5.txt`` are those summaries,
copied as written.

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
