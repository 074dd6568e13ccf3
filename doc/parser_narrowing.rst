Parser wire narrowing (planned)
===============================

This chapter describes a change to the parser lane that is planned and not yet
built. The four extraction descriptors of a node leave the node record that
every transition unit reads, and move into a descriptor table beside the
extractor. The field directory of each parser slot is then built beside the
extractor from a narrow stream of node ids and offsets, and it no longer
crosses the lane from the units. The table image, the compiler, the bit-exact
model and the host interface stay as they are. The aim is fewer wires at the
units' block RAMs and between the units and the extractor, since the hottest
tiles of the full-size routes lie on block RAM row 22 and are loaded mostly by
the parser lanes' nets (Full-size place and route, runs 29 to 31 and What
follows).

Present layout
--------------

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

Planned layout
--------------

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
of its LUT RAM copy, 251 in all.

Descriptor table
~~~~~~~~~~~~~~~~

A new module, ``parser_directory``, is instantiated in ``parser_lane`` and is
placed with the extractor, which reads its output. It holds one copy of the
descriptor table for each unit, because each unit can record one node in
every cycle.

=================  =============================================================
Property           Value
=================  =============================================================
Depth              128, address ``{bank, node}`` as in the node table
Width              64, ``desc[j]`` at ``[16j +: 16]`` as ``{valid, width_m1[1:0],
                   slot[4:0], offset[7:0]}``
Block RAM          2 DP16KD of 512 x 36 per copy, 128 rows used
Copies             3 per lane, one read port per unit, 6 DP16KD per lane
Written by         the table loader's node write (node word 15), the descriptor
                   bits of the 323-bit record, into the shadow bank
                   (``write_bank``)
Read at            ``{bank_c, node_c}`` of the unit's check stage, every cycle
=================  =============================================================

A node's select fields and its descriptors are written by the same node write
into the same bank, so both tables always hold one version of the graph, and
the commit swaps them together. A read of an idle sub may use a stale bank and
hit the shadow bank during a write, but its row is discarded because no record
follows. A live frame does not read the bank being written, because the loader
accepts writes to a bank only after its last frame has left both lanes.

Record stream and directory build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each unit sends 18 wires to ``parser_directory``: the 7 bits of ``{bank_c,
node_c}`` as the read address of its descriptor copy, and the 11 bits of
``record_d``, ``sub_d`` and ``offset_d``, which are copied into registers there.
``node_c`` and ``bank_c`` are new check-stage registers, and with ``record``
narrowed they replace the 128 bits of ``descriptors_c`` and ``descriptors_d``.
Both hops are single nets from a register, with no logic. The nine directories
(2,376 flip-flops per lane), the descriptor decode of today's record stage and
a registered 9:1 choice of directory and exception by ``result_slot`` all sit
in ``parser_directory``. A ``frame_start`` clears the valid bits of its slot,
and the first record of the new frame comes at least five cycles later.

=======  ======================================  ==========================================
Cycle    Unit                                    ``parser_directory``
=======  ======================================  ==========================================
C        check stage, ``node_c`` and ``bank_c``  descriptor copy takes its read address
D        record stage                            row read and registered, record stage copied
D+1      slot finished                           entries of the slot written
D+2      ``result_slot`` loaded                  9:1 choice registered
D+3      ``result_valid``                        directory offered to the extractor
=======  ======================================  ==========================================

Today the entries are written at the end of D and the sub choice is
registered at the end of D+2, so the result is offered in D+3 either way. The
planned build uses the cycle of slack that the present one leaves, and none is
left over.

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
Wires                                                      Present   Planned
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
inside that module.

=========================================  =======  =======
DP16KD                                     Present  Planned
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
and 283 at the 71.2 MHz floor, against the 4 us bound. If timing forces a
register onto either crossing hop, the offer moves one cycle later and the
second term becomes 3.

==========  =============  =============  ==================  ==================
Core clock  Total cycles   Bound          Total cycles with   Bound with the
            as planned     as planned     the register        register
==========  =============  =============  ==================  ==================
90 MHz      272            3.05 us        273                 3.06 us
80 MHz      273            3.44 us        274                 3.45 us
==========  =============  =============  ==================  ==================

With the register the latency floor rises from 71.2 MHz (283 cycles) to
71.43 MHz (284 cycles), and each parser slot is held one cycle longer, which
raises the parser's need from 51.6 to 52.2 MHz. Both stay below the 76.9 MHz
of the host bus, which sets the floor of the core clock.

The image is unchanged. Node words 4 to 7 still carry the descriptors (Data
formats, Table image), the loader still assembles the 323-bit record, and the
lane splits it into 251 bits for the units and 64 for the descriptor copies.
The compiler, the model, the Data formats chapter, ``table_loader`` and the
register map therefore need no change, and ``VERSION`` stays. The model
remains the reference, and every comparison with it must pass unchanged. The
Microarchitecture chapter (Parser lane, Table write port), the Memory and
logic section and the Floorplan chapter's list of block RAMs held in their
lane's half are rewritten once the RTL lands.

===========================  ==================================================================
Check                        Change
===========================  ==================================================================
``lint-parser``,             ``rtl/lane/parser_directory.v`` is added to the parser's file list
``unit-parser``,             and to ``flow/ooc/parser_lane.ys``. The bench already compares
``ooc-parser``               ``result_directory`` entry by entry with its own walk and the
                             fields with the model. Cases are added with descriptors that
                             differ between banks while select fields agree, with walks that
                             end after the window is in place (the shortest offer), and with
                             a hand-made image holding descriptor slots 24 to 31.
Simulation check             ``parser_directory`` stops the simulation if a record of a slot
                             lands after the choice that offers it.
``unit-lane``,               Unchanged, since the ports of ``parser_lane`` and ``extractor``
``unit-lane-model``          stay as they are. Both must pass as they stand.
Top-level scenarios          ``short``, ``swap_refuse``, ``swap_mid_gather``,
                             ``swap_half_gathered``, ``lane_deep``, ``corners``, ``fullrate``
                             and ``worst_case`` must pass. With the fallback register the
                             bench's 225 cycles become 226 and ``worst_case`` expects 273.
``make unit-sizes``          The Memory and logic table is counted again.
Mutants                      No row is anchored in ``parser_unit``, ``parser_lane`` or
                             ``extractor``, and row 4 (``table_loader``) is untouched. A row
                             is drawn in ``parser_directory.v``, which the planted-fault
                             script maps to ``unit-parser`` by its path.
===========================  ==================================================================

Risks and open questions
------------------------

* The directories move but do not disappear. Their 2,376 flip-flops per lane
  and the 9:1 choice now sit by the extractor, where most of the overuse lay
  in runs 14 to 17 and 26. Only a full-size route can show whether the
  overuse falls, and none has been run for this change.
* The build has no slack. One more register on either crossing hop costs a
  cycle, with the figures above. The two hops are measured first in
  ``ooc-parser``.
* The floorplan holds nothing finer than a lane half. The descriptor copies
  land beside the extractor only if the placer puts them there. Whether to
  lock them is open.
* The block RAM total does not fall, because three reads per cycle need three
  copies. A dual-port DP16KD gives two 18-bit reads, too narrow for a 64-bit
  row.
* A node record of 6 DP16KD (212 bits) would need ``len_base`` and ``min_len``
  in the LUT RAM copy. That saves 6 block RAMs in all but adds 192
  TRELLIS_DPR16X4 to the 300 of the parser lane and extractor row, so it is
  not planned. Whether the trade is worth making is open.
* The change alters the lane's structure, so it is reviewed like the plan
  before any RTL is written, and its findings join the review table.

Figures
-------

The 13 DP16KD per unit and the 292 node RAM outputs with a load come from
``yosys -p "read_verilog rtl/lib/ram_sdp.v; read_verilog -DSYNTHESIS
rtl/lane/parser_unit.v; synth_ecp5 -nowidelut -top parser_unit"`` on 12df75d
(Yosys 0.69), run outside the checkout. ``synth_ecp5 -nowidelut`` of a single
``ram_sdp`` of 228 x 128 gives 7 DP16KD, and of one of 64 x 128 gives 2. The
floor of 71.43 MHz comes from the Latency section's total below 78.1 MHz with
one cycle added. Every other figure is derived from the RTL and the documents
of 12df75d. Nothing in this chapter has been simulated, placed or routed.
