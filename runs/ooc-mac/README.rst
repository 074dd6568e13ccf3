Port MAC timed out of context
=============================

``make ooc-mac`` synthesizes ``port_mac`` alone with ``IO_CELLS = 0`` and
places and routes it on the LFE5U-85F, CABGA756, at the speed grade of the
flow's ``SPEED`` setting, with the static placer and seed 1. The clocks are
constrained by ``clocks.py`` a third above their rates: ``rxc`` and ``tx_clk``
at 167 MHz and ``core_clk`` at 106.7 MHz on grade 7 or 120 MHz on grade 8,
which make passes in ``OOC_CORE_MHZ``. Runs 1 to 9 are on grade 8.
The target fails when nextpnr misses a clock, and ``check_report.py`` also
fails it when a clock is missing from the report or an unexpected one appears.

Out of context nextpnr cannot place IDDRX1F, ODDRX1F or DELAYG without pads, so
``IO_CELLS = 0`` puts fabric flip-flops in their place (a rising and a falling
capture flop per input, a pair of output flops per output). The paths from the
fabric into the I/O cells are therefore timed here as paths into those flops,
and the pad side of the I/O cells is covered by the RGMII budgets of the
Specification chapter.

Runs
----

=====  ================  ===========  ============  ==========  ==========  =====
Run    Change            rxc (MHz)    tx_clk (MHz)  core (MHz)  LUT4 total  DFF
=====  ================  ===========  ============  ==========  ==========  =====
1      first build       130.9        127.8         113.7       2,171       1,144
2      pipelining        177.6        147.4         115.7       2,214       1,243
3      staging           196.3        177.2         118.8       n/a         n/a
4      held events       206.0        189.9         174.0       2,216       1,340
5      words in place    202.7        187.0         190.3       2,228       1,284
6      counters in RAM   211.8        195.7         126.2       1,639       946
7      staged turn       188.3        191.2         144.2       1,606       962
8      cut copy dropped  200.4        196.3         147.7       1,609       966
9      line register     206.3        195.7         145.1       1,609       966
=====  ================  ===========  ============  ==========  ==========  =====

Figures are those of the final timing pass. The LUT4 total includes the carry
LUTs, the LUT RAM and its write LUTs (348, 192 and 96 in run 7). Run 3 was
overwritten before its utilisation was noted. Every run uses 4 DP16KD.

Run 1 failed on all three clocks::

    ERROR: Max frequency for clock      'rxc': 130.89 MHz (FAIL at 167.00 MHz)
    ERROR: Max frequency for clock 'core_clk': 113.65 MHz (FAIL at 120.00 MHz)
    ERROR: Max frequency for clock   'tx_clk': 127.75 MHz (FAIL at 167.00 MHz)

In rx_clk the room check went from the release pointer synchronizer through
the Gray decode, the LUT RAM read of the oldest frame start and a subtraction
into ``word_write``. In core_clk a discard toggle fed the counter increment,
the increment of the counter being cleared was subtracted from the clear
amount, and the result went through a second carry chain. In tx_clk the Gray
decode of the write pointer, the words-present subtraction and the start and
gap comparisons formed one path. For run 2 the release index and the oldest
frame start were registered (the room can only be understated a cycle longer),
both pointers of the transmit FIFO were decoded into registers, and the
counter events were registered.

Run 2 still missed tx_clk, now on the block RAM clock-to-out (4.26 ns) into the
frame state, and core_clk on the clock monitor's activity count. For run 3 the
transmit word is staged once behind the block RAM and read a step earlier, and
the monitor counts a registered activity pulse.

Run 3 missed core_clk by 1.2 MHz on the counters::

    ERROR: Max frequency for clock 'core_clk': 118.81 MHz (FAIL at 120.00 MHz)

For run 4 a subtraction takes the counter's adder for its cycle and the
counter's held event waits one cycle more, which leaves one carry chain per
counter. Run 4 met every clock but used 2,216 LUT4, of which the twelve
counters took about 1,150: twelve 32-bit adders, the clear multiplexer in front
of each and the 13-way read multiplexer. Run 5 assembles receive words in
place, which saves 56 flip-flops and no LUTs.

For run 6 the counters moved into LUT RAM behind one adder that visits them in
turn, with a small event sum per counter, which saved 590 LUT4. Its core_clk
path ran from the turn register through the 12-way event sum multiplexer and
the adder (7.92 ns). For run 7 the sum of the next turn is staged a cycle
ahead. Run 7 passes::

    rxc: 188.3 MHz, target 167.0 MHz
    tx_clk: 191.2 MHz, target 167.0 MHz
    core_clk: 144.2 MHz, target 120.0 MHz
    DP16KD: 4 of 208
    TRELLIS_COMB: 1764 of 83640
    TRELLIS_FF: 962 of 83640
    TRELLIS_RAMW: 48 of 10455

Budget and open points
----------------------

Run 8 adds the flip-flops that drop the rest of a copy cut by a transmit
reset, and passes at 200.4, 196.3 and 147.7 MHz. Run 9 gives the transmit line
register an initial value of zero and passes at 206.3, 195.7 and 145.1 MHz. The
unit uses 1,609 LUT4 against an estimate of about 2,000 per port, and 4 EBR as
estimated.

The target runs seed 1. The netlist of run 7 was also placed and routed with
seed 2 by hand, at 195.7 MHz on rxc, 192.0 MHz on tx_clk and 145.1 MHz on
core_clk. Seeds 3 and 4 were not run.

The largest cross-clock delays of run 7 are 1.75 ns from core_clk to rxc (the
receive reset), 0.97 ns from core_clk to tx_clk, 0.97 ns from rxc to core_clk
and 2.93 ns from tx_clk to core_clk (the held transmit length), all below the
smallest crossing bound of the Specification chapter, 8.0 ns. The target does
not check these figures, nor the 1.0 ns limit between the two flip-flops of a
synchronizer. The I/O cells themselves, with their fixed input delay, are only
placed in the full design.

Grade 7
-------

Runs 10 to 12 are on grade 7, the default of the flow from 460e41e, with the
same targets. Seed 1 is ``make ooc-mac``, and the other seeds placed and routed
the same netlist with the target's nextpnr command and ``--seed``.

=====  ====================  ====  =========  ============  ==========  ============  =====
Run    Change                Seed  rxc (MHz)  tx_clk (MHz)  core (MHz)  TRELLIS_COMB  DFF
=====  ====================  ====  =========  ============  ==========  ============  =====
10     460e41e on grade 7    1     191.8      164.2         142.3       1,963         1,172
10                           2     197.1      166.1         159.1
10                           3     196.6      160.5         166.1
11     two-step Gray decode  1     170.8      163.7         157.1       1,986         1,192
11                           2     177.9      165.5         159.9
11                           3     173.0      163.3         148.0
12     output register       1     167.1      186.5         155.5       1,983         1,124
12                           2     162.9      201.7         159.3
12                           3     173.6      164.2         160.0
12                           4     183.4      170.0         156.2
12                           5     170.2      189.8         155.2
=====  ====================  ====  =========  ============  ==========  ============  =====

Every seed of runs 10 and 11 misses tx_clk on the same path, a read output of
the transmit FIFO's block RAM into ``u_mac_tx.staged`` (run 11, seed 2)::

    clk-to-q  5.05  5.05 Source u_tx_buffer.u_data.memory.0.1.DOB13
    routing   1.00  6.04 Net tx_word[67] (75,46) -> (74,47)

Without its output register the block RAM has a clock-to-out of 5.05 ns on
port B in the grade 7 model of nextpnr (4.26 ns on grade 8). The route to the
flip-flop took 0.98 to 1.18 ns on the worst path of these six runs, also
between neighbouring tiles, so the path stays near 6.0 ns, below 167 MHz. With
the output register (``REGMODE_A`` and ``REGMODE_B`` set to ``OUTREG``) the
same model gives a clock-to-out of 0.78 to 0.86 ns from that register, and the
array access before it is not timed.

Run 11 decodes the synchronized Gray pointers of the transmit FIFO over two
steps and compares the frame counts in Gray code (Port MAC chapter), which
shortens the paths behind the synchronizers in the whole design and leaves the
block RAM path as it was. The unit grows by 23 TRELLIS_COMB and 20 flip-flops.
Its rxc figure fell by about 20 MHz with no change on the receive side,
because the worst rxc path moved to the end-of-frame decision of ``mac_rx``
(``rx_error`` into ``frame_abort``), whose deepest input went from five to six
LUTs in the new mapping. ``make SPEED=8 ooc-mac`` of run 11 passes at 195.0,
189.6 and 174.2 MHz.

For run 12 (c6888d9) the transmit FIFO's two DP16KD cells have their output
register, instantiated as in ``ram_sdp_dual_clock``, and ``mac_tx`` loads its
current word from that register in place of ``staged``. The read still takes
two tx_clk cycles, so the pins see the same timing. The unit loses the 68
flip-flops of ``staged`` and 3 TRELLIS_COMB. No worst tx_clk path of the five
seeds starts at the block RAM. The worst runs from the frame state through the
start comparison (``words_present >= START_THRESHOLD``) and four LUTs to the
enable of the line register (seed 3)::

    clk-to-q  0.46  0.46 Source u_mac_tx.word_read_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q_2.Q
    setup     0.00  6.09 Source u_mac_tx.byte_valid_TRELLIS_FF_DI.CE
    2.14 ns logic, 3.95 ns routing

``make ooc-mac`` (seed 1) passes. Seed 2 misses rxc at 162.9 MHz on the
end-of-frame decision of ``mac_rx`` (``rx_error`` into ``frame_abort``,
6.14 ns of which 4.43 ns routing), which the change does not touch, and seed 3
misses tx_clk at 164.2 MHz on the path above. Seeds 4 and 5 pass every clock.
An uncommitted first build of the same change, in which the inferred RAM sat
inside the generate branch and so took other cell names, gave 210.0, 211.7 and
205.8 MHz on tx_clk and 182.9, 167.7 and 169.5 MHz on rxc on seeds 1 to 3.
With the block RAM out of the way, the tx_clk and rxc figures thus move by up
to 42 MHz with the placement alone. ``make SPEED=8 ooc-mac`` of run 12 passes at 202.7, 216.6
and 181.7 MHz.

====================  ==============  ==============
Figure, seeds 1 to 3  Run 11          Run 12
====================  ==============  ==============
tx_clk (MHz)          163.3 to 165.5  164.2 to 201.7
rxc (MHz)             170.8 to 177.9  162.9 to 173.6
core_clk (MHz)        148.0 to 159.9  155.5 to 160.0
TRELLIS_COMB          1,986           1,983
DFF                   1,192           1,124
====================  ==============  ==============

In the whole design (``make synth unit-sizes`` of c6888d9) the row of the RGMII
MAC, verdict queue and forwarder counts 12,747 LUTs, 9,921 flip-flops, 440 LUT
RAM and 32 EBR against limits of 13,909, 11,335, 484 and 35, with 952
flip-flops in ``mac_tx`` for the eight ports. The routes of the whole design
were not run.

Run 13 is ``make ooc-mac`` on 56610c5, whose port MAC RTL is that of c6888d9,
with seeds 2 to 5 placed and routed by hand from the target's netlist with its
nextpnr command and ``--seed``. The release judges only the target's seed 1
(``scripts/release_summary.py`` reads the ``ooc-mac`` log, which holds that one
report).

=====  ====  =========  ============  ==========  ==============================================
Run    Seed  rxc (MHz)  tx_clk (MHz)  core (MHz)  Worst path of the lower of rxc and tx_clk
=====  ====  =========  ============  ==========  ==============================================
13     1     167.1      186.5         155.5       ``rx_error`` into ``frame_abort``, 5.98 ns
13     2     162.9      201.7         159.3       ``rx_error`` into ``frame_abort``, 6.14 ns
13     2     184.2      181.4         159.3       start compare into ``byte_valid`` enable, 5.51 ns
13     3     173.6      164.2         160.0       start compare into ``byte_valid`` enable, 6.09 ns
13     4     183.4      170.0         156.2       start compare into ``byte_valid`` enable, 5.88 ns
13     5     170.2      189.8         155.2       ``length`` into the ``state`` enable, 5.87 ns
=====  ====  =========  ============  ==========  ==============================================

Seed 1 gave the same figures in five runs (the target on 56610c5 and on
c1bcd4e, and three by hand), and
seeds 3 to 5 those of run 12. Seed 2 did not repeat. Three runs gave the
figures of run 12 and one gave 184.2 and 181.4 MHz, from the same netlist and
command. The static placer's log already differs at its first step::

    Info: initial density penalty: 0.000877    (the run at 184.2 MHz)
    Info: initial density penalty: 0.000715    (the three runs at 162.9 MHz)

So a seed of this unit can move by about 20 MHz between runs, and a single run
of one seed says little. The worst core_clk path runs from the counters' LUT
RAM read into ``lane_idle`` on seed 1 (6.43 ns) and from the transmit FIFO's
read crossing into ``tx_free_words`` on seeds 2, 3 and 5.

``make ooc-mac`` passes, so the RTL was not changed. Its rxc margin is thin:
5.98 ns against 5.99 ns, 0.14 MHz above the target, on the end-of-frame
decision of ``mac_rx`` (4.28 ns of routing)::

    rxc: 167.1 MHz, target 167.0 MHz
    tx_clk: 186.5 MHz, target 167.0 MHz
    core_clk: 155.5 MHz, target 106.7 MHz
