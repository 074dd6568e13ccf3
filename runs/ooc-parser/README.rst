Parser lane out of context
==========================

``make ooc-parser`` synthesizes ``parser_lane`` alone with ``synth_ecp5
-nowidelut`` and places and routes it with ``nextpnr-ecp5 --85k --package
CABGA756 --speed 8 --out-of-context --placer static --freq 120`` on seeds 2, 1,
3 and 4, two at a time. The target is 120 MHz, a third above the 90 MHz core
clock. ``flow/ooc/check_fmax.py`` reads each ``--report`` file. It fails when a
figure is missing, when the committed seed (2, listed first) is below the
target, or when none of the other three meets it.

Result
------

The lane closes with a three-cycle select loop and nine slots
(``PARSE_SLOTS`` = 9).

Step 13 (commit 0d44a17, windows in block RAM, two-step result hand-off):

========  ==========  ======  =====================================================
Seed      core_clk    Target  Worst path
========  ==========  ======  =====================================================
2         129.97 MHz  met     fetch address, offset LUT RAM, key adder, window EBR
                              address (7.69 ns, 5.76 ns of it routing)
1         128.75 MHz  met     the same path from the fetch node register
3         120.89 MHz  met     key word, compare tree, fetch node (6.62 ns routing)
4         123.92 MHz  met     window EBR output (4.26 ns), key mux and mask into
                              the key word register
========  ==========  ======  =====================================================

=========================  ======  =================
Resource                   Used    Step 12
=========================  ======  =================
TRELLIS_COMB               9,002   14,891
TRELLIS_FF                 4,855   4,848
TRELLIS_RAMW (DPR16X4)     150     822
DP16KD                     39      27
=========================  ======  =================

::

    seed 2: Info: Max frequency for clock 'core_clk': 129.97 MHz (PASS at 120.00 MHz)
    seed 1: Info: Max frequency for clock 'core_clk': 128.75 MHz (PASS at 120.00 MHz)

Step 12, before the windows moved into block RAM, reached 127.52 MHz on seed
2, 108.62 MHz on seed 1, 123.17 MHz on seed 3 and 124.10 MHz on seed 4. Its
worst path on seed 2 was the select stage, 7.84 ns: the key word register, the
2-bit key compare, the 8-bit half, the pair (two LUTs), the quad and the
next-node mux (two LUTs) into the fetch node register.

Loop structure
--------------

The lane was first built as planned, with a two-cycle loop and six slots: the
node record registered out of the EBR, then key read, compare, next-node
select and the EBR address in one cycle. It reached 71 MHz. Its worst path ran
from the registered key address through the window LUT RAM, 14 LUT levels of
window mux, mask, compare and priority chain, and 2.10 ns of routing into the
EBR address pins (14.05 ns, 11.15 ns of it routing). Forming the next key
address before the record arrives needs key_word from a LUT RAM copy, an adder
and the window read ahead of the EBR cycle, about nine LUT levels again, so
that loop was not taken further.

In the three-cycle loop each unit holds three slots, and a slot passes through
three stages in turn:

* select: compare the pre-masked key word with the eight transitions, pick the
  first match by a balanced tree, choose between moving and staying, and shift
  the length byte
* address: drive the EBR address from the fetch node register, read
  key_word, len_off and span from a LUT RAM copy of the table, add the next
  offset, the key and length addresses and ``o + span``, and drive the
  window EBR addresses (from step 13)
* read: take the record out of the EBR into registers, take the key word
  (masked by the record's key_mask) and the length word from the window EBR
  rows, and test byte presence

Each unit resolves one transition per cycle while its three slots walk, so the
lane resolves three. Checks run in a stage beside the address stage and the
directory is written in the stage after, so a slot that ends is stopped before
its next select. In the unit testbench, 600 frames of 24 transitions at full
rate took 5,470 cycles (2.63 transitions per cycle with the start and hand-off
of each frame), each frame 80 cycles from ``frame_start`` to its result.

Runs
----

=====  ============================================  ============  ============================================
Step   Change                                        Seeds 1, 2    Worst path
=====  ============================================  ============  ============================================
1      two-cycle loop, six slots                     71.2, 70.7    key address, window, 14 LUTs, EBR address
2      three-cycle loop, nine slots                  96.9, n/a     span adder and presence compare into step
3      presence test moved to the read stage         77.8, 79.4    round-robin hand-off with modular adders
4      hand-off by mask                              100.6, 101.1  checks into directory enables, length adders
5      record stage, ``o + len_base`` in parallel    102.3, 103.7  key word, nine LUTs, fetch address
6      balanced first-match tree                     113.2, 106.4  key word, eight LUTs, fetch address
7      key mask in LUT RAM, move or stay in address  114.6, 115.1  key word, seven LUTs, target node
8      unmatchable transitions rewritten on write,   120.9, 121.6  fetch mux, offset LUT RAM, key adder
       next offset added in the address stage
9      key, length and span adders in the read       101.6, 107.2  adder, 2.68 ns route to the window address
       stage
10     offsets read for both candidate nodes         115.4, 117.3  offset LUT RAM, 2.66 ns route to key adder
11     ``ram_sdp`` without its collision bypass      122.1, 116.3  fetch mux, offset LUT RAM, key adder
       (library wrapper), step 8 design
12     compare tree kept net by net, move or stay    108.6, 127.5  key word, compare tree, fetch node
       back in select
13     windows in two block RAM copies per unit,     128.8, 130.0  fetch address, offset LUT RAM, key adder,
       key mask from the record, two-step hand-off                 window EBR address
14     window RAMs with a 32-bit write port, read    127.8, 113.4  static placer did not legalise; heap placer
       16 or 8 bits wide (c11f8b8)                                 figures, select loop
15     step 13 windows, results oldest first, kept   112.9, 110.1  select loop, 7.2 to 7.7 ns of routing
       sub-select copies (51ee965)
=====  ============================================  ============  ============================================

Step 14 gave the window RAMs a wide write port, so that each read only the
16-bit key word or the length byte. The static placer then did not legalise
the lane's RAMs: RAM overlap held at 15.4% after 36,000 iterations on seeds 1
and 2. With the heap placer the lane reached 127.84, 113.38, 119.46 and 118.85
MHz on seeds 1 to 4, one of four at the target, and the step was reverted.

Step 15 is the lane of the current design: the step 13 windows, the result
queue that hands results out oldest first, and the three kept sub-select
registers of the hand-off. ``make ooc-parser`` fails on it::

    build/parser/ooc/report_2.json: core_clk 110.11 MHz against 120.00, FAILED
    build/parser/ooc/report_1.json: core_clk 112.91 MHz against 120.00, FAILED
    build/parser/ooc/report_3.json: core_clk 107.35 MHz against 120.00, FAILED
    build/parser/ooc/report_4.json: core_clk 120.35 MHz against 120.00, met
    committed seed FAILED, 1 of 3 others met, 1 needed

On every seed the worst path is the select loop of one unit, from the record
or key word register through the compare tree to the fetch node, with 1.65 ns
of logic and 6.65 to 7.66 ns of routing. The units' logic is that of step 13,
whose loop closed at 7.7 ns on seed 2, so the placement of the loop decides
the figure. DR-9 is open again.

Step 16 (commit d79425d) registers each unit's chosen directory before the
lane's unit select, which takes the sub mux out of the hand-off path of the
full route. ``make ooc-parser`` passes on it::

    build/lead/parser/ooc/report_2.json: core_clk 123.75 MHz against 120.00, met
    build/lead/parser/ooc/report_1.json: core_clk 129.48 MHz against 120.00, met
    build/lead/parser/ooc/report_3.json: core_clk 115.02 MHz against 120.00, FAILED
    build/lead/parser/ooc/report_4.json: core_clk 115.85 MHz against 120.00, FAILED
    committed seed met, 1 of 3 others met

The worst paths are the unit loops again: on seeds 2 and 1 from the fetch node
register through the offset LUT RAM and the key adder to a window EBR address
(8.08 and 7.72 ns, 6.09 and 5.69 ns of it routing), on seeds 3 and 4 from the
key word register through the compare tree to the fetch node (8.69 and 8.63
ns, 7.22 and 7.16 ns of routing). The committed seed has a 3% margin.

The same netlist on grade 7 (``--speed 7``, seed 2, one run) reaches 112.92
MHz against 120, with the fetch node to key window address path at 8.86 ns,
6.53 ns of it routing. That is 41% above an 80 MHz core clock, the grade 7
clock that the early gather's latency sum allows, and 25% above 90 MHz.

Step 17 is the lane of d72646b, after the early window gather was merged: the
units keep a window per ring slot in 512 rows of their window RAMs, with a
ring-slot choice on the read address, and a result waits for its window's last
beat. ``make ooc-parser`` fails on it again::

    build/parser/ooc/report_2.json: core_clk 105.60 MHz against 120.00, FAILED
    build/parser/ooc/report_1.json: core_clk 115.70 MHz against 120.00, FAILED
    build/parser/ooc/report_3.json: core_clk 122.53 MHz against 120.00, met
    build/parser/ooc/report_4.json: core_clk 113.70 MHz against 120.00, FAILED
    committed seed FAILED, 1 of 3 others met, 1 needed

Seeds 2 and 3 fail on the unit loop from the key word to the fetch node (9.47
ns with 7.81 ns of routing on seed 2), seed 4 on the fetch node to the length
window's address and seed 1 on the result pick's ready flag (8.64 ns). DR-9 is
open again.

Steps 9 and 10 were dropped. Both moved the distance between the offset LUT
RAM and the window RAM from one stage to another rather than removing it.
Step 11 is the step 8 design after the library RAM wrapper lost its
read-during-write bypass. It gave 121.76 and 115.61 MHz on seeds 3 and 4, two
of four seeds met, against three of four for step 12.

In step 2 Yosys merged the fetch address register into the offset table and
placed it in three more EBRs. The table is marked ``ram_style = "distributed"``
from step 3 on. Seed 2 of step 2 was stopped after the netlist changed.

The rewrite in step 8 replaces every transition that is not valid, or whose
key has a bit outside the mask, by the first one that can match, or by key 0
to ``default_next`` when none can. The first match is then unchanged and the
units compare keys without valid bits. Table writes reach the units one cycle
after ``node_write``.

In step 12 the LUT mapper had folded each 8-bit half compare into a chain of
four LUTs, so every level of the compare and the tree is now a kept net.

Open points
-----------

* Up to step 12 the lane used 14,891 LUTs, not the 9,000 of the plan. Each
  unit was 2,262 LUT4, 99 CCU2C and 272 DPR16X4, of which 192 were the two
  window copies and 80 the offset LUT RAM; each DPR16X4 takes six LUT sites.
  From step 13 a unit synthesizes alone to 1,581 LUT4, 99 CCU2C, 48 DPR16X4
  and 13 DP16KD, and the lane packs to 9,002 TRELLIS_COMB.
* Nine slots instead of six means ``slot_free`` is nine bits wide.
* In step 13 the committed seed had an 8% margin and seed 3 under 1%. In step
  15 the committed seed misses by 8% and only seed 4 meets the target. Most
  of each stage is routing, so placement decides the figure more than the
  logic depth. A region per unit in the lane's placement, or a select loop
  with fewer levels, is the next step.
* Out of context, nextpnr times register-to-register paths in core_clk only.
  Ports are not timed and hold is not reported.
