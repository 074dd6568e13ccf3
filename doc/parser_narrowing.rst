Parser wire narrowing
=====================

The transition units read only the select fields of a node. The four
extraction descriptors of each node are kept in a descriptor table beside the
extractor, and the field directory of each parser slot is built there from a
narrow stream of node ids and offsets that every unit sends. The directories
therefore never cross the lane, and 162 wires leave the units of both lanes
toward the extractor. The table image, the compiler, the bit-exact model and
the host interface see the whole node record, which the lane splits as it
writes the tables. The signals are given in the Parser lane section of the
Microarchitecture chapter, and the layout, timing and budgets below.

Node select record
------------------

A unit stores only what the loop and the check stage read. ``key_word``,
``len_off`` and ``span`` are kept in the unit's LUT RAM copy, and the
transition valid bits are dropped once ``parser_lane`` has rewritten every
transition that cannot match.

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

The record is 228 bits and takes ``ceil(228 / 36) = 7`` DP16KD of 512 x 36,
so a unit has 11 block RAMs with its key and length windows. The unit's table
write bus carries the 228 bits and the 23 bits of its LUT RAM copy, 251 in
all. The ``key_mask`` bits are read from the block RAM output into the key
word registers and are not kept in the select stage's record register.

Descriptor table
----------------

``parser_directory`` is instantiated in ``parser_lane`` and is placed by the
extractor, which reads its output. It holds one copy of the descriptor table
for each unit, because each unit can record one node in every cycle.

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
the descriptors without the select fields (DR-46). A read of an idle sub may
use a stale bank and hit the shadow bank during a write, but its row is
discarded because no record follows. A live frame does not read the bank
being written, because the loader accepts writes to a bank only after its
last frame has left both lanes.

Record stream and directory build
---------------------------------

Each unit sends 18 wires to ``parser_directory``: the 7 bits of ``{bank_c,
node_c}`` (``check_node``) as the read address of its descriptor copy, and the
11 bits of ``record_d``, ``sub_d`` and ``offset_d`` (``record_valid``,
``record_sub``, ``record_offset``), which are copied into registers there.
Synthesis merges ``bank_c`` with ``fetch_bank``, which holds the same value.

======================================  ====  ==============================================
Net into ``parser_directory``           Bits  Source register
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

The nine directories (2,376 flip-flops per lane), the descriptor decode and a
registered 9:1 choice of directory and exception sit in ``parser_directory``.
The choice is an AND-OR by a one-hot select, which is loaded with
``pick_mask`` whenever ``load_result`` is high and kept in three copies, each
driving about 89 of the 267 bits. A ``frame_start`` clears the valid bits of
its slot through a registered decode, a cycle after the start, and the first
entry of the new frame is written at least seven cycles after the start.

Resets follow the units. The copies of ``record_d`` are reset with the lane's
``core_reset``, asynchronously, as ``record_d`` is. The start decode and the
valid bits take no reset, so a start in the first cycle after the release
still clears the valid bits of the slot's earlier frame. A reset copy released
a cycle after the lane, as the extractor's is, would lose such a start
(DR-47). The select copies are reset with ``core_reset``.

=======  ======================================  ==========================================
Cycle    Unit                                    ``parser_directory``
=======  ======================================  ==========================================
C        check stage, ``node_c`` and ``bank_c``  descriptor copy takes its read address
D        record stage                            row read and registered, record stage copied
D+1      slot finished                           entries of the slot written
D+2      ``result_slot`` loaded                  9:1 choice registered
D+3      ``result_valid``                        directory offered to the extractor
=======  ======================================  ==========================================

The build has no cycle to spare. The choice loads in every cycle, so it
samples the entries written up to the end of D+1 whichever cycle the result
is picked in. A choice register enabled only with ``load_result`` would offer
the entries as they stood at the pick, without those of the last node
(DR-51). ``parser_lane`` stops the simulation if an entry of the held result's
slot is written, or if a select copy does not name ``result_slot``.

The walk's path is not handed over. Its up to 25 node ids and offsets would
take 350 bits against the 264 of the directory, and replaying them beside the
extractor would need up to 25 descriptor reads per frame, 148.8 M reads/s per
lane at 5.952 M frames/s, above the core clock for a single read port. Read
at the walk's own pace, the table needs one read per transition, which one
copy per unit provides.

Wires and block RAMs
--------------------

=========================================================  =====
Wires                                                      Count
=========================================================  =====
Node RAM write data, per unit                              228
Node RAM read data with a load, per unit                   228
Node RAM data, both lanes                                  2,736
Unit toward the extractor (record stream 18, exception 9)  27
Unit toward the extractor, both lanes                      162
Descriptor copies, read and write data, per lane           384
Result to the extractor (directory, exception, token)      290
=========================================================  =====

The result comes from a register in ``parser_directory`` beside the
extractor, and the 384 descriptor wires stay inside that module. With the
descriptor copies the parser's block RAM data of both lanes is 2,736 + 768 =
3,504 wires. The copies land on a block RAM row wherever the extractor is, and
they bring the 2,376 directory flip-flops per lane, the 267-bit choice, 33
bits of record copies and 192 bits of registered rows to the extractor's
area. The token, 23 of the 290 result bits, comes from the start queue in
``parser_lane``.

=========================================  =======
DP16KD                                     Count
=========================================  =======
Node table, per unit                       7
Key and length windows, per unit           4
Descriptor copies, per lane                6
Parser lane and extractor, per lane        39
Parser lane and extractor, both lanes      78
Device, of 208                             162
=========================================  =======

Lane load and latency
---------------------

The parser keeps three transitions per cycle per lane, because each descriptor
copy is read once per cycle, as the node table is. The extractor takes
``ceil(wlen / 8) + 2`` cycles per frame, so the figures of the Lane load
section of the Specification chapter hold (parser 51.6 MHz, extractor 62.3
MHz). The Latency terms "Parse after the last beat, ``24 k + 2``" (74) and
"Result register and the extractor's load cycle" (2) hold as well, with totals
of 272 cycles at 90 MHz, 273 at 80 and 78.125 MHz and 283 at the 71.2 MHz
floor.

Should timing ever force a register onto either crossing hop, each unit's
``finished`` must take ``finish_d`` through one more register as well, so that
the pick, the hand-off and the slot's release all move a cycle. The result term
then becomes 3, the latency floor rises from 71.2 MHz (283 cycles) to 71.43 MHz
(284 cycles, the Latency section's total at 78.125 MHz and below with one cycle
added), the parser's need rises from 51.6 to 52.2 MHz because each slot is held
a cycle longer, the close that finds the nine slots full is handed off 76
cycles after the earlier frame instead of 75, and the bench's 225 cycles become
226. All of these stay below the 76.9 MHz of the host bus, which sets the floor
of the core clock. No such register is built.

Node words 4 to 7 of the table image carry the descriptors (Data formats,
Table image), and the loader assembles the whole 323-bit record. The lane
splits it into 251 bits for the units and 64 for the descriptor copies, so
the compiler, the model, ``table_loader``, the register map and ``VERSION``
see one node record, and every comparison with the model holds.

Checks
------

===========================  ==================================================================
Check                        Coverage
===========================  ==================================================================
``lint-parser``,             ``rtl/lane/parser_directory.v`` is in the parser's file list and in
``unit-parser``,             ``flow/ooc/parser_lane.ys``. The bench compares
``ooc-parser``               ``result_directory`` entry by entry with its own walk and the
                             fields with the model, on random graphs and on the hand-made
                             image ``tests/cases/parser/descriptors.img`` (DR-44, DR-45).
``lint-lane``,               ``LANE_NEIGHBOURS`` in ``mk/lane.mk`` names the file, since both
``unit-lane-model``          build the lane from that list.
``merged-registers``         ``u_directory.copy[*].slot_select`` are registers that must stay
                             apart.
Top-level scenarios          ``sim-review`` (among them ``core_reset``, ``early_extract``,
                             ``swap_refuse``, ``swap_mid_gather``, ``swap_half_gathered``,
                             ``corners`` and ``worst_case``), ``fullrate``, ``four-state-top``,
                             ``netlist-smoke`` and ``tb-coverage`` all reach the module.
``make unit-sizes``          ``parser_directory`` counts in the parser lane and extractor row.
Mutants                      Row 12 is drawn in ``parser_directory.v`` (the result choice), and
                             the planted-fault script maps it to ``unit-parser`` by its path.
===========================  ==================================================================

The cases that the review asks of ``unit-parser`` (DR-44 to DR-47 and DR-51)
are listed with their results in the Design review chapter, and the figures
of the change in the Parser wire narrowing record.

Open questions
--------------

* The directories sit by the extractor, and their 2,376 flip-flops per lane
  and the 9:1 choice add to the load there. The descriptor decode was among
  the largest groups of the router's last overuse in runs 34 and 35 of the
  Full-size place and route record. A decode that writes fewer wires into the
  directories is open.
* The floorplan holds the descriptor copies only to their lane's half, so
  they land beside the extractor only if the placer puts them there.
* The block RAM total does not fall below that of a 323-bit record, because
  three reads per cycle need three copies. A dual-port DP16KD gives two 18-bit
  reads, too narrow for a 64-bit row.
* A node record of 6 DP16KD needs only 12 bits moved out of block RAM, since
  ``6 * 36 = 216``, for example ``min_len``, ``len_shift`` and ``terminal``.
  In LUT RAM of 128 rows they take 24 more TRELLIS_DPR16X4 per unit, 144 in
  all, and two register stages of 12 bits from the address stage to the select
  stage. That saves 6 block RAMs in all and is not built (DR-50).
