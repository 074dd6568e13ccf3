Release runs
============

``make release`` runs every release step of the requirements from an empty
build folder and ends with ``scripts/release_summary.py``, one line per bar.
``summary-3380b27.txt`` is that summary, copied as written.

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
