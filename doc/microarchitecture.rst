Microarchitecture
=================

This chapter fixes the module boundaries of the RTL and the signals between
them. Every signal is active high, every module below the top level uses one
clock per port group, and resets are asynchronous assert, synchronous release,
produced by ``reset_sync`` in the domain that uses them. The exception is logic
that writes a memory whose contents outlast the reset (``mac_rx`` with the
write side of ``rx_buffer``, and ``rule_stats``), which takes its reset on
clock edges from ``reset_sync_clocked``.

Source tree
-----------

=======================  ===============  ================================================
File                     Clock            Contents
=======================  ===============  ================================================
``rtl/ipf_top.v``        all              pins, PLLs, I/O cells, resets, unit instances
``rtl/ipf_core.v``       core_clk         two lanes, eight port cores, host bus
``rtl/lib/*.v``          any              synchronizers, Gray counters, RAM wrappers
``rtl/mac/*.v``          rx_clk, tx_clk   RGMII MAC, FIFOs, clock monitor, port counters
``rtl/lane/*.v``         core_clk         gatherer, parser lane, extractor, verdict queue, forwarder
``rtl/classify/*.v``     core_clk         hash classifier
``rtl/host/*.v``         qspi_sck, core   QSPI slave, register file, table loader
``sim/prims/*.v``        n/a              behavioural models of the ECP5 I/O and PLL cells
=======================  ===============  ================================================

Port numbering
--------------

Ports 0 to 3 are on the left edge and 4 to 7 on the right. The partner of port
``q`` is ``q ^ 4``. Lane 0 serves the ingress of ports 0 to 3 and lane 1 that
of ports 4 to 7. Inside a lane a port is named by its two low bits.

Lane token
----------

Every frame in a lane carries a token from gather start to verdict.

===============  =====  ==========================================
Field            Bits   Meaning
===============  =====  ==========================================
``port``         3      ingress port
``vq_index``     4      reserved verdict-queue entry
``ring_slot``    4      window-ring slot holding the window
``bank``         1      table bank used for the whole frame
``length``       11     ``L``, FCS included
===============  =====  ==========================================

The token is 23 bits, packed in the order above from the most significant
bit: ``{port, vq_index, ring_slot, bank, length}``.

Receive buffer, core side
-------------------------

``rx_buffer`` holds the 4 KB receive FIFO (512 words of 64 bits) and a
descriptor queue of 32 entries. A descriptor ``{start[8:0], L[10:0],
words[7:0], cancelled}`` is written for every frame whose words were
published, in the rx_clk edge that moves the Gray descriptor tail, and its
words are written at least two rx_clk cycles earlier. The receive side
publishes its word pointer through a second Gray pointer of 10 bits, the
address and a wrap bit. The published pointer stays at the start of a frame
until the frame has written 8 whole words (64 bytes), and then follows the
write pointer by one step per rx_clk cycle, so for a frame shorter than 72
bytes it is still up to 8 words behind when the descriptor tail moves. A
frame that ends before it is published gives its words back by resetting the
write pointer, and one that ends after never does. The MAC writes a frame's
first word only when a descriptor is free and writes no word after byte 1526.

The core side has two readers of descriptors, the gatherer and the forwarder,
each with its own pointer, and one shared data read port on which the gatherer
has priority. The gatherer sees the frame at its pointer before its descriptor
arrives, through ``open_start`` and ``open_words``.

======================  ===  =====  ====================================================
Signal                  Dir  Bits   Meaning
======================  ===  =====  ====================================================
``open_start``          out  9      first word of the frame at the gather pointer,
                                    the end of the last descriptor taken
``open_words``          out  6      words of that frame that may be read, 0 to 32
``gather_valid``        out  1      the descriptor of that frame has arrived
``gather_length``       out  11     its ``L``
``gather_cancelled``    out  1      the frame was cancelled in the receive domain
``gather_take``         in   1      the gatherer has closed that frame
``gather_frozen``       out  1      tail and written pointer frozen by a clock loss
``gather_read``         in   1      read request from the gatherer
``gather_address``      in   9
``forward_valid``       out  1      the oldest frame not yet released
``forward_start``       out  9
``forward_length``      out  11
``forward_read``        in   1      read request from the forwarder
``forward_address``     in   9
``forward_grant``       out  1      ``forward_read & ~gather_read``
``forward_release``     in   1      frees the oldest frame, at most once per cycle
``read_data``           out  64     data of a granted read, two cycles after it
======================  ===  =====  ====================================================

``open_words`` is ``min(words, 32)`` of the descriptor while ``gather_valid``
is high, and otherwise ``min(published - open_start, 32)``, so words of the
next frame that are published before the close are counted as words of the
open one. They lie beyond its window and are never used. After
``gather_take`` the next frame starts at ``start + words``. The difference is
taken on the synchronized published pointer and a 10-bit gather pointer,
modulo 1024. It is at most 512 while the published pointer is at or ahead of
``open_start``, and above 512 when a short frame's descriptor has been taken
before its published pointer reached its end. ``open_words`` is zero in that
case, and also while ``gather_frozen`` is high and ``gather_valid`` low, so no
window is opened on words not yet written or on the partial frame of a clock
loss. ``rx_commit`` counts only descriptors that are not cancelled.

The release pointer crosses into rx_clk as a 6-bit Gray count of released
descriptors, which steps once per ``forward_release``. The receive side keeps
the end of each descriptor, written in the edge that writes the descriptor,
and frees the words up to the end of the last released one.

On a clock loss both synchronized pointers are frozen in the same edge.
``gather_frozen`` then stays high until the read side is cleared, and the
frame at the gather pointer has no descriptor to come once every frozen
descriptor is taken. The port is drained when the forward pointer has reached
the frozen tail, the gatherer reports no window and no beat in flight on the
port, and the verdict queue is empty. ``ipf_core`` registers the last two per
port as ``lane_idle``, and ``port_mac`` ANDs it with its own condition before
the clock monitor sees it. Addresses wrap modulo 512.

Transmit buffer, core side
--------------------------

``tx_buffer`` holds the 4 KB transmit FIFO of a port and a descriptor queue.

=================  ===  =====  =====================================================
Signal             Dir  Bits   Meaning
=================  ===  =====  =====================================================
``tx_free_words``  out  10     words free, updated from the read side pointer
``tx_write``       in   1      write one word
``tx_data``        in   64
``tx_end``         in   1      with the last word of a frame
``tx_length``      in   11     ``L``, valid with ``tx_end``
``tx_ready``       out  1      the transmit side is out of reset and pointers agree
=================  ===  =====  =====================================================

The forwarder starts a frame only when ``tx_free_words`` holds the whole frame.
The transmit MAC starts a frame once its start threshold of words or the whole
frame is present.

Gatherer
--------

One gatherer per lane serves its four ports with a read path and a control
path that work in the same cycle. Each port has at most one window, which is
open from its first published word to its descriptor and may still be read
after the close.

The control path chooses one event per cycle, round robin over the ports, and
carries it out in the next cycle from registers alone. The receive buffer
outputs are taken into registers first, so a port is not chosen in the two
cycles after its own event, while those copies still show the state before it.
An open that finds no ring slot offered when it is carried out, or a cancel or
a cut that finds the mark register held, is dropped and chosen again later.
The verdict entry is not checked again, because the choice saw room in the
port's queue and only the port's own open reserves there.

==============  =============================================================  ===============================================
Event           Condition                                                      Action
==============  =============================================================  ===============================================
open            no window on the port, ``open_words`` not zero, a verdict      reserves the tail entry, allocates a ring slot,
                entry and a ring slot free, the port not cut while its         asserts ``window_open`` in the next cycle
                pointers are frozen
commit close    window open, ``gather_valid``, not cancelled                   ``gather_take``, token with ``L`` into the start
                                                                               queue
cancel close    window open, ``gather_valid``, cancelled, mark register empty  ``gather_take``, void mark into the mark
                                                                               register, ``ring_release``
cut             window open, ``gather_frozen``, ``gather_valid`` low, mark     lost mark into the mark register,
                register empty                                                 ``ring_release``, no open on the port until its
                                                                               clear
==============  =============================================================  ===============================================

The full flag of a verdict queue is registered at the queue and again in the
gatherer, and ``vq_reserve`` leaves the gatherer from a register in the cycle
after the open. The choice therefore sees an open's reservation in the third
cycle after it. The next open of the port is chosen in the fifth cycle at the
earliest, because its window must first close, and that close is chosen in the
second cycle after the open and carried out in the third, after which the port
rests for a cycle. The window ring offers one slot from registers, the lowest
free slot less the one allocated in that cycle, with a flag that a slot is
offered. The choice sees a returned slot in the second cycle after its return.

=====================  ================================================================
Flag                   Cost against a flag taken from the pointers in the same cycle
=====================  ================================================================
verdict queue full     high one cycle longer after each pop of a full queue
ring slot offered      an open carried out in the cycle after another open took the
                       last offered slot does not see a slot returned in that cycle,
                       and it is chosen again two cycles later
=====================  ================================================================

Opens and closes need 11.9 MHz of the control path's one event per cycle, so
neither cost changes the Lane load figures of the Specification chapter. The
Latency terms hold no wait for a verdict entry or a ring slot. A verdict queue
is never full within the latency limit, where it holds at most 14 entries at
78.125 MHz. An entry is reserved no earlier than 520 ns after the first byte of
its frame and popped when the copy of the frame's ``W`` words ends, at most
``270 + 2 W`` cycles after the synchronized commit (254 cycles to the verdict,
then the forwarder's start, its wait behind gatherer reads and one word per two
cycles). The copy of a 1526-byte frame therefore ends at most 20.6 us after its
first byte (its commit at 12,224 ns, then ``(3 + 270 + 2 * 191) * 12.8`` ns),
and 13 frames of 64 bytes that follow it open before that, the first at 12,856
ns and then one every 640 ns. A queue fills only while its transmit side holds
it, and the cycle after each pop is then one more cycle of that wait. The
ring's flag adds a wait only in the meeting of two opens given in the table.

The read path issues one read per cycle for the port that is next in round
robin among those with an unread word below ``min(open_words, 32)`` of their
window, or below ``ceil(wlen / 8)`` once the window has closed, and never for
the same port in two consecutive cycles. Whether a window has an unread word
is registered, the read is chosen from these flags and ``gather_read`` leaves
from a register in the next cycle. The read data is written into the window
ring and the parser's window copies three cycles after ``gather_read``, as beat
``address - start`` of the window's ring slot. A window has no read left once
it is cancelled or cut, or once it is closed and has read ``ceil(wlen / 8)``
beats, and it leaves the port in the cycle after its last read is chosen.
Reads issued before the close beyond that count (the word that holds only FCS
bytes) still belong to it.

The ring keeps a released flag per slot, set by the verdict or the capture
writer on the first free port, or by ``ring_release``. The gatherer reports a
reading flag per slot on ``ring_reading``, high while a window on the slot has
a read left to choose or a read of it is still on its way to ``beat_write``, so
it falls at the end of the cycle of the window's last ``beat_write``, three
cycles after its last read, or at the cancel or cut of a window with no read in
flight. A slot is on the free list from the first cycle in which released is
set and reading is clear, four cycles after its last read at the earliest,
whatever path released it. Every beat of a window therefore lands before the
slot can be opened again, and no ``window_open`` meets a ``beat_write`` of the
slot's previous window. A slot on the free list is offered for an open from the
next cycle.

The start queue holds the tokens of committed frames in the order of their
closes, at most one per ring slot. Its head is started in the first cycle in
which a parser slot is free and not claimed, with ``bank`` taken from
``active_bank`` in that cycle, and ``frame_start`` with the token leaves from a
register in the next cycle. The gatherer's registered token counts in
``bank_busy`` until the parser holds it. A started slot is claimed for eight
cycles, because ``slot_free`` may show it free for seven. When ``tables_valid`` is low at that
point, the head takes the ``kind`` 3 path instead: a ``kind`` 3 drop verdict
goes into the mark register and the ring slot is released with
``ring_release``. This path waits while the mark register holds a mark, and in
a cycle where the control path carries out a cancel or a cut.

Gatherer to parser lane:

===================  ===  =====  ===============================================
Signal               Dir  Bits   Meaning
===================  ===  =====  ===============================================
``slot_free``        in   S      one bit per parser slot (``S`` = ``PARSE_SLOTS``)
``window_open``      out  1      clears the beat count of ``window_slot``
``window_slot``      out  4      ring slot of the new window
``frame_start``      out  1      starts the frame in ``frame_slot``
``frame_slot``       out  4      parser slot
``frame_token``      out  23     ``ring_slot`` names the window
``beat_write``       out  1      one 8-byte beat of a window
``beat_slot``        out  4      ring slot
``beat_index``       out  5      0 to 31
``beat_data``        out  64     frame bytes, byte ``8*index`` in bits 7 to 0
===================  ===  =====  ===============================================

``window_open`` comes at least three cycles before the first beat of its ring
slot and at least one cycle after the last beat of the slot's previous window.
Beats of one window arrive in order. No cancel reaches the parser
lane, because a frame is started only after its commit. ``slot_free`` of a
started slot falls within seven cycles.

Gatherer to verdict queues, the ring and the receive buffers:

=====================  ===  =====  ====================================================
Signal                 Dir  Bits   Meaning
=====================  ===  =====  ====================================================
``vq_reserve``         out  4      one per port, registered, the cycle after an open
``drop_write``         out  1      the mark register writes a mark or a ``kind`` 3
                                   verdict into an entry
``drop_port``          out  2
``drop_index``         out  4
``drop_mark``          out  2      0 verdict (``kind`` 3 drop), 1 void, 2 lost
``drop_ready``         in   1      no classifier verdict in this cycle
``ring_allocate``      out  1      with an open
``ring_release``       out  1      second free port of the ring, for a cancel, a cut
                                   or a ``kind`` 3 drop, at most one per cycle
``ring_release_slot``  out  4
``ring_reading``       out  16     one per ring slot, a read of it left or in flight
``port_idle``          out  4      one per port, no window and no read in flight
=====================  ===  =====  ====================================================

The classifier's verdict goes to the verdict queues first. Marks and ``kind`` 3
verdicts pass through one mark register, loaded in the cycle of the cancel,
cut or ``kind`` 3 start and written with ``drop_write`` in the first later
cycle with ``drop_ready``. Only one event can load it in a cycle, and none
while it holds a mark, so no mark is ever dropped. The gatherer decides from a
kept copy of ``drop_write``, because ``drop_write`` itself drives the verdict
queues.
A mark may wait, because the forwarder acts on the entry only once it is
filled, and the wait ends after the verdicts of the frames already in the lane,
one per frame. Opens, commit closes and ``frame_start`` into a parser slot go
on meanwhile.

Parser lane
-----------

Nine frames (``PARSE_SLOTS``) are in flight in a lane, three in each of three
transition units. A unit runs a three-cycle select loop (select, address, read)
and its three slots take the stages in turn, so the unit resolves one
transition per cycle and the lane three. The select stage is six LUT levels
deep, from two copies of the key word (one for transitions 0 to 3, one for 4 to
7) to the next node, and the pair level of its first-match tree is instantiated
as LUT4 cells in synthesis. Each unit owns its copy of the node
table's select fields, 128 records of 228 bits (address ``{bank, node}``) in 7
EBR, and a copy of the fields that the address stage needs (``key_word``,
``len_off`` and ``span``) in eight distributed RAMs of 16 records, one for each
bank and value of node bits 5 and 4. In synthesis the choice among the eight is
instantiated as a LUT4 per pair and a PFUMX and an L6MUX21 per bit, so that it
takes one slice pair and no routed net between its levels. The extraction
descriptors are kept apart in ``parser_directory`` beside the extractor. Each
unit keeps the windows of all 16 ring slots in two block RAM copies of 64 bits
by 512 rows (address ``{ring_slot, beat}``), the full depth of the same two
EBRs, one read at the key word and one at the length byte. Every beat of the
lane is written into every copy, so a frame can start in any free slot with its
window already in place. A count of beats per ring slot, cleared by
``window_open`` and raised by each ``beat_write``, stands for the slot's beat
count, and a beat written in the cycle of ``frame_start`` is counted. When
``window_open`` and a ``beat_write`` name the same slot in one cycle, the clear
wins and the count is zero. The gatherer's return rule keeps the two apart, and
such a beat could only be one of the slot's previous window. Both window copies
take their read address at the end of the address stage, so the rows arrive at
the start of the read stage together with the node record, whose ``key_mask``
masks the key word there. In synthesis each of the two key word copies is
loaded through two LUT4 cells and a PFUMX of its own per bit. The ring slot
half of each read address comes from a register beside its window RAM, loaded
in the select stage with the ring slot of the sub that moves on to the address
stage. A read taken at an edge does not see a beat written at that edge, so the
read stage compares the span with the beat count one cycle late. A transition
whose bytes have not arrived yet waits.
Results go to the extractor in the order of ``frame_start``, oldest first. A
queue of nine entries holds the started slots with the oldest in entry 0 and
shifts at each hand-off, and each entry carries its slot number and one-hot
mask. The head is handed out once that slot has finished and the beat
count of its ring slot, as the read stage sees it one cycle late, has reached
``ceil(wlen / 8)``, with ``wlen = min(L - 4, 256)`` from the token. Each slot
holds that condition in one register, so the ready flag of the next pick is an
AND-OR of the masks of entries 0 and 1 with these registers. A walk that ends
early, at a terminal node or with an
exception, waits there for the rest of its window. Every beat of the window was
then written at least one edge before ``result_valid``, and the extractor may
read any beat from the cycle after the hand-off.

The field directories are built in ``parser_directory``, which is placed by
the extractor. It holds a copy of the descriptor table for each unit, 128 rows
of 64 bits (address ``{bank, node}``) in 2 EBR, written by the same table
registers as the units' node tables, so a core reset lets a node write into
both or neither. Each unit sends it a record stream of 18 wires, all from
registers: ``check_node`` (``{bank, node}`` of the check stage), which is the
read address of the unit's copy, and ``record_valid``, ``record_sub`` and
``record_offset`` of the record stage. The row and the record stage are
registered there, and in the next cycle the row's descriptors are written into
the directory of the slot: 24 entries of ``{valid, address[7:0], width -
1[1:0]}`` where ``address = o + offset``. When several descriptors of a node
name one entry, the highest ``j`` wins, and a slot number of 24 to 31 writes no
entry. A ``frame_start`` clears the valid bits of its slot through a registered
decode, a cycle late, and the first entry of a frame is written at least seven
cycles after its start. The decode and the valid bits take no reset, so a start
in the first cycle after a core reset still clears the entries of the slot's
earlier frame. The address and width of an entry without its valid bit are
undefined.

The hand-off registers the directory and exception of the result slot with a
9:1 AND-OR choice, loaded in every cycle from a one-hot select. The select is
loaded with the pick and kept in three copies, each driving about a third of
the 267 bits. A walk's last entries are written at the end of the cycle in
which its slot becomes ready to pick, the pick loads at the end of the next,
and the choice samples at the end of the one after, so a result is offered two
cycles after its pick. In simulation ``parser_lane`` stops if an
entry of the held result's slot is written, or if a select copy does not name
the result slot.

Parser lane to extractor:

====================  ===  =====  ==============================================
Signal                Dir  Bits   Meaning
====================  ===  =====  ==============================================
``result_valid``      out  1
``result_ready``      in   1      the slot is freed when both are high
``result_token``      out  23
``result_exception``  out  3
``result_directory``  out  264    entry ``s`` at ``[11s+10 : 11s]``: valid in bit 10,
                                  address in bits 9 to 2, width - 1 in bits 1 and 0
``bank_busy``         out  2      some frame in the parser uses bank 0 or 1
====================  ===  =====  ==============================================

Node record of the table write port, packed from bit 0: ``key_mask[15:0]``,
``key_word[22:16]``, ``terminal[23]``, ``default_next[29:24]``,
``len_off[37:30]``, ``len_mask[45:38]``, ``len_shift[48:46]``,
``len_scale[50:49]``, ``len_base[58:51]``, ``min_len[66:59]``, ``span[74:67]``,
transition ``i`` at ``[75+23i +: 23]`` as ``{valid, next[5:0], key[15:0]}``,
descriptor ``j`` at ``[259+16j +: 16]`` as ``{valid, width_m1[1:0], slot[4:0],
offset[7:0]}``.

The lane registers the record with a test of each transition, rewrites the
transitions that cannot match from those registers in the next cycle, registers
the result and splits it three ways, so a node write reaches the tables two
cycles after the core's record register:

=====================  =====  ====================================================
Part                   Bits   Packed from bit 0
=====================  =====  ====================================================
Unit select fields     228    ``key_mask[15:0]``, ``terminal[16]``,
                              ``default_next[22:17]``, ``len_mask[30:23]``,
                              ``len_shift[33:31]``, ``len_scale[35:34]``,
                              ``len_base[43:36]``, ``min_len[51:44]``, transition
                              ``i`` at ``[52+22i +: 22]`` as ``{next[5:0],
                              key[15:0]}``
Unit LUT RAM copy      23     ``{span, len_off, key_word}``
Descriptor copies      64     descriptor ``j`` at ``[16j +: 16]``, as above
=====================  =====  ====================================================

Extractor
---------

The extractor takes one result at a time. For a frame without exception it
reads the window from the ring at one beat per cycle and captures the bytes
that the directory names into the field vector. ``result_ready`` is high only
while the extractor is idle, from the cycle after the last ring read, and a
taken result loads in the cycle after the handshake, so a frame of ``B`` beats
holds the extractor for ``B + 2`` cycles. The load cycle is kept although the
result comes from a register in ``parser_directory`` beside the extractor,
because the lane load and latency figures of the Specification chapter count
it and hold with it, and the request stage then starts from registers of its
own (DR-52). Exception frames pass through with a zero field vector. The
extractor reports the banks of the frames it holds in ``bank_busy``, like the
parser lane and the classifier, and the lane ORs these with the gatherer's
token.

The extractor and the classifier are reset from registered copies of the lane
reset, one each, placed beside them. Both copies assert with the lane reset and
release one cycle after it, when no result can yet have reached the extractor.
Each entry of the directory keeps a flag that it ends beyond the next beat, so
the extractor's flag that more beats follow is loaded from an OR of flip-flops.

A frame's last beat is read in cycle ``t`` and loads the output register at the
end of cycle ``t + 3``, with ``fv_valid`` high from ``t + 4``. The classifier
reads that register in place, so the last beat is read only while no other
last beat is in the pipeline and either ``fv_valid`` is low or ``fv_release``
is high. The next field vector then lands in the handshake edge at the
earliest, and ``fv_valid`` stays high across that edge. The beats before the
last are read without waiting.

Extractor to classifier:

=================  ===  =====  =========================================
Signal             Dir  Bits   Meaning
=================  ===  =====  =========================================
``fv_valid``       out  1
``fv_ready``       in   1
``fv_release``     in   1      the handshake comes within three cycles
``fv_token``       out  23
``fv_exception``   out  3
``fv_fields``      out  768    slot ``s`` at ``[32s+31 : 32s]``
=================  ===  =====  =========================================

Classifier
----------

The classifier holds four profiles and the action words of both banks in
registers, and its entry table of both banks (4,096 entries of 72 bits) in
EBR with address ``{bank, bucket}``. It reads the field vector in place from
the extractor's output register, without a copy of its own, and issues the
enabled profiles in turn, two cycles each: the first cycle selects key slots
0 and 1 and the second slots 2 and 3, so the field select is two slots wide.
It hashes the key of each profile, reads both buckets in one cycle, decodes
SECDED and picks the hit. The profile record is read from LUT RAM at an
address chosen by ``hold_valid`` rather than by the start of a frame, since a
frame starts only while none is held. The field select is split into four
groups of six field slots. Each group holds its own copy of its slots' picks,
one per half key slot, and gives a partial result of 64 bits, and the key
takes the OR of the four partials. The partials are kept as nets so that the
floorplan can place each group apart (Floorplan chapter).

A lookup can find up to four errors, so the corrected and the uncorrectable
entries are counted into two queues and paced out as one pulse per cycle on
``ecc_corrected`` and ``ecc_double``. A frame is started in the first cycle
``S`` in which it is presented, the classifier holds no other frame, and each
queue holds fewer than 128 pulses. A presented frame waits until that cycle
comes. The frame then issues ``n`` profiles, its enabled ones in profile
order, or a single pass without a lookup when it has an exception or no
profile is enabled. With the issued profiles numbered ``i`` = 0 to ``n - 1``,
it takes these cycles:

===========================================  ====================================
Event                                        Cycle
===========================================  ====================================
profile ``i`` selects key slots 0 and 1      ``S + 1 + 2i``
profile ``i`` selects key slots 2 and 3      ``S + 2 + 2i``
``fv_release`` high                          ``S + max(1, 2n - 3)`` to ``S + 2n``
``fv_ready`` high, the handshake             ``S + 2n``
the four entries of profile ``i`` decoded    ``S + 8 + 2i``
``verdict_valid`` high                       ``S + 2n + 7``
===========================================  ====================================

A frame therefore holds the interface from its first presented cycle to
``S + 2n``, which is ``2n + 1`` cycles when the queues are not full, and
``fv_ready`` is low in every cycle but the handshake, after reset too.
``fv_release`` is registered and low after reset. Because the next field
vector can be loaded in the handshake edge, the next frame starts in
``S + 2n + 1`` when ``n`` is 2 or more, and in ``S + 5`` after a single pass.
``bank_busy`` counts a frame from cycle ``S``.

The errors found in the entries decoded in cycle ``t`` enter their queue at
the end of that cycle, and one pulse leaves at the end of every cycle in which
the queue is not empty. A pass without a lookup adds none. The queue count
``Q`` therefore follows ``Q(t + 1) = Q(t) + e(t) - 1`` while ``Q(t) > 0``,
and ``Q(t + 1) = e(t)`` otherwise, where ``e(t)`` is the number of errors
found in cycle ``t``. The pulse output is high in cycle ``t + 1`` exactly when ``Q(t) > 0``, so the
errors of profile ``i`` appear from cycle ``S + 10 + 2i`` at the earliest, and
those of the last profile no earlier than the cycle after the verdict. After a
start at most seven lookups can still add errors (three issued before ``S``
and the frame's own four), so a queue never holds more than 155 pulses.

==================  ===  =====  ==================================================
Signal              Dir  Bits   Meaning
==================  ===  =====  ==================================================
``verdict_valid``   out  1      one cycle
``verdict_token``   out  23
``verdict_kind``    out  2
``verdict_action``  out  4
``verdict_rule``    out  11
``verdict_exc``     out  3
``ecc_corrected``   out  1      one pulse per corrected entry
``ecc_double``      out  1      one pulse per double error
``bank_busy``       out  2
==================  ===  =====  ==================================================

Verdict queue and forwarder
---------------------------

Each port has a verdict queue of 16 entries, reserved in arrival order when
the gatherer opens a window. An entry is filled once by one of three writes: a
verdict from the classifier (or a ``kind`` 3 drop from the gatherer), a void
mark for a cancelled frame, or a lost mark for a window cut by a clock loss.
The forwarder acts on the head entry once it is filled.

=========  ============================================  =====================================================
Mark       Forwarder action                              Counters
=========  ============================================  =====================================================
verdict    forward: waits for room for the whole frame   ``forwarded`` or ``dropped``, and ``exceptions`` for
           in the partner's transmit buffer and copies   ``kind`` 2
           it at one word per granted cycle. Drop:
           releases it without reading
void       releases the frame without reading it         none, the frame was counted as a receive discard
lost       pops the entry, releases nothing              none, the loss counts in ``rx_clock_losses``
=========  ============================================  =====================================================

=================  ===  =====  ==========================================
Signal             Dir  Bits   Meaning
=================  ===  =====  ==========================================
``vq_reserve``     in   1      from the gatherer
``vq_tail``        out  4      index reserved by ``vq_reserve``
``vq_full``        out  1      registered, with the reservation of its cycle
                                 and without its pop
``vq_empty``       out  1      to the drain of a clock loss
``vq_write``       in   1      from the classifier, or from the gatherer's mark
                                register in a cycle without a verdict
``vq_index``       in   4
``vq_verdict``     in   20     ``{kind, action, rule, exc}``
``vq_mark``        in   2      0 verdict, 1 void, 2 lost
``head_valid``     out  1      the head entry is filled
``head_verdict``   out  20     its verdict
``head_mark``      out  2      its mark
``head_pop``       in   1      from the forwarder
=================  ===  =====  ==========================================

An entry written in cycle ``v`` raises ``head_valid`` in ``v + 1`` if it is the
head. A forwarded frame that fits in the partner's transmit buffer then issues
its first read in ``v + 2``, receives the word in ``v + 4`` after the receive
FIFO's two-cycle read latency, and writes it into the transmit buffer in
``v + 5``. The latency sum of the Specification chapter counts these four
cycles in a term of their own, ahead of the start threshold, which counts the
eight writes from ``v + 5``. A void or lost entry is popped two cycles after
``head_valid`` rises, like a drop. A void entry always finds its frame at
``forward_valid``, because the gatherer closes a frame only after its
descriptor has arrived, and the forward pointer never passes the gather
pointer. A lost entry is always the last entry of its port before the clear.
The forwarder waits two cycles after its own last write before it trusts
``tx_free_words`` again. It takes the word count of the head frame from a
register loaded in every cycle from ``forward_length``, which is one cycle
behind the head. The count is right whenever it is used, because a descriptor
is written at least two cycles before ``forward_valid`` shows it, and three
settle cycles follow every frame. A copy that a transmit reset cuts is written
to its last word, and the transmit buffer drops it.

Rule statistics
---------------

``rule_stats`` keeps a packet count and a byte count for each of the 2,048 rule
entries in one RAM of 2,048 words of 72 bits, packets in ``[31:0]`` and bytes
in ``[63:32]``. Each lane reports every verdict of ``kind`` 0 (hit) with its
rule and its ``L``, and the host reads and subtracts through the same
read-modify-write path, so no update is lost whatever meets on one rule.

====================  ===  ====  =================================================
Signal                Dir  Bits  Meaning
====================  ===  ====  =================================================
``update_valid``      in   2     one per lane, a hit verdict
``update_rule``       in   22    lane ``n`` at ``[11n+10 : 11n]``
``update_length``     in   22    ``L`` of the frame, lane ``n`` at ``[11n+10 : 11n]``
``read_request``      in   1     from ``host_core``, one cycle
``read_rule``         in   11
``read_word``         in   1     0 packets, 1 bytes
``read_valid``        out  1     one cycle, at most 8 cycles after the request
``read_value``        out  32
``subtract``          in   1     one cycle, from ``host_core``
``subtract_rule``     in   11
``subtract_word``     in   1
``subtract_amount``   in   32
``subtract_tag``      in   4     tag of the rule clear, skipped when equal to the
                                 tag of the last subtraction written back
====================  ===  ====  =================================================

The counts are not reset by any reset, so they keep their values through a
core reset, and the RAM holds zero after configuration. The tag of the last
subtraction written back (``written_tag``) is kept in the same way and is 0
after configuration. ``ipf_core`` feeds ``subtract_tag`` from
``statistics_subtract_tag`` of ``host_core``, which takes it from
``request_tag`` of ``qspi_slave`` (Host interface chapter).

MDIO master
-----------

``mdio_master`` runs on core_clk and drives ``phy_mdc`` as a data output, at
core_clk divided by ``MDC_DIVIDER`` (36 at 78.125 MHz, 2.170 MHz), so no
logic runs on MDC.

====================  ===  ====  =================================================
Signal                Dir  Bits  Meaning
====================  ===  ====  =================================================
``start``             in   1     one cycle, ignored while ``busy``
``read``              in   1     with ``start``, 1 read, 0 write
``phy_address``       in   5
``register_address``  in   5
``write_data``        in   16
``busy``              out  1
``read_data``         out  16    held from the end of the last read
``mdc``               out  1     to the pin
``mdio_out``          out  1     to the BB cell
``mdio_oe``           out  1
``mdio_in``           in   1     from the BB cell
====================  ===  ====  =================================================

SDRAM controller
----------------

``sdram_controller`` runs on sdram_clk. It initializes the SDRAM, refreshes it
and serves requests of one burst of eight 32-bit words each, at a word address
whose three low bits are zero. The SDRAM holds ``2^24`` words in four banks of
8,192 rows of 512 columns.

===================  ===  ====  ===================================================
Signal               Dir  Bits  Meaning
===================  ===  ====  ===================================================
``request_valid``    in   1
``request_ready``    out  1     the request is taken when both are high
``request_write``    in   1     1 write, 0 read
``request_address``  in   24    word address, ``[2:0]`` zero
``write_next``       out  1     the word at ``write_data`` is taken, eight per write
``write_data``       in   32
``write_mask``       in   4     one per byte lane, 1 leaves the byte unwritten
``read_valid``       out  1     eight per read, in address order
``read_data``        out  32
``initialized``      out  1     power-up sequence done, requests are served
===================  ===  ====  ===================================================

Capture writer
--------------

The capture writer takes the verdicts whose action has ``capture`` set, copies
the record into a capture FIFO of its lane from a second read port of the
window ring, and frees the ring slot when the copy is done or the record is
dropped. Ring slots of frames without capture are freed with their verdict.
On the sdram_clk side the records of both lanes are written into the ring in
the order in which they were accepted, and a host read buffer is kept filled
from ``RING_READ`` on. Its ports to the lanes, ``host_core`` and the SDRAM
controller are given in the SDRAM and capture chapter.

Table write port
----------------

The loader assembles the host's words into records and broadcasts each record
to every copy of its table, always into the shadow bank.

==================  =====  ===============================================
Signal              Bits   Meaning
==================  =====  ===============================================
``node_write``      1
``node_index``      6
``node_record``     323    packed as in the parser lane section
``profile_write``   1
``profile_index``   2
``profile_record``  160    word 0 in ``[31:0]``, masks in ``[159:32]``
``action_write``    1
``action_index``    4      0 to 3 exceptions 1 to 4, 8 to 15 ports 0 to 7
``action_record``   4
``entry_write``     1
``entry_index``     11
``entry_record``    72     data in ``[63:0]``, check bits in ``[71:64]``
``write_bank``      1      always the shadow bank
``active_bank``     1      bank taken by each new window
``tables_valid``    1
==================  =====  ===============================================

A record is written two cycles after its last host word executes: word 15 of
a node, word 4 of a profile, the action word, and word 2 of a classifier entry.
The loader registers one decoded flag per record word in the execute cycle, and
the record takes the word in the next cycle, when the host core still holds the
word's address and data.

Top level
---------

``ipf_top`` has exactly the pins of the pin plan. Port ``q`` of a bus is at
bits ``[4q+3 : 4q]`` of the 4-bit groups and at bit ``q`` of the 1-bit groups.

=================  ===  =====  =======================================
Port               Dir  Bits   Meaning
=================  ===  =====  =======================================
``ref_clk``        in   1      25 MHz oscillator
``reset_n``        in   1      board reset
``rgmii_rxc``      in   8
``rgmii_rxd``      in   32
``rgmii_rx_ctl``   in   8
``rgmii_txc``      out  8
``rgmii_txd``      out  32
``rgmii_tx_ctl``   out  8
``phy_mdc``        out  1
``phy_mdio``       io   1
``phy_reset_n``    out  2
``phy_int_n``      in   2
``sdram_clk``      out  1
``sdram_cke``      out  1
``sdram_cs_n``     out  1
``sdram_ras_n``    out  1
``sdram_cas_n``    out  1
``sdram_we_n``     out  1
``sdram_ba``       out  2
``sdram_a``        out  13
``sdram_dqm``      out  4
``sdram_dq``       io   32
``qspi_sck``       in   1
``qspi_cs_n``      in   1
``qspi_io``        io   4
``host_irq_n``     out  1
=================  ===  =====  =======================================

The wires ``core_reset_hold`` and ``tx_reset_hold`` of ``ipf_top`` are
constant zero in the image. They are marked forceable for Verilator, and the
testbench forces them to reset the core or the transmit domain alone. The
testbench also reads ``frame_start``, ``frame_token``, the ``fv_`` signals
and the ``verdict_`` signals of each lane by name.

``ipf_clocks`` holds two EHXPLLL from ``ref_clk``: one gives ``tx_clk`` (125
MHz) and ``sdram_clk`` (100 MHz), the other ``core_clk`` (78.125 MHz, below the
grade 7 target of 80 MHz, and 81.25 MHz in release 1.0). In simulation
``sim/prims`` supplies behavioural models of EHXPLLL, IDDRX1F, ODDRX1F, DELAYG
and BB, so the testbench drives only ``ref_clk``, the receive clocks and the
pins.

Reference model interface
-------------------------

The bit-exact model is a C++17 library with the header
``model/include/ipf_model.h``, used by its own command-line tool and linked
into the Verilator testbench.

.. code-block:: c++

    namespace ipf {
    struct Image {
        std::vector<uint32_t> words;                    // 0x3000 table words
        bool load(const std::string &path, std::string *error);
    };
    struct Result {
        std::vector<std::pair<int, int>> path;          // (node, offset)
        int exception;                                  // 0 to 4
        uint32_t fields[24];
        int kind;                                       // 0 hit, 1 miss, 2 exception
        int action;                                     // 4 bits
        int rule;
    };
    Result evaluate(const Image &image, int port, const uint8_t *frame, size_t length);
    }

``length`` is ``L`` with the FCS, and ``frame`` holds all ``L`` bytes. The
caller keeps frames outside 64 to 1526 bytes away from it, since the MAC
discards them.
