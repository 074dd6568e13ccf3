Parser wire narrowing
=====================

The four extraction descriptors of a node left the node record that every
transition unit reads, and moved into a descriptor table beside the extractor
in 00cce94 (RTL as built in c93e47b). The field directory of each parser slot
is built beside the extractor from a narrow stream of node ids and offsets, and
it no longer crosses the lane from the units. The table image, the compiler,
the bit-exact model and the host interface are unchanged. The aim is fewer
wires from the units toward the extractor, 4,806 in both lanes before and 162
after, and fewer node RAM data wires at the units. The placement congestion
estimates of runs 29 and 31 put the hottest tiles on block RAM row 22, loaded
mostly by the parser lanes' nets, while the last router heatmap (run 26, seed
5, on a floorplan since dropped) put the overuse on the classifier and
extractor nets (Full-size place and route). A full-size placement of the new
netlist was therefore the first measure of the change, before any route. Its
routes (runs 32 and 34 of the Full-size place and route record) did no better
than those of 3380b27. The placement estimate's hottest tiles turned out to be
loaded mostly by the forwarders' die crossings, and a router heatmap puts the
last overuse on the extractor and classifier nets, among them this module's
descriptor decode.

The sections below give the layout before and after the change. The
Microarchitecture chapter (Parser lane) describes the lane as it now is.

Layout before the change
------------------------

Node record
~~~~~~~~~~~

Each transition unit (``parser_unit``) holds the node table of both banks, 128
records of 323 bits at address ``{bank, node}``, in 9 DP16KD of 512 x 36. Its
key and length windows take 4 more, so a unit has 13 block RAMs, a lane 39 and
the two lanes 78 of the 162 that the design uses (Specification, Memory and
logic).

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

The transition valid bits are not read because ``parser_lane`` rewrites every
transition that cannot match before the record is stored. Of the 323 bits read
from the block RAM, 292 have a load, and the select loop with its check stage
uses 228 of them. The other 64 are the descriptors, which only ride through the
check and record stages to the directory.

Directory
~~~~~~~~~

Each of the three slots of a unit keeps a directory of 24 entries, one per
field-vector slot, 264 bits in all (``slot_directory``, 792 bits per unit).

============  =====  ================================================
Entry bits    Width  Contents
============  =====  ================================================
``11s+10``    1      valid, cleared when the slot starts a frame
``11s+9:2``   8      address, ``(o + offset) mod 256``
``11s+1:0``   2      ``width - 1``
============  =====  ================================================

At the record stage a recorded node writes entry ``s`` for each of its valid
descriptors with ``slot = s``, the highest ``j`` winning. A descriptor slot of
24 to 31 writes no entry. A finished slot passes a registered 3:1 choice of sub
in each unit (``chosen_sub``, 267 bits with the exception) and a 3:1 choice of
unit into the extractor's ``directory`` register. The extractor reads every
entry when it loads a result: the valid bit (cleared for an exception frame),
the end address ``address + width - 1`` and the width for its byte enables,
and the beat and lane of the address for its first-beat flag. All 264 bits are
therefore needed, and the entry itself cannot be narrowed.

Layout after the change
-----------------------

Narrowed node record
~~~~~~~~~~~~~~~~~~~~

The unit stores only what the loop and the check stage read. ``key_word``,
``len_off`` and ``span`` stay in the LUT RAM copy, and the transition valid
bits are dropped after the rewrite.

==================  ===========  =====
Field               Bits         Width
==================  ===========  =====
``key_mask``        15:0         16
``terminal``        16           1
``default_next``    22:17        6
``len_mask``        30:23        8
``len_shift``       33:31        3
``len_scale``       35:34        2
``len_base``        43:36        8
``min_len``         51:44        8
``trans[i]``        52+22i +:22  176, ``{next[5:0], key[15:0]}``
==================  ===========  =====

The record is 228 bits and takes ``ceil(228 / 36) = 7`` DP16KD, so a unit has
11 block RAMs. The unit's table write bus carries the 228 bits and the 23 bits
of its LUT RAM copy, 251 in all. The ``key_mask`` bits are read from the block
RAM output into the key word registers and are not kept in the select stage's
record register.

Descriptor table
~~~~~~~~~~~~~~~~

A module of its own, ``parser_directory``, is instantiated in ``parser_lane``
and is placed by the extractor, which reads its output. It holds one copy of
the descriptor table for each unit, because each unit can record one node in
every cycle.

=================  =============================================================
Property           Value
=================  =============================================================
Depth              128, address ``{bank, node}`` as in the node table
Width              64, ``desc[j]`` at ``[16j +: 16]`` as ``{valid, width_m1[1:0],
                   slot[4:0], offset[7:0]}``
Block RAM          2 DP16KD of 512 x 36 per copy, 128 rows used
Copies             3 per lane, one read port per unit, 6 DP16KD per lane
Written by         ``table_write``, ``table_address`` and ``table_descriptors``
                   of ``parser_lane``, the registers that also write the units'
                   node tables, into the shadow bank
Read at            ``{bank_c, node_c}`` of the unit's check stage, every cycle
=================  =============================================================

A node's select fields and its descriptors are written by the same registers
into the same bank, so both tables always hold one version of the graph, and
the commit swaps them together. Only ``table_write`` has a reset, and it feeds
both tables, so a core reset in any cycle around a node write lets the write
into both tables or into neither. A write taken from the loader's own
``node_write``, one register earlier, would let a reset in the next cycle land
the descriptors without the select fields. A read of an idle sub may use a stale bank and
hit the shadow bank during a write, but its row is discarded because no record
follows. A live frame does not read the bank being written, because the loader
accepts writes to a bank only after its last frame has left both lanes.

Record stream and directory build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each unit sends 18 wires to ``parser_directory``: the 7 bits of ``{bank_c,
node_c}`` (``check_node``) as the read address of its descriptor copy, and the
11 bits of ``record_d``, ``sub_d`` and ``offset_d`` (``record_valid``,
``record_sub``, ``record_offset``), which are copied into registers there.
``node_c`` and ``bank_c`` are check-stage registers, and with ``record``
narrowed they replace the 128 bits of ``descriptors_c`` and ``descriptors_d``.
Synthesis merges ``bank_c`` with ``fetch_bank``, which holds the same value.

Every net into ``parser_directory`` and its source:

======================================  ====  ==============================================
Net                                     Bits  Source register
======================================  ====  ==============================================
``check_node``, per unit                7     ``bank_c`` (as ``fetch_bank``) and ``node_c``
``record_valid``, per unit              1     ``record_d``
``record_sub``, per unit                2     ``sub_d``
``record_offset``, per unit             8     ``offset_d``
``slot_exception``, per slot            3     the slot's ``exception``
``table_write``, ``table_address``,     72    the lane's table registers
``table_descriptors``
``frame_start``, ``frame_slot``         5     the gatherer
``load_result``                         1     ``result_held`` and the extractor's
                                              ``result_ready`` through ``taken``
``pick_mask``                           9     the start queue's head entries, chosen by
                                              ``taken``
======================================  ====  ==============================================

The nine directories (2,376 flip-flops per lane), the descriptor decode of the
former record stage and a registered 9:1 choice of directory and exception all
sit in ``parser_directory``. The choice is an AND-OR by a one-hot select,
which is loaded with ``pick_mask`` whenever ``load_result`` is high and kept in
three copies, each driving about 89 of the 267 bits. A ``frame_start`` clears
the valid bits of its slot through a registered decode, a cycle after the
start, and the first entry of the new frame is written at least seven cycles
after the start.

Resets follow the units. The copies of ``record_d`` are reset with the lane's
``core_reset``, asynchronously, as ``record_d`` is. The start decode and the
valid bits take no reset, so a start in the first cycle after the release
still clears the valid bits of the slot's earlier frame. A reset copy released
a cycle after the lane, as the extractor's is, would lose such a start. The
select copies are reset with ``core_reset``.

=======  ======================================  ==========================================
Cycle    Unit                                    ``parser_directory``
=======  ======================================  ==========================================
C        check stage, ``node_c`` and ``bank_c``  descriptor copy takes its read address
D        record stage                            row read and registered, record stage copied
D+1      slot finished                           entries of the slot written
D+2      ``result_slot`` loaded                  9:1 choice registered
D+3      ``result_valid``                        directory offered to the extractor
=======  ======================================  ==========================================

Before the change the entries were written at the end of D and the sub choice
was registered at the end of D+2, so the result is offered in D+3 either way.
The build uses the cycle of slack that the former one left, and none is left
over. The choice loads in every cycle, so it samples the entries written up
to the end of D+1 whichever cycle the result is picked in. A choice register
enabled only with ``load_result`` would offer the entries as they stood at the
pick, without those of the last node. ``parser_lane`` stops the simulation if
an entry of the held result's slot is written, or if a select copy does not
name ``result_slot``.

The walk's path is not handed over per frame, although that was the first
form of the proposal. A path holds up to 25 entries (Data formats, Parse
graph), so 25 node ids of 6 bits and offsets of 8 bits take 350 bits against
the 264 of the directory. Replaying the path beside the extractor would also
need up to 25 descriptor reads per frame, or 148.8 M reads/s per lane at
5.952 M frames/s, above the core clock for a single read port. Read at the
walk's own pace, the table needs one read per transition, which one copy per
unit provides.

Wires and block RAMs
~~~~~~~~~~~~~~~~~~~~

=========================================================  ========  ========
Wires                                                      Before    After
=========================================================  ========  ========
Node RAM write data, per unit                              323       228
Node RAM read data with a load, per unit                   292       228
Node RAM data, both lanes                                  3,690     2,736
Unit toward the extractor (directory 792 and exception 9,  801       27
then record stream 18 and exception 9), per unit
Unit toward the extractor, both lanes                      4,806     162
Descriptor copies, read and write data, per lane           0         384
Result to the extractor (directory, exception, token)      290       290
=========================================================  ========  ========

The result keeps its width but now comes from a register in
``parser_directory`` beside the extractor, and the 384 descriptor wires stay
inside that module. The table counts the units' block RAMs only. With the
descriptor copies the parser's block RAM data of both lanes is 2,736 + 768 =
3,504 wires against 3,690 before, 5% fewer. The copies land on a block RAM row
wherever the extractor is, and they bring the 2,376 directory flip-flops per
lane, the 267-bit choice, 33 bits of record copies and 192 bits of registered
rows to the extractor's area. The token, 23 of the 290 result bits, still comes
from the start queue in ``parser_lane``.

=========================================  =======  =======
DP16KD                                     Before   After
=========================================  =======  =======
Node table, per unit                       9        7
Key and length windows, per unit           4        4
Descriptor copies, per lane                0        6
Parser lane and extractor, per lane        39       39
Parser lane and extractor, both lanes      78       78
Device, of 208                             162      162
=========================================  =======  =======

The units give up 12 block RAMs and the descriptor copies take 12, so the
device total stays at 162 with 46 free.

Effects
-------

The parser keeps three transitions per cycle per lane, because each descriptor
copy is read once per cycle, as the node table is. The extractor still takes
``ceil(wlen / 8) + 2`` cycles per frame, so the Lane load section is unchanged
(parser 51.6 MHz, extractor 62.3 MHz).

No cycle is added. The terms "Parse after the last beat, ``24 k + 2``" (74)
and "Result register and the extractor's load cycle" (2) of the Latency section
keep their values, and the total stays at 272 cycles at 90 MHz, 273 at 80 MHz
and 283 at the 71.2 MHz floor, against the 4 us bound. The unit bench gives
the same latency figures per frame set as before (``unit-parser``, ``max 80``
cycles at full rate). Should timing ever force a register onto either crossing
hop, each unit's ``finished`` must take ``finish_d`` through one more register
as well, so that the pick, the hand-off and the slot's release all move a
cycle. The result term then becomes 3, the latency floor rises from 71.2 MHz
(283 cycles) to 71.43 MHz (284 cycles), the parser's need rises from 51.6 to
52.2 MHz because each slot is held a cycle longer, the close that finds the
nine slots full is handed off 76 cycles after the earlier frame instead of 75,
and the bench's 225 cycles become 226. All of these stay below the 76.9 MHz of
the host bus, which sets the floor of the core clock. No such register is
built.

The image is unchanged. Node words 4 to 7 still carry the descriptors (Data
formats, Table image), the loader still assembles the 323-bit record, and the
lane splits it into 251 bits for the units and 64 for the descriptor copies.
The compiler, the model, the Data formats chapter, ``table_loader`` and the
register map needed no change, and ``VERSION`` stays. The model remains the
reference, and every comparison with it passes unchanged.

===========================  ==================================================================
Check                        Change
===========================  ==================================================================
``lint-parser``,             ``rtl/lane/parser_directory.v`` is in the parser's file list and in
``unit-parser``,             ``flow/ooc/parser_lane.ys``. The bench compares
``ooc-parser``               ``result_directory`` entry by entry with its own walk and the
                             fields with the model.
``lint-lane``,               ``LANE_NEIGHBOURS`` in ``mk/lane.mk`` names the file, since both
``unit-lane-model``          build the lane from that list. The ports of ``parser_lane`` and
                             ``extractor`` are unchanged.
``merged-registers``         The ``result_sub`` row of the list of registers that must stay
                             apart is replaced by ``u_directory.copy[*].slot_select``.
Top-level scenarios          ``sim-review`` (among them ``core_reset``, ``early_extract``,
                             ``swap_refuse``, ``swap_mid_gather``, ``swap_half_gathered``,
                             ``corners`` and ``worst_case``), ``fullrate``, ``four-state-top``,
                             ``netlist-smoke`` and ``tb-coverage`` all reach the new module.
``make unit-sizes``          The Memory and logic section gives the counts of c93e47b.
Mutants                      Row 12 is drawn in ``parser_directory.v`` (the result choice), and
                             the planted-fault script maps it to ``unit-parser`` by its path.
===========================  ==================================================================

The cases that the review of the change asks of ``unit-parser`` (DR-44 to
DR-47 and DR-51) are listed with their results in the Design review chapter.

Open questions
--------------

* The directories move but do not disappear. Their 2,376 flip-flops per lane
  and the 9:1 choice now sit by the extractor, where most of the overuse lay
  in runs 14 to 17 and 26. In the heatmap of run 34 the descriptor decode
  (``unit[*].value``) holds 252 of 5,108 overused wire uses and the directory
  entries and choice about 300 more, beside the extractor's and classifier's
  nets. A decode that writes fewer wires into the directories is open.
* The floorplan holds nothing finer than a lane half. The descriptor copies
  land beside the extractor only if the placer puts them there.
* The block RAM total does not fall, because three reads per cycle need three
  copies. A dual-port DP16KD gives two 18-bit reads, too narrow for a 64-bit
  row.
* A node record of 6 DP16KD needs only 12 bits moved out of block RAM, since
  ``6 * 36 = 216``, for example ``min_len``, ``len_shift`` and ``terminal``.
  In LUT RAM of 128 rows they take 24 more TRELLIS_DPR16X4 per unit, 144 in
  all, and two register stages of 12 bits from the address stage to the select
  stage. That saves 6 block RAMs in all and is not built.

Figures
-------

The 13 DP16KD per unit and the 292 node RAM outputs with a load before the
change come from ``yosys -p "read_verilog rtl/lib/ram_sdp.v; read_verilog
-DSYNTHESIS rtl/lane/parser_unit.v; synth_ecp5 -nowidelut -top parser_unit"``
on 12df75d (Yosys 0.69), run outside the checkout. ``synth_ecp5 -nowidelut``
of a single ``ram_sdp`` of 228 x 128 gives 7 DP16KD, of 64 x 128 gives 2, and
of 216 x 128 gives 6. On c93e47b ``make ooc-parser`` reports 39 DP16KD, 9,358
TRELLIS_COMB and 5,139 flip-flops for the lane without the extractor, and
``make synth`` 162 DP16KD for the design. The floor of 71.43 MHz comes from
the Latency section's total below 78.1 MHz with one cycle added.
