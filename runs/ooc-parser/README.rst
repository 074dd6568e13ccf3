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

Step 18 (commit c768f84, with the early window gather):

========  ==========  ======  =====================================================
Seed      core_clk    Target  Worst path
========  ==========  ======  =====================================================
2         128.42 MHz  met     key window EBR output (4.26 ns), key mux into the
                              second key word register (7.79 ns)
1         121.40 MHz  met     key word, six LUT levels of compare and tree, fetch
                              node (8.24 ns, 6.76 ns of it routing)
3         123.20 MHz  met     fetch node, offset LUT RAM, length adder, length
                              window EBR address (8.12 ns)
4         129.15 MHz  met     the select loop from the second key word register
                              (7.74 ns)
========  ==========  ======  =====================================================

=========================  ======  =================
Resource                   Used    Step 17
=========================  ======  =================
TRELLIS_COMB               9,672   9,467
TRELLIS_FF                 6,022   5,796
TRELLIS_RAMW (DPR16X4)     150     151
DP16KD                     39      39
=========================  ======  =================

::

    build/parser/ooc/report_2.json: core_clk 128.42 MHz against 120.00, met
    build/parser/ooc/report_1.json: core_clk 121.40 MHz against 120.00, met
    build/parser/ooc/report_3.json: core_clk 123.20 MHz against 120.00, met
    build/parser/ooc/report_4.json: core_clk 129.15 MHz against 120.00, met
    committed seed met, 3 of 3 others met

On grade 7 (the same command with ``--speed 7``, seed 2, one run) the netlist
reaches 115.33 MHz against 120, 44% above the 80 MHz grade 7 core clock. The
worst path there is the key window EBR output (5.05 ns on grade 7) into the
key word register, 8.67 ns.

Step 13 (commit 0d44a17, windows in block RAM, two-step result hand-off)
reached 129.97, 128.75, 120.89 and 123.92 MHz on seeds 2, 1, 3 and 4 and packed
to 9,002 TRELLIS_COMB, 4,855 TRELLIS_FF, 150 DPR16X4 and 39 DP16KD, against
14,891, 4,848, 822 and 27 in step 12.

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
  the length byte (six LUT levels from step 18)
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
its next select. In the unit testbench on d72646b and on c768f84 alike, 600
frames of 24 transitions at full rate took 5,668 cycles (2.54 transitions per
cycle with the start and hand-off of each frame), each frame 83 cycles from
``frame_start`` to its result. Before the early window gather it was 5,470
cycles and 80 cycles per frame.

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
16     chosen directory registered per unit          129.5, 123.8  fetch node, offset LUT RAM, key adder,
       (d79425d)                                                   window EBR address
17     early window gather, a window per ring slot   115.7, 105.6  select loop (seed 2), pick ready flag
       (d72646b)                                                   (seed 1)
18     ring slot registered per window RAM, pick     121.4, 128.4  select loop (seed 1), key window EBR
       ready flag from registers, pair level as                    output into the key word (seed 2)
       LUT4 cells, two key word registers (c768f84)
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

    build/parser/ooc/report_2.json: core_clk 123.75 MHz against 120.00, met
    build/parser/ooc/report_1.json: core_clk 129.48 MHz against 120.00, met
    build/parser/ooc/report_3.json: core_clk 115.02 MHz against 120.00, FAILED
    build/parser/ooc/report_4.json: core_clk 115.85 MHz against 120.00, FAILED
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

Step 18 starts from the reports of step 17. The netlists of d79425d and d72646b
both have seven LUT levels from the key word and record registers to the fetch
node (pair compare, half, transition hit, pair, quad, and two for the next
node), so the merge did not deepen the loop. Its routing grew, from 7.2 ns to
7.8 ns on the worst seed. The pick's ready flag took ten cells on seed 1, from
the result registers through ``taken``, the head pointer, the LUT RAM of the
start-order queue and the slot's ``finished`` mux. The fix has three parts:

* The ring slot of the sub that enters the address stage is registered in the
  select stage, a copy per window RAM, so the window address is a register
  and the offset sum.
* The start-order queue is a shift register with the head in entry 0, and each
  entry carries a one-hot mask of its slot. Each slot keeps done and complete
  in one ``finished`` register. The ready flag is an AND-OR of registers and
  is not the worst path on any seed.
* The pair level of the first-match tree is instantiated as one LUT4 per
  output when ``SYNTHESIS`` is defined, which takes the loop to six levels. The
  key word is registered twice, one copy for transitions 0 to 3 and one for 4
  to 7.

The cycle behaviour is unchanged. The parser bench prints the same figures as
on d72646b in every scenario, and it now runs a second time with ``SYNTHESIS``
defined and a LUT4 model. A wrong INIT (F708 for F780) fails that run at the
first frame (``exception limit, expected none``).

================  ======  ======  ======  ======
Seed              2       1       3       4
================  ======  ======  ======  ======
Step 17, d72646b  105.60  115.70  122.53  113.70
Step 18, c768f84  128.42  121.40  123.20  129.15
================  ======  ======  ======  ======

Seed 1 of step 18 shows the loop with six levels::

    Info:      logic  0.18  5.32 Source unit[2].u_unit.pair[0].u_hit.F
    Info:    routing  0.58  5.90 Net unit[2].u_unit.hit_pair[0] (67,21) -> (68,20)
    ...
    Info:      setup  0.00  8.24 Source unit[2].u_unit.fetch_node_TRELLIS_FF_Q_4.DI
    Info: 1.48 ns logic, 6.76 ns routing

Working-tree variants were timed by ``make ooc-parser`` in build folders of
their own (core_clk in MHz):

=========================================================  ======  ======  ======  ======
Variant                                                    Seed 2  Seed 1  Seed 3  Seed 4
=========================================================  ======  ======  ======  ======
ring slot register and pick flag (0c6c3b1)                 118.95  119.85  127.37  123.27
the same logic under other register names                  123.23  130.63  108.72  119.16
the same logic under other register names                  128.24  128.93  118.41  122.46
kept copies of ring slot, key word and next node           117.97  118.50  118.34  120.08
kept copies of ring slot and next node                     115.81  115.39  102.11  103.24
kept copies of ring slot and key word                      117.19  122.25  122.35  125.23
kept copies of ring slot alone                             126.17  122.61  117.87  107.64
ring slot copies, pair LUT4 cells, one key word register   119.40  125.85  120.08  120.93
ring slot and key word copies, pair LUT4 cells (c768f84)   128.42  121.40  123.20  129.15
=========================================================  ======  ======  ======  ======

Some changes did not work. The pair level written straight from the halves in
the RTL, with or without a nested select, still synthesized with a LUT per
transition hit. The likely cause is that the mapper trades depth for area in a
cone that is not critical in its own delay model. A ``(* keep *)`` on a
register does not keep its copies apart, since the copies of the ring slot and
the next node were merged in 0c6c3b1, and only a kept ``always`` process per
copy does. A second next-node register for the offset LUT RAM lowered seven of
eight seeds in the two comparisons, by up to 16 MHz, and the next-node LUT then
drives two flip-flops that are placed apart. The same logic moved by up to 15%
on one seed when only register names changed, so a single seed says little
about one change, and step 18 was chosen for its lowest seed (121.40 MHz). The
full-design placement was not rerun on c768f84, so the 12.98 ns of run 21 is
still the latest full-design figure for this loop.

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
four LUTs, so every level of the compare and the tree is now a kept net, and
from step 18 the pair level is made of instantiated LUT4 cells.

Narrowed lane and the loop in full placements
---------------------------------------------

After the parser wire narrowing (c93e47b) ``make ooc-parser`` gives 122.31,
123.78 and 125.60 MHz on seeds 2, 1 and 3 and misses 120 MHz on seed 4 at
119.93 MHz, which the DR-9 bar allows since it asks for the committed seed and
one other. The worst path of seed 4 runs from the key window's block RAM
output (4.10 ns) into the key word register, 8.34 ns with 3.88 ns of routing.
On 3380b27 the four seeds gave 127.75, 130.02, 115.86 and 128.24 MHz, and in
the release of 726a391 the committed seed gives 122.3 MHz and two of the three
others meet 120 MHz.

In the full placements of runs 23 and 24 of the Full-size place and route
record, the loop (key word, match tree, next node, fetch node) and the fetch
node's length window address were the worst estimated core_clk paths, 11.3 to
12.8 ns. With each unit's block RAMs locked (run 25d) the loop was estimated
at 10.00 to 11.18 ns, but that floorplan did not route.

Grade 7
-------

From 361e3ff the flow runs grade 7 unless told otherwise, and ``make
ooc-parser`` runs the same command with ``--speed 7 --freq 106.7``, a third
above the 80 MHz core clock, on seeds 2, 1, 3 and 4. Steps 19 to 21 are on
grade 7 (core_clk in MHz, TRELLIS_COMB of the packed lane):

=====  =======  ================================  ======  ======  ======  ======  ======
Step   Commit   Change                            Seed 2  Seed 1  Seed 3  Seed 4  COMB
=====  =======  ================================  ======  ======  ======  ======  ======
19     56610c5  table write in two stages         100.94  105.11  101.71  108.14  9,323
                (c87b831)
20     5433cb1  offset table in eight LUT RAMs,   112.16  111.32  103.41  100.87  9,197
                read choice in slice muxes
21     c1bcd4e  key word copies through their     113.40  110.60  108.74  116.74  9,236
                own LUT4 and PFUMX cells
=====  =======  ================================  ======  ======  ======  ======  ======

The lane with the ``parser_lane.v`` of c87b831's parent and the other parser
files of 56610c5, the parser RTL of release 1.0, was placed and routed from the
working tree with the same command and gives 110.19, 109.71, 110.58 and 108.64
MHz, the figures that the README gives for fae0490. Step 19
fails the target on the committed seed::

    build/parser/ooc/report_2.json: core_clk 100.94 MHz against 106.70, FAILED
    build/parser/ooc/report_1.json: core_clk 105.11 MHz against 106.70, FAILED
    build/parser/ooc/report_3.json: core_clk 101.71 MHz against 106.70, FAILED
    build/parser/ooc/report_4.json: core_clk 108.14 MHz against 106.70, met
    committed seed FAILED, 1 of 3 others met, 1 needed

c87b831 changed only the table write registers of ``parser_lane``, which are
not on any worst path. The worst paths are the units' own, as before it, and
they moved with the placement:

=====  ====  =========================================================  ========  =======
Step   Seed  Worst path                                                 Total     Routing
=====  ====  =========================================================  ========  =======
19     2     fetch node, offset LUT RAM, three LUT levels of read       9.91 ns   7.68 ns
             choice, length address adder, length window EBR address
19     1     key window EBR output (4.85 ns), word choice and mask in   9.51 ns   4.24 ns
             two LUT levels, key word copy
19     3     as seed 2, into the key window EBR address                 9.83 ns   7.47 ns
19     4     as seed 1                                                  9.25 ns   3.98 ns
20     2     select loop, key word to fetch node                        8.92 ns   7.00 ns
20     1     key window EBR output, two LUT levels, key word copy       8.98 ns   3.52 ns
20     3     select loop, key word to fetch node                        9.67 ns   7.75 ns
20     4     key window EBR output (5.05 ns), two LUT levels, key word  9.91 ns   4.45 ns
             copy
21     2     key window EBR output, LUT4 and PFUMX, key word register   8.82 ns   3.42 ns
21     1     select loop, key word copy to fetch node                   9.04 ns   7.13 ns
21     3     select loop, key word to fetch node                        9.20 ns   7.28 ns
21     4     key window EBR output, LUT4 and PFUMX, key word copy       8.57 ns   3.36 ns
=====  ====  =========================================================  ========  =======

The offset table was one LUT RAM of 128 records, which synthesis split into
eight of 16 and joined with three LUT levels, so the read crossed four routed
nets before the adder. On seed 2 of step 19 the last of them and the route to
the EBR took 1.33 and 2.35 ns::

    Info:      logic  0.21  5.29 Source unit[2].u_unit.length_address_next_CCU2C_S1_3_A0_LUT4_Z.F
    Info:    routing  1.33  6.62 Net unit[2].u_unit.length_address_next_CCU2C_S1_3_A0 (31,66) -> (28,71)
    ...
    Info:    routing  2.35  9.72 Net unit[2].u_unit.length_address_next[7] (28,71) -> (62,70)
    Info:      setup  0.19  9.91 Source unit[2].u_unit.u_length_window.memory.0.1.ADB9
    Info: 2.23 ns logic, 7.68 ns routing

For step 20 the table is written as eight LUT RAMs of 16 records, one per bank
and value of node bits 5 and 4, and in synthesis the choice among them is a
LUT4 per pair, then a PFUMX and an L6MUX21 per bit, which are wired inside a
slice pair. The key word copies had the same fault in a smaller form. The LUT
mapper built one two-level cone for both copies and routed its output to both
registers, which the placer puts apart, so the cone's levels sat between the
block RAM and two distant registers (2.35 ns between its levels on seed 1 of
step 19, 1.96 ns on seed 1 of step 20). For step 21 each copy has its own two LUT4 cells and PFUMX
per bit. The packer puts each PFUMX with its LUT4 cells, and the placer still
places the register apart from them on some seeds (seed 2 of step 21)::

    Info:   clk-to-q  5.05  5.05 Source unit[2].u_unit.u_key_window.memory.0.0.DOB7
    Info:    routing  1.83  6.88 Net unit[2].u_unit.key_row[25] (64,70) -> (76,71)
    Info:      logic  0.35  7.23 Source unit[2].u_unit.key_bit[1].u_low.OFX
    Info:    routing  1.58  8.82 Net unit[2].u_unit.key_next[1] (76,71) -> (103,71)
    Info:      setup  0.00  8.82 Source unit[2].u_unit.key_word_s_TRELLIS_FF_Q_2.M

Neither change alters the cycle behaviour. ``unit-parser`` prints the same
figures as on 56610c5 in both of its runs, ``unit-lane-model`` the same cycle
counts for every image, and ``sim`` the same frames, latencies and check counts.
``unit-lane`` and ``lint`` pass. With the two inputs of one offset PFUMX
swapped, or with the INIT of one key word LUT4 changed from CA00 to AC00, the
run with ``SYNTHESIS`` defined fails (``exception truncated, expected none``
and ``directory entry 0 53c, expected 000``) while the other passes.

``make ooc-parser`` of step 21 passes with every seed::

    build/parser/ooc/report_2.json: core_clk 113.40 MHz against 106.70, met
    build/parser/ooc/report_1.json: core_clk 110.60 MHz against 106.70, met
    build/parser/ooc/report_3.json: core_clk 108.74 MHz against 106.70, met
    build/parser/ooc/report_4.json: core_clk 116.74 MHz against 106.70, met
    committed seed met, 3 of 3 others met

The netlist of step 21 was placed and routed a second time on all four seeds,
three at a time, with the same figures. The key word change alone, on 56610c5
in the working tree, gave 108.26, 109.81, 110.71 and 113.47 MHz, and the offset
table change alone is step 20. The lowest seed of step 21 has a margin of 1.9%,
on the select loop, whose logic neither change touches.

Yosys ``stat`` of ``parser_lane`` alone:

==========  =======  =======  =======
Cell        Step 19  Step 20  Step 21
==========  =======  =======  =======
LUT4        7,489    7,363    7,402
PFUMX       0        138      234
L6MUX21     0        69       69
CCU2C       316      316      316
TRELLIS_FF  5,470    5,470    5,470
DPR16X4     150      150      150
DP16KD      39       39       39
==========  =======  =======  =======

PFUMX and L6MUX21 take no LUT, and ``unit_sizes.py`` counts them as such. In
the whole design (``make synth unit-sizes``) the row of the parser lane and
extractor goes from 25,490 LUTs on 56610c5 to 25,306 on c1bcd4e against its
limit of 28,103, of which ``parser_unit.v`` goes from 4,588 to 4,410 for the
six units. Its flip-flops (16,686), LUT RAM (300) and EBR (78) are unchanged,
and the netlist holds 468 PFUMX and 138 L6MUX21. Other rows moved by up to 19
LUTs with the global mapping, and every unit is within its limit. ``make pack``
passes on c1bcd4e.

Not run on c1bcd4e: the full-design routes, so no in-context figure exists
for these units, and ``netlist-smoke``. The top-level testbench and
``unit-lane-model`` simulate the behavioural branch, so the instantiated cells
are simulated only by the second run of ``unit-parser``.

Open points
-----------

* Up to step 12 the lane used 14,891 LUTs, not the 9,000 of the plan. Each
  unit was 2,262 LUT4, 99 CCU2C and 272 DPR16X4, of which 192 were the two
  window copies and 80 the offset LUT RAM; each DPR16X4 takes six LUT sites.
  From step 13 a unit synthesizes alone to 1,581 LUT4, 99 CCU2C, 48 DPR16X4
  and 13 DP16KD, and the lane packs to 9,002 TRELLIS_COMB.
* Nine slots instead of six means ``slot_free`` is nine bits wide.
* In step 13 the committed seed had an 8% margin and seed 3 under 1%. In step
  18 the committed seed has a 7% margin and seed 1, the lowest, 1.2%. Most of
  each stage is still routing, so placement decides the figure more than the
  logic depth. A region per unit in the lane's placement is the next step if
  the full route needs more.
* Out of context, nextpnr times register-to-register paths in core_clk only.
  Ports are not timed and hold is not reported.
