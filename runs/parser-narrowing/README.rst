Parser wire narrowing
=====================

The four extraction descriptors of a node left the node record that every
transition unit reads and moved into a descriptor table beside the extractor,
planned in 00cce94 and built in c93e47b. The Parser wire narrowing chapter
describes the result. This record keeps the layout before the change, the
figures that led to it and what the routes showed afterwards.

Cause
-----

Each transition unit read a 323-bit node record that carried the four
extraction descriptors beside the eight transitions, kept a 264-bit directory
per slot and passed the three directories (``slot_directory``, 792 bits) to
the lane's choice of a finished result. The directory load and the result
choice took 10,063 of the 26,157 LUTs of the parser lane and extractor on
5964fb0 (Units over their estimate, Specification chapter of that time). In
run 24 the two parser lanes' nets carried most of the load of the hottest
tiles. In run 26, with the units' RAMs locked, no parser unit held more than
483 of 8,206 overused wire uses, but in the committed floorplan's placement of
3380b27 (runs 29 and 31, seed 2) the two parser lanes' nets again carried
6,695 and 4,707 of the demand of the 200 hottest tiles, against at most 560
for any other unit. A reading of the plan before its RTL found ten faults in
it (DR-43 to DR-52, one serious), all corrected in the RTL as built.

Layout before the change
------------------------

Each ``parser_unit`` held the node table of both banks, 128 records of 323
bits at address ``{bank, node}``, in 9 DP16KD of 512 x 36. Its key and length
windows took 4 more, so a unit had 13 block RAMs, a lane 39 and the two lanes
78 of the 162 of the design.

==================  ============  =====  ===============================================
Field               Bits          Width  Used by
==================  ============  =====  ===============================================
``key_mask``        15:0          16     read stage, masks the key word
``key_word``        22:16         7      address stage, from the LUT RAM copy
``terminal``        23            1      select and check stages
``default_next``    29:24         6      select stage
``len_off``         37:30         8      address stage, from the LUT RAM copy
``len_mask``        45:38         8      select stage
``len_shift``       48:46         3      select stage
``len_scale``       50:49         2      select stage
``len_base``        58:51         8      select stage
``min_len``         66:59         8      check stage
``span``            74:67         8      address stage, from the LUT RAM copy
``trans[i]``        75+23i +:23   184    select stage (key, next), valid bit unused
``desc[j]``         259+16j +:16  64     record stage only
==================  ============  =====  ===============================================

Of the 323 bits read from the block RAM, 292 had a load, and the select loop
with its check stage used 228 of them. The other 64 were the descriptors,
which only rode through the check and record stages to the directory. Each of
the three slots of a unit kept a directory of 24 entries of 11 bits, and a
finished slot passed a registered 3:1 choice of sub in each unit
(``chosen_sub``, 267 bits with the exception) and a 3:1 choice of unit into
the extractor's ``directory`` register. The entries were written at the end
of the record stage D, and the sub choice was registered at the end of D + 2,
so the result was offered in D + 3, as it is after the change. The walk's
path was first proposed as the hand-over, but 25 node ids and offsets take
350 bits against the 264 of the directory, and replaying them needs up to
148.8 M descriptor reads per second per lane.

=========================================================  ========  ========
Wires                                                      Before    After
=========================================================  ========  ========
Node RAM write data, per unit                              323       228
Node RAM read data with a load, per unit                   292       228
Node RAM data, both lanes                                  3,690     2,736
Unit toward the extractor, per unit                        801       27
Unit toward the extractor, both lanes                      4,806     162
Descriptor copies, read and write data, per lane           0         384
Result to the extractor (directory, exception, token)      290       290
=========================================================  ========  ========

=========================================  =======  =======
DP16KD                                     Before   After
=========================================  =======  =======
Node table, per unit                       9        7
Key and length windows, per unit           4        4
Descriptor copies, per lane                0        6
Parser lane and extractor, both lanes      78       78
Device, of 208                             162      162
=========================================  =======  =======

The 13 DP16KD per unit and the 292 node RAM outputs with a load before the
change come from ``yosys -p "read_verilog rtl/lib/ram_sdp.v; read_verilog
-DSYNTHESIS rtl/lane/parser_unit.v; synth_ecp5 -nowidelut -top parser_unit"``
on 12df75d (Yosys 0.69), run outside the checkout. ``synth_ecp5 -nowidelut``
of a single ``ram_sdp`` of 228 x 128 gives 7 DP16KD, of 64 x 128 gives 2, and
of 216 x 128 gives 6.

Checks of the change
--------------------

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
``make unit-parser`` on 091ecb5        pass, with cases for several descriptors on one slot,
                                       slots 24 to 31, a core reset 0 to 2 cycles after a node
                                       write (old or new record, never mixed), a start in the
                                       first cycle after a reset and the shortest offer, each
                                       seen to fail on a planted bench fault
``unit-parser``                        the same latency figures per frame set as before the
                                       change, ``max 80`` cycles at full rate
``sim-review`` on c93e47b              31 of 31
``fullrate`` on c93e47b                the six phases with the figures of 3380b27 (1.850, 2.746,
                                       2.746, 1.322, 1.195 and 1.315 us, 0 lost)
``four-state-top`` on c93e47b          pass
``netlist-smoke`` on c93e47b           823 frames, 1,669 checks
``tb-coverage`` on c93e47b             97.6% of 2,784 lines
``unit-lane-model`` on c93e47b         pass
``merged-registers`` on c93e47b        107 groups, none that must stay apart
``make mutants`` on 18d8d06            planted fault 12 in the new module caught
``make ooc-parser`` on c93e47b         39 DP16KD, 9,358 TRELLIS_COMB and 5,139 flip-flops for
                                       the lane without the extractor
``make synth`` on c93e47b              162 DP16KD for the design
``make unit-sizes`` on c93e47b         parser lane and extractor 26,100 to 25,469 LUTs and
                                       17,798 to 16,024 flip-flops, the design 53,015 LUTs and
                                       36,371 flip-flops
=====================================  ==========================================================

Routes after the change
-----------------------

The routes of c93e47b (run 32) followed those of run 29. The placement's
hottest tiles were loaded mostly by the die crossings of the forwarders
(run 32), and the router's last overuse lay on the extractor and classifier
nets together with the directory decode that the narrowing moved beside them
(run 34's heatmap, 252 of 5,108 overused wire uses for ``unit[*].value`` and
about 300 more for the directory entries and choice), as DR-49 had warned.
Splitting the classifier's key select into slot groups held apart (0736e27)
then halved the overuse at every iteration (run 35), and the heatmap of run
35 put the largest remaining group on that directory decode (254 overused
wire uses at iteration 263), beside the CRC network (252). These runs are in
the Full-size place and route record.

Not checked
-----------

The delays of the crossing hops into ``parser_directory``, the DP16KD's
read-during-write behaviour and whether the overuse falls were not measured
before the RTL was written.
