Specification
=============

The filter joins four network segments. Each segment is a pair of RGMII ports,
one on the left edge of the device and one on the right, and a frame received
on one port of a pair is sent out of the other only when the classifier allows
it. Segment ``k`` joins port ``k`` (left) to port ``k + 4`` (right), so the
partner of port ``q`` is ``q ^ 4``. The device is an LFE5U-85F in the CABGA756
package, speed grade 7 (grade 8 for release 1.0). The bit-exact rules for
tables, parsing, hashing, registers and host framing are in the Data formats
chapter, and the module boundaries in the Microarchitecture chapter.

Design
------

Units
~~~~~

=====================================  =====  ===========  =================================================
Unit                                   Count  Clock        Function
=====================================  =====  ===========  =================================================
RGMII MAC with FIFOs and counters      8      rx, tx       receive and transmit MAC, 4 KB receive and 4 KB
                                                           transmit FIFO, clock monitor
Header window gatherer                 2      core         gathers the windows of four ports as they arrive,
                                                           reserves verdict entries, starts committed frames
Parser lane                            2      core         three transition units, frames interleaved
Extractor                              2      core         fills the field vector from the window ring
Hash classifier                        2      core         up to four profile lookups, SECDED, verdict
Verdict queue and forwarder            8      core         puts verdicts in arrival order, copies or frees
Per-rule statistics                    1      core         packet and byte counts of 2,048 rules
Host QSPI, register file and loader    1      sck, core    register access, atomic table load
SDRAM controller and capture writer    1      sdram, core  capture ring in SDRAM
=====================================  =====  ===========  =================================================

Data path
~~~~~~~~~

The receive MAC captures RXD and RX_CTL in IDDRX1F cells on the port's own
receive clock, strips the preamble, checks length and FCS and writes the frame
with its FCS into the receive FIFO. Words are published to the core through a
written pointer once the frame has reached 64 bytes, so a runt is never seen by
the core and its words are given back at once. Every frame that was published
ends with a descriptor, committed or cancelled. A cancelled frame (bad FCS or
RX_ER, longer than 1526 bytes, no room for a word) keeps its words until the
core releases it in turn, and the MAC writes no word past byte 1526. Frames
with a bad FCS, with RX_ER, shorter than 64 or longer than 1526 bytes, or
without room in the FIFO are counted in the core domain.

Lane 0 serves the ingress of ports 0 to 3 and lane 1 that of ports 4 to 7. A
lane handles the header window of a frame, its first ``min(L - 4, 256)`` bytes,
and never the body, which stays in the receive FIFO. The gatherer gathers the
windows of the four ports while their frames are still arriving. It opens a
window when the first published word of a frame is seen, reserves the tail
entry of the port's verdict queue and a slot of the window ring, and then reads
the published words of the open windows one 8-byte beat per cycle, interleaving
the ports round robin. Each beat is written into the window ring and into the
parser's window copies at the same ring slot. Four ports deliver one word per
16 ns together and the gatherer reads one per cycle, so a window is complete
within a few cycles of its frame's commit.

The window closes on its frame's descriptor. A committed frame is then started
in a free parser slot, in the order of the closes, with the table bank active
at that moment. The parser lane walks the parse graph over the window and hands
the result on once the whole window has landed, the extractor reads the window
back from the ring and fills the field vector, and the classifier looks the
vector up under up to four profiles and writes the verdict into the reserved
entry, so verdicts of one port are applied in arrival order even though frames
finish out of order in the lane. A cancelled frame or a frame cut by a receive
clock loss never reaches the parser, and its entry is marked void or lost.
Whatever path frees a ring slot, the slot is used again only after the last
beat read for its window has been written.

The forwarder of each port acts on the head of its verdict queue. It copies a
forwarded frame into the partner's transmit FIFO at one word per granted cycle
once the whole frame fits there, frees a dropped or cancelled frame without
reading it, and pops a lost entry. Each ingress port feeds exactly one egress
port, so frame order is kept by construction. The transmit MAC starts a frame
once its start threshold or the whole frame is in its FIFO and sends it with
the original FCS.

Parse graph and classifier
~~~~~~~~~~~~~~~~~~~~~~~~~~

The host loads a graph of up to 64 nodes. Each node selects a key word, computes
its header length, checks that its bytes are present and names the next node,
and a frame takes at most 24 transitions inside its 256-byte window. A walk ends
at a terminal node or with one of the exceptions ``TRUNCATED``, ``MALFORMED``,
``WINDOW`` and ``LIMIT``. Up to four extraction descriptors per node fill the
24 slots of 32 bits of the field vector. The exact walk and extraction rules
are those of the Data formats chapter.

The classifier table holds 2,048 entries of 64 bits plus 8 SECDED check bits in
each lane, double-buffered. A lookup hashes a 17-byte key with CRC-64 and reads
two buckets of two entries in one cycle. Profiles are tried in order and the
first hit wins, a miss takes the default action of the ingress port, and an
exception takes the action set for it. The compiler places rules with two
choices and cuckoo moves, which fills to about 90%, so the rule capacity is
about 1,800 and a set that cannot be placed is refused.

A key that is not a rule's key hits an entry only when its 46-bit tag and its
profile match. A lookup compares four entries, so the probability of a false
hit is at most ``4 * 2^-46`` per profile and ``16 * 2^-46 = 2.3e-13`` per
frame. At the highest frame rate of both lanes (11.9 M frames/s) this is one
false hit in about 4.3 days, and the frame then takes that rule's action and is
counted under that rule.

Derived sizes and margins
-------------------------

Lane load
~~~~~~~~~

A port at line rate carries ``125e6 / (L + 20)`` frames per second, counting
8 bytes of preamble and 12 of gap. A lane therefore serves up to 5.952 M
frames/s (four ports of 64-byte frames).

===========  =============================================================  ============
Unit         Load per lane                                                  Clock needed
===========  =============================================================  ============
Gatherer     ``min(ceil(L / 8), 32)`` beat reads per frame, worst at 249    59.5 MHz
             bytes, and two opens or closes per frame on a path of their
             own
Parser       24 transitions and 2 more slots per frame, 3 per cycle         51.6 MHz
Extractor    at most ``ceil(wlen / 8) + 2`` cycles per frame                62.3 MHz
Classifier   ``2 P + 1`` cycles per frame for ``P`` profiles, 9 with four   53.6 MHz
===========  =============================================================  ============

The gatherer reads every published word of a window, and before the close it
cannot tell the word that holds only FCS bytes from a window word, so it reads
``min(ceil(L / 8), 32)`` beats per frame. The need
``4 * 125e6 / (L + 20) * min(ceil(L / 8), 32)`` peaks at the first length of a
step of the ceiling, ``L = 8k + 1``, where it is proportional to
``(k + 1) / (8k + 21)``. This grows with ``k`` until the cap, so the largest
value is at ``L = 249``, 1.859 M frames/s times 32 beats, or 59.5 MHz. Opens and
closes take a control path of their own, at most one per cycle, and need 11.9
MHz. The parser needs ``5.952e6 * 26 / 3``, or 51.6 MHz, because a frame holds
its slot only from its commit to the hand-off of its result. The extractor's
takes the next result only once it is idle, one cycle after its last ring read,
and loads it in the cycle after that, so a frame of ``B`` beats holds it for
``B + 2`` cycles. Its need ``4 * 125e6 / (L + 20) * (ceil((L - 4) / 8) + 2)``
peaks at ``L = 253``, 1.832 M frames/s times 34 cycles, or 62.3 MHz.

The read port of a receive FIFO is shared by the gatherer and the forwarder of
its port. The gatherer reads a port at most in every other cycle, so the
forwarder is granted at least one cycle in two. Together they read
``min(ceil(L / 8), 32) + ceil(L / 8)`` words per frame, which peaks at
``L = 249`` with 64 words per 269 byte times, 29.7 MHz.

The classifier reads the field vector in place in the extractor's output
register, and a frame's last beat loads that register in the third edge after
the extractor reads it. The classifier therefore raises ``fv_release`` three
cycles before it takes a frame, the extractor reads the next frame's last beat
from then on, and the next field vector is loaded in the edge of the
handshake. Verdicts are then at least ``2 P + 1`` cycles apart, two cycles for
each of ``P`` lookups and one to start, and 5 apart for a frame with a single
pass, whose release comes in its first hold cycle. With four profiles at 64
bytes this is ``5.952e6 * 9``, or 53.6 MHz. The ``drift_64`` scenario of the
full-rate runs measures a shortest verdict spacing of 9 cycles in both lanes.

At the 78.125 MHz of release 2.0 the extractor has a margin of 1.25
(``78.125 / 62.3``), the gatherer one of 1.31, the classifier one of 1.46 and
the parser one of 1.51. At the grade 7 target of 80 MHz these are 1.28, 1.34,
1.49 and 1.55, and at the 81.25 MHz of release 1.0 they are 1.30, 1.37, 1.52
and 1.57. At 90 MHz the classifier's margin is 1.68. Every lane load lies below
the 76.9 MHz of the host bus, which is therefore the floor of the core clock,
above the 71.2 MHz of the latency limit below.

Latency
~~~~~~~

No forwarded frame may wait more than 4 us beyond store-and-forward of its own
length and of the frames ahead of it on the same egress port. The wait starts
when the frame's last word is committed in the receive FIFO and ends when its
first byte leaves the transmit MAC, less the time spent sending frames ahead of
it. The bound below holds at every core clock of 71.2 MHz or more, so it covers
release 2.0 at 78.125 MHz, the grade 7 target of 80 MHz, release 1.0 at
81.25 MHz and the grade 8 target of 90 MHz.

Because windows are gathered while their frames arrive, only the last beats of
a window remain at the commit. When the gatherer keeps up with a port, the
last window word is written at the latest 16 ns before the commit and the word
before it at least 40 ns before that word. The gatherer sees the published
pointer after five cycles, two in the synchronizer, one in the frozen copy, one
in its own input register and one in its registered flag of words left. A read
then waits up to four cycles in the round robin and one in the request
register, the beat is written three cycles after the request and the read
stage sees it one cycle later. The last beat is then usable 11 cycles after
the synchronized commit at 78.125, 80, 81.25 and 90 MHz.

The gatherer falls behind after the publish burst. A frame's first 8 words are
published together once byte 64 is written, one per rx_clk cycle from 520 ns
after its first byte, and each later word 64 ns after the one before. When the
four ports of a lane start frames together, the round robin serves each of them
once in four cycles, so beat ``b`` of a window is requested at the latest
``520 ns + 9 T + 4 b T`` after the frame's first byte (five cycles to see the
pointer, three for the port's place in the round robin and one for the request
register), as long as the reads stay behind the published words. That holds to
the last beat of every window at 78.125, 80 and 81.25 MHz, and up to beat 25
at 90 MHz.
A window of ``B`` beats (``B = ceil((L - 4) / 8)``, at most 32) ends in the
frame's last word, written ``8 L`` ns after the first byte, and the descriptor
follows 16 ns later. Its last beat is therefore usable

``X = 504 ns / T + 6 + 4 B - 8 L ns / T``

cycles after the synchronized commit. A burst delays the last beat but leaves
fewer beats to extract, so the latency depends on ``X + B``, which is largest
at the shortest frame of each ``B``, ``L = 8 B - 3``, where it is
``528 ns / T + 6 + B (5 - 64 ns / T)``. Above 78.125 MHz (``T`` below 12.8 ns)
this falls with ``B`` and the worst case is ``B = 9`` (69-byte frames), with
``X + B = 51 - 48 ns / T``, 46.7 at 90 MHz, 47.1 at 81.25 MHz and 47.2 at 80
MHz. Below 78.125 MHz it rises with ``B`` and the worst case is ``B = 32``
(253-byte frames), with ``X + B = 166 - 1520 ns / T``. At 78.125 MHz itself the
factor of ``B`` is zero, and every ``B`` gives ``528 / 12.8 + 6 = 47.25``, the
value of both formulas there (``51 - 3.75`` and ``166 - 118.75``). Frames of 64
to 68 bytes, whose whole window is in the burst, reach at most
``46 - 8 ns / T``, and frames whose reads catch up before their last beat reach
at most the 11 cycles above plus 32 beats.

Results leave the parser in the order of ``frame_start``, which is the order of
the closes, and the extractor takes them one at a time. The extraction of a
frame ``f`` therefore ends no later than the latest, over the frames ``j``
closed no later than ``f``, of the time ``j`` is ready plus the extraction of
``j`` to ``f``. A port's frames take at least ``(L + 16) * 8`` ns each (an
8-byte gap), and bring at most ``ceil((L - 4) / 8) + 2`` cycles of extraction,
so the four ports bring at most 64.7 M cycles/s (at 69 bytes), less than the
core clock.
The latest term is then at ``j`` closed together with ``f``, and it holds the
frames of the other three ports closed with ``f`` plus ``f`` itself, 34 cycles
each at most. The table takes the worst ``X + B`` of any frame together with
three full extractions of 34 cycles, which covers every mix of lengths.

A parser slot is free at every close in this bound. A close that finds the nine
slots full waits for the tenth frame back to leave, but ten frames from four
ports include three of one port, so that frame closed at least two frame times,
1,280 ns or 100 cycles at 78.125 MHz, before ``f``. ``f`` is then ready no
later than that frame's hand-off plus 75 cycles, which is earlier, counted from
``f``'s own close, than the hand-off bound of the earlier frame, so the wait
never sets the bound.

A result is handed to the extractor only once every beat of its window has
landed (Parser lane, Microarchitecture chapter). The parse term below already
starts at the last beat, so this rule adds nothing to the bound, and a walk
that ends early waits for its window like one that reads the last beat.

The terms below are for the parser lane as built, a three-cycle select loop
with nine slots (``k = 3``), and for the extractor, classifier and forwarder
cycles given in the Microarchitecture chapter.

=============================================================  ======  =========  ======  ==========
Term                                                           90 MHz  81.25 MHz  80 MHz  78.125 MHz
=============================================================  ======  =========  ======  ==========
Commit pointer synchronized into core_clk                      3       3          3       3
Last window beat usable after the sync, own extraction         47      48         48      48
Parse after the last beat, ``24 k + 2``                        74      74         74      74
Result register and the extractor's load cycle                 2       2          2       2
Extraction of the frames of the other three ports, 34 each     102     102        102     102
Extractor pipeline to ``fv_valid``                             4       4          4       4
Extractor output held by the previous frame's lookups          5       5          5       5
Classifier, ``fv_valid`` to ``verdict_valid``, ``2 n + 7``     15      15         15      15
Verdict queue and forwarder to the first transmit write        4       4          4       4
Forwarder behind gatherer reads on the shared read port        8       8          8       8
Start threshold of the transmit MAC                            8       8          8       8
Total                                                          272     273        273     273
=============================================================  ======  =========  ======  ==========

The second term is ``X + B`` above. The extractor's pipeline takes the ring
read of the last beat, the byte capture, the field register and the output
register. The previous frame holds the output register for its ``2 n + 1``
cycles from the start, but its release lets the last beat be read four cycles
before the handshake, so the held term is ``2 n - 3``. The classifier term is
that of four profiles. The verdict queue term holds the cycle in which the
entry is written, the forwarder's start and the two-cycle read latency of the
receive FIFO (Verdict queue and forwarder, Microarchitecture chapter), and the
start threshold counts the eight writes that follow.

The transmit pointer reaches tx_clk in three more tx_clk cycles, 24 ns, so the
bound is ``N * T + 24 ns`` for a total of ``N`` cycles of period ``T``, at
78.125 MHz ``273 * 12.8 ns + 24 ns = 3,518.4 ns``. At 78.125 MHz and below the
total is ``225 + ceil(166 - 1520 ns / T)``.

============  ============  ============  ==================
Core clock    Total cycles  Bound         Margin to 4 us
============  ============  ============  ==================
90 MHz        272           3.05 us       0.95 us
81.25 MHz     273           3.384 us      0.616 us
80 MHz        273           3.44 us       0.56 us
78.125 MHz    273           3.518 us      0.482 us
71.2 MHz      283           4.00 us       0.001 us
============  ============  ============  ==================

The floor is therefore 71.2 MHz, where ``X + B`` is 57.8 and ``4 * T`` is
still below 64 ns, and the lane loads and the extractor's 64.7 MHz of the bound
lie below it. At 71.1 MHz the total is still 283 cycles and the bound 4.004 us.
The gatherer reads a port at most in every other cycle, so while the forwarder
writes its first 8 words it loses at most 8 cycles. Four frames that commit
together reach the extractor together, so the sum carries the 102 cycles of
the other three ports in extraction.

The parse is not started before the commit. Walking the arrived part of a
window early would not lower this bound, which already assumes that every
transition waits for the last beat, and it would hold a parser slot through the
reception of the frame. For 64-byte frames at line rate on four ports that is
``5.952e6 * (37 + 11 + 78) / 78.125e6``, about 9.6 slots on average at 78.125
MHz, more than the lane has, against 6.8 when the slot is taken at the commit.
It would also need a truncation rule for the final ``wlen``, which is known
only at the end of the frame. The testbench measures the latency of every
frame.

Window gather protocol
~~~~~~~~~~~~~~~~~~~~~~

The gather, the commit and the cancel of a frame meet in the window ring, the
parser's window copies, the verdict queue and the receive FIFO's release
pointer, so their order is fixed as follows and checked by the model
``models/early_gather.m``.

* Every frame that publishes a word gets exactly one verdict entry, in arrival
  order, and every descriptor is released by exactly one head entry. A
  committed frame's entry takes its verdict, a cancelled frame's entry is
  marked void and releases the descriptor without a copy, and a window that a
  receive clock loss cuts before its descriptor is marked lost and pops
  without a release, because that frame has no descriptor.
* A frame enters the parser only at its commit, so no verdict, rule count or
  capture record is ever made for a cancelled frame, and no verdict can be
  written into an entry after it was voided.
* Words after the last descriptor taken belong to one open frame. The next
  frame of a port is opened only after the previous one has closed. The
  published pointer of a frame shorter than 72 bytes can still be up to 8
  words behind its end when its descriptor arrives, and the two pointers are
  synchronized apart, so the core may take the descriptor first. While the
  synchronized published pointer lies behind the end of the last descriptor
  taken, the next frame has no readable word and is not opened.
* A result is handed to the extractor only once the beat count of its ring
  slot has reached ``ceil(wlen / 8)``, counting beats written before the
  hand-off cycle, and the extractor reads a beat no earlier than the cycle
  after the hand-off. A walk that ends before its window is complete, at a
  terminal node or with an exception, therefore waits, and the extractor never
  reads a row that a beat has yet to fill.
* A ring slot is released by the verdict or the capture writer, or by the
  gatherer for a cancel, a cut or a ``kind`` 3 drop. It returns to the free
  list only when it has been released, the read path has no read left to issue
  for its window, and its last beat was written in an earlier cycle, which is
  four cycles after the last read. A late beat would otherwise raise the beat
  count of the next window on that slot and let the parser or the extractor
  take a beat of the wrong frame. If ``window_open`` and a ``beat_write`` of
  one slot ever fall in one cycle, the clear wins and the count is zero. The
  return rule keeps them apart, and the new window's own beat overwrites the
  row before the count covers it.
* Marks and ``kind`` 3 drops reach the verdict queues through one mark
  register, which writes in the first cycle without a classifier verdict. A
  cancel or a cut is taken, and ``frame_start`` takes the ``kind`` 3 path,
  only in a cycle in which the register is empty or is written, and in a cycle
  where the control path and ``frame_start`` both want it the control path
  goes first. At most one mark therefore waits, and ``ring_release`` carries
  at most one request per cycle. A classifier gives at most one verdict per
  frame, so the wait ends once the frames already in the lane have passed.
* A frame takes its table bank at ``frame_start``. Half-gathered windows hold
  no bank, so a swap never waits for a window and never reaches one.
* While a port's pointers are frozen by a clock loss, a window is opened only
  on a frame whose descriptor has arrived. The drain after the loss ends when
  the gatherer has no open window on the port, no beat of the port is in
  flight, the verdict queue is empty and the forward pointer has reached the
  frozen descriptor tail. The forward pointer never passes the gather
  pointer, so every frozen descriptor has then been taken and no frame is left
  to open, and no open can meet the clear of the read side.

The model runs one lane with two ports, two parser slots, two verdict entries
per port and two ring slots, with three frames on the port whose clock may stop
and two on the other, windows of two beats, one beat read in flight and one
table swap, before which every frame takes a ``kind`` 3 drop. Crossings take
any delay, every frame may commit or cancel, and the clock of port 0 may stop
at any step and return once its drain is over. The first frame of port 1
publishes all its words at once after its end, so that its descriptor may
arrive first, a walk may end after the first beat of its window, marks wait for
the verdict queue in the mark register, and the drain is judged one step before
the read side is cleared. It checks that verdicts of a port are applied in
arrival order and each to its own frame, that a cancelled frame never reaches
the transmit side, that no beat is read before its word is written, that
neither the parser nor the extractor reads a beat of another frame or one not
yet written, that no frame reads the bank the host writes, that no window or
entry of a port is left at the clear, that every slot and entry is released
once all frames are resolved, and that nothing deadlocks. It leaves out the
window contents and the walk itself, the capture writer's hold on ring slots,
the FCS-only beat and the 64-byte publish threshold on the other frames, which
only delay events the model already lets come late, a second loss on a port,
core resets and the pacing of the round robin, which the latency bound above
covers. Ring and parser slots are scalarsets, so states that differ only in
their numbering count once. ``make model`` checks the model in three parts,
which the Protocol models chapter gives with the one combination of runs that
they leave out. The model rejects nine faulty variants: a ring slot freed at
the cancel (``early_gather_stale_beat``), the bank taken at the open
(``early_gather_open_bank``), a cut window marked void
(``early_gather_lost_void``), a published pointer behind the frame start read
as a whole window (``early_gather_behind_published``), a result handed out
before its window is complete (``early_gather_early_handoff``), a ``kind`` 3
drop that frees its slot while reads remain
(``early_gather_free_before_reads``), a slot returned as its last beat lands
with the beat counted (``early_gather_open_meets_beat``), a second mark that
overwrites a waiting one (``early_gather_mark_overwrite``) and an open on an
undescribed frame during the drain (``early_gather_open_in_drain``).

Receive and transmit FIFOs
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each FIFO holds 4 KB, 512 words of 64 bits. A receive FIFO keeps a committed
frame of up to 1,528 bytes (whole words) until its copy ends. Meanwhile the
next frame arrives, ``4 us * 125 MB/s = 500`` bytes during the latency and 382
bytes during the copy of 191 words at 78.125 MHz, about 2.4 KB in all. The copy
takes 3.06 us there (``191 * 12.8 ns / (1 - 12.8 / 64)``), because the gatherer
may take every other cycle of the read port while words of the next frame
arrive, one per 64 ns. The rest covers the time a forwarder waits for room in
the partner's transmit FIFO.

A cancelled frame keeps its words until its void entry reaches the head of the
verdict queue, and only frames of 64 bytes or more are published, so a
cancelled frame takes no more room and no more descriptors than a committed
frame of its length. The MAC writes no word past byte 1526, so an oversize
frame holds at most 191 words. A runt writes at most 8 words and gives them
back at its end. Each published frame takes one of the 32
descriptors, which cover the 21 us in which 64-byte frames at line rate can
arrive, several times the time a frame waits in the FIFO.

The forwarder starts a copy only when the transmit FIFO has room for the whole
frame, so a transmit FIFO holds at most the frame being sent and the next one,
3,056 bytes. The transmit MAC starts a frame when 8 words are present or the
whole frame is. The gatherer takes at most every other cycle of the read port,
so the forwarder writes a word at least every two cycles, 25.6 ns at 78.125
MHz, against one word per 64 ns on the wire, and a started frame never
underruns.

A link partner may send up to 200 ppm faster than tx_clk (100 ppm on each
side). The path then gains ``125e6 * 200e-6 = 25,000`` bytes/s, and the free
space of the two FIFOs, about 6 KB, would fill in 0.24 s at full load. To avoid
this, the transmit MAC shortens the gap after a frame from 12 bytes to 8 when,
at the last byte of that frame, its FIFO holds 192 words (1,536 bytes) or more
of the following frames. In normal operation at most one following frame of
up to 1,528 bytes is present, below the level. An 8-byte gap raises the egress
rate by ``4 / (L + 16)``, at least 2,594 ppm at 1526 bytes, so the level is
held for any drift up to that figure.

SDRAM and capture
~~~~~~~~~~~~~~~~~

The SDRAM moves 32 bits at 100 MHz, 3.2 Gb/s, or 2.24 Gb/s at 70% efficiency,
for capture writes and host reads together. A capture record is 16 bytes of
header and up to 256 captured bytes, so flagging every frame of 260 bytes on
all ports would need 7.8 Gb/s. A record is therefore written only when room for
the whole record is reserved in the capture FIFO before the copy starts. A
record that finds no room, the SDRAM in reset or the ring full is dropped at
once, counted in ``CAPTURE_DROPS`` and ``capture_drop``, and its window slot is
freed, so capture never stalls forwarding.

The controller as built keeps a row open across sequential bursts and loses
12 clocks to each refresh every 750 clocks, so sequential record writes reach
98.4% of the raw rate and writes mixed with host reads at the QSPI rate at
least 91.4%, above the 70% that the requirements assume. The derivation from
the controller's command schedule is in the Bandwidth section of the SDRAM and
capture chapter. The budget for capture is therefore the ring writer's, 2.73
Gb/s or more, and a flood beyond it fills the capture FIFOs and is dropped
there.

Clock networks
~~~~~~~~~~~~~~

Thirteen primary clocks are used: eight receive clocks, tx_clk, sdram_clk, the
SDRAM capture clock, core_clk and qspi_sck. ref_clk feeds the two PLLs without a
primary network. The limit is 14 of the 16.

Memory and logic
~~~~~~~~~~~~~~~~

The table counts the cells of the release 1.0 netlist, which ``make synth``
builds from the RTL of 2388688 (the netlist of 726a391), as ``make
unit-sizes`` reports them (``synth_ecp5 -nowidelut``). LUTs are the LUT4
cells plus two for each CCU2C carry cell, which holds two LUT4s, and both are
also given alone. The slice multiplexers PFUMX and L6MUX21, which the parser
units instantiate, hold no LUT and are not counted. FF counts TRELLIS_FF, LUT
RAM counts TRELLIS_DPR16X4 (16 x 4 each) and EBR counts DP16KD. These are
cells before packing, so they are not comparable with the packer's
TRELLIS_COMB count. The estimates are those of the customer's requirements,
with the parser EBRs derived below.

The second release may grow each unit by at most a tenth in each of its LUT,
flip-flop, LUT RAM and EBR counts. The limit columns are these counts times
1.1, rounded down, and the LUT limit applies to LUT4 and CCU2C together, as
LUTs. ``make unit-sizes`` compares the netlist of ``make synth`` with them and
fails if any row is over. The counts and limits are kept in
``scripts/unit_limits.json``, which ``scripts/unit_sizes.py --write-limits``
wrote from this netlist, and the table below is printed from that file by
``scripts/unit_sizes.py --table``. Counts of earlier commits are in the unit
size record (``runs/unit-sizes``).

===================================  =====  ======  =====  ======  ========  ======  ======  ======  =======  =======  ===  ========  =====
Unit                                 Count  LUT4    CCU2C  LUTs    LUTs      LUTs    FF      FF      LUT RAM  LUT RAM  EBR  EBR       EBR
                                                                   estimate  limit           limit            limit         estimate  limit
===================================  =====  ======  =====  ======  ========  ======  ======  ======  =======  =======  ===  ========  =====
RGMII MAC, verdict queue, forwarder  8      9,109   1,768  12,645  16,000    13,909  10,305  11,335  440      484      32   32        35
Host QSPI and loader                 1      1,153   71     1,295   1,500     1,424   1,337   1,470   0        0        0    0         0
Header window gatherer               2      2,294   190    2,674   3,000     2,941   1,082   1,190   12       13       8    4         8
Parser lane and extractor            2      23,685  932    25,549  18,000    28,103  16,024  17,626  300      330      78   78        85
Hash classifier                      2      7,034   16     7,066   7,000     7,772   3,286   3,614   118      129      32   32        35
Per-rule statistics                  1      414     48     510     1,500     561     613     674     0        0        8    8         8
SDRAM controller and capture writer  1      2,024   558    3,140   2,700     3,454   2,450   2,695   100      110      4    4         4
MDIO master                          1      66      19     104               114     85      93      0        0        0              0
Top level, core and lane logic       1      20      0      20                22      1,212   1,333   0        0        0              0
Unattributed                                3       0      3                         1               0                 0
Total                                       45,802  3,602  53,006  49,700    58,300  36,395  40,030  970      1,066    162  158       175
===================================  =====  ======  =====  ======  ========  ======  ======  ======  =======  =======  ===  ========  =====

The device has 83,640 LUTs and 208 EBRs, and no multipliers are used. The
EBRs hold the following.

=====================================  ====  ==================================================
Unit                                   EBRs  Contents
=====================================  ====  ==================================================
RGMII MAC, verdict queue, forwarder    32    receive and transmit FIFO of each port, 512 x 72
Header window gatherer                 8     window ring of each lane, 16 windows of 256 bytes,
                                             two copies of 512 x 64
Parser lane and extractor              78    node table select fields, 7 per transition unit,
                                             key and length windows, 4 per transition unit,
                                             and descriptor copies, 2 per transition unit
Hash classifier                        32    2 x 2,048 x 72 per lane
Per-rule statistics                    8     2,048 x 72
SDRAM controller and capture writer    4     capture FIFO of each lane, 512 x 72
=====================================  ====  ==================================================

The parser's estimate of 78 EBRs replaces the 32 of the requirements and is
derived from the lane as built. Each transition unit reads the select fields
of one node record per cycle, 228 bits, and a 512 x 36 EBR gives 36 bits per
read, so the records of both banks (128 records) take ``ceil(228 / 36) = 7``
EBRs side by side. The unit's key and length windows are two copies of 64 bits
by 512 rows, one per read port, of two EBRs each, and its copy of the
extraction descriptors beside the extractor takes 2 EBRs for 64 bits. A unit
therefore takes 13 EBRs, and the six units of the two lanes 78. The estimate
becomes ``112 - 32 + 78 = 158`` EBRs, and the second copy of the window ring,
kept for the capture writer, brings the count to 162 of 208.

Counting
^^^^^^^^

Each row takes the instances below and everything inside them. The instance
paths are those of the flattened netlist, where ``k`` is a port and ``n`` a
lane.

=====================================  ================================================================
Unit                                   Instances
=====================================  ================================================================
RGMII MAC, verdict queue, forwarder    ``ports[k].u_port``, ``u_core.ports[k].u_verdict_queue``,
                                       ``u_core.ports[k].u_forwarder``
Host QSPI and loader                   ``u_qspi``, ``u_core.u_host_core`` with its ``u_loader``
Header window gatherer                 ``u_core.lanes[n].u_lane.u_gatherer``, ``u_core.lanes[n].u_lane.u_ring``
Parser lane and extractor              ``u_core.lanes[n].u_lane.u_parser``, ``u_core.lanes[n].u_lane.u_extractor``
Hash classifier                        ``u_core.lanes[n].u_lane.u_classifier``
Per-rule statistics                    ``u_core.u_rule_stats``
SDRAM controller and capture writer    ``u_sdram``, ``u_sdram_io``, ``u_capture``
MDIO master                            ``u_core.u_mdio``
Top level, core and lane logic         the logic of ``ipf_top``, ``ipf_core`` and ``lane`` outside their instances,
                                       ``u_clocks``,
                                       and the reset synchronizers ``u_core_power_on``, ``u_core_reset``,
                                       ``u_tx_reset``, ``u_sdram_reset``, ``u_core.u_host_reset`` and
                                       ``u_core.lanes[n].u_reset``
=====================================  ================================================================

The MDIO master and the top level have no estimate. Nearly
all flip-flops of the top level row are the table write registers of
``ipf_core``, 587 per lane (node, profile, action and entry records with their
strobes, indices and bank), which are kept so that the two lanes do not share
them.

A cell name after ``synth_ecp5`` starts with an instance path only when the net
that yosys named it after belongs to that instance, and a net at a unit
boundary often carries the name of the neighbour. In this netlist the name
prefix points into another row for 1,188 LUT4, 147 CCU2C and 525 flip-flops,
and 402 LUT4, 67 CCU2C and 428 flip-flops have no instance path at all (for
example the logic behind ``host_irq_n``, which lies in ``host_core``). The
count therefore places each cell as follows.

1. A flip-flop, carry or LUT cell whose ``src`` attribute names an RTL file
   goes to the row of that module's instances. Where the module has instances
   in several rows (the synchronizers and RAM wrappers of ``rtl/lib``), it goes
   to the instance that shares the longest path with its name.
2. Block RAM, LUT RAM and flip-flops without an RTL source go by the instance
   path that starts their name.
3. A LUT4 has no RTL source after ABC, so it goes to the row of the
   flip-flops, carry cells and RAMs that it drives, directly or through other
   LUTs. Where those lie in more than one row, it goes to the one of them that
   also drives it, and failing that to the one its name points into.
4. A cell that none of these places is counted as unattributed.

Applied alone to the 3,598 LUT and carry cells that step 1 places, the fanout
rule of step 3 gives the same row for 3,543 of them, another row for 8, and
more than one row for 47. The single unattributed
flip-flop is the last stage of the power-on reset synchronizer
``u_core_power_on``, whose name is the top-level net ``core_power_on_reset``
and whose module is used in several rows.
``make unit-sizes`` fails if more than 1% of the cells of any type are
unattributed, if a cell type or an instance is outside the table, or if the
rows do not add up to the netlist. ``make unit-sizes-selfcheck`` plants each of
these faults in a small netlist (``tests/cases/unit_sizes``) and requires the
count to refuse it.

Units over their estimate
^^^^^^^^^^^^^^^^^^^^^^^^^

The parser lane and extractor take 25,549 LUTs against 18,000. The LUTs can be
traced to the registers that they load (``scripts/unit_sizes.py --registers
parser``), and four groups make up 18,377 of them in the two lanes.

================================================  ======  ======  ==========================================
Registers                                         LUTs    FF      Logic
================================================  ======  ======  ==========================================
``fields`` (extractor)                            7,992   1,549   byte select and end address compare of
                                                                  each of the 96 field bytes of a lane
``u_directory.slot[g].entries``                   5,803   4,752   directory entry load from the node's four
(``parser_directory``)                                            extraction descriptors
``u_directory.chosen`` (``parser_directory``)     3,738   534     registered 9:1 choice of the 267-bit
                                                                  result of a finished slot
``table_select`` (parser lane)                    844     456     node record rewrite on a table write
================================================  ======  ======  ==========================================

The capture stage of the extractor lets every field byte take any byte of the
64-bit beat. Each of the 1,536 field bits of the two lanes therefore has its
own 8:1 multiplexer, built after a 32-bit rotate computed once per field slot,
and with ``-nowidelut`` these are trees of LUT4. For each of the 24 directory
entries, ``parser_directory`` decodes which of the node's four descriptors
names it (``entry[e]``), and each of the nine slots of a lane keeps its own
264-bit directory, because each transition unit records one node per cycle
into three slots of its own. The three-cycle select loop (Parser lane,
Microarchitecture chapter) needs nine slots per lane, where the two-cycle loop
of the estimate had six. A finished slot's directory then passes a single
registered 9:1 choice into the result. Each lane also rewrites every node
record as it is written, so that a transition which can never match is
replaced by the first usable one.

Copies kept for timing are mostly flip-flops. They are 24 copies per lane of
the extractor's capture stage controls (``slot_controls``, 13 bits each, with
their beat increment), eight of its field vector load enable
(``output_fields``), two of each parser unit's key word (``key_word_s``,
``key_word_copy_s``) and of its ring slot (``key_ring``, ``length_ring``), and
three of the one-hot ``slot_select`` in ``parser_directory``. The node table
also keeps the key word, length offset and span of every record in LUT RAM
(``offset_table``), which is 288 of the row's 300 TRELLIS_DPR16X4.

The SDRAM controller and capture writer take 3,140 LUTs against 2,700. The
controller itself (``sdram_controller``, ``sdram_io``) takes 330 of them and
the capture path 2,713, and 97 LUTs load registers in more than one of its
files. Its core side is built once per lane. There are two copy engines
(``capture_copy``, 744 LUTs together), each with a 16-entry job queue, and two
capture FIFOs whose Gray pointers cross in both directions. On the SDRAM side
``capture_sdram`` (996 LUTs) takes the records of both FIFOs in sequence
number order into two word queues and keeps the host read buffer.
``capture_core`` (973 LUTs) holds the ring position, sequence number and FIFO
pointers twice, committed and reserved, and computes every cycle the room left
in the ring and in each FIFO for each lane. The registered ``fits`` flags alone
are loaded by 362 LUTs.

The header window gatherer uses 8 EBRs against 4, and its LUTs are within the
estimate. The window ring is read by the extractor and by the capture writer,
and a DP16KD in the 36-bit mode of ``ram_sdp`` has one write and one read port,
so the ring is written into two copies (``u_ram`` and ``u_capture_ram``).

Clocks and resets
-----------------

Clock domains
~~~~~~~~~~~~~

==============  ================  ===================================  ==============================================
Clock           Frequency         Source                               Contents
==============  ================  ===================================  ==============================================
rx_clk 0 to 7   125 MHz, 100 ppm  RXC pin of each PHY                  receive MAC, receive FIFO write side
tx_clk          125 MHz           I/O PLL, CLKOP                       transmit MACs, transmit FIFO read sides
sdram_clk       100 MHz           I/O PLL, CLKOS                       SDRAM controller
capture clock   100 MHz           I/O PLL, CLKOS2, lagging sdram_clk   SDRAM read data capture registers only
core_clk        78.125 MHz        core PLL, CLKOP                      lanes, forwarders, statistics, register side
qspi_sck        up to 50 MHz      host                                 QSPI shift and command logic
ref_clk         25 MHz            oscillator                           PLL reference only
==============  ================  ===================================  ==============================================

core_clk runs at 78.125 MHz. The grade 7 target is 80 MHz, which the routes of
three restructured trees miss on the committed seed, so it is listed as not
met. A setting below the target may not fall below the floors of 76.9 MHz (host
bus) and 71.2 MHz (latency sum) derived in this chapter. 78.125 MHz is the
highest core PLL setting below 80 MHz whose output is a whole number of kHz,
which ``CORE_CLK_KHZ`` and every testbench of the flow need. The PLL also gives
79.17 and 78.57 MHz, but 79,166.67 and 78,571.43 kHz are not whole. Release 1.0
runs core_clk at 81.25 MHz on grade 8, the highest core PLL setting that its
committed seed and another seed meet, because no route of its RTL meets the
grade 8 target of 90 MHz.

No logic runs on a divided clock. MDC is a data output of the MDIO master,
which toggles it from core_clk.

PLL settings
~~~~~~~~~~~~

======  ======  ======  ========  =========  ===========  =======  ===========
PLL     Output  MHz     CLKI_DIV  CLKFB_DIV  Output DIV   VCO MHz  Phase (deg)
======  ======  ======  ========  =========  ===========  =======  ===========
I/O     CLKOP   125     1         5          4            500      0, feedback
I/O     CLKOS   100                          5                     0
I/O     CLKOS2  100                          5                     266 to 385
Core    CLKOP   78.125  8         25         8            625      0, feedback
======  ======  ======  ========  =========  ===========  =======  ===========

``ecppll -i 25 -o 78.125`` gives the core PLL as listed, with a 3.125 MHz phase
detector (``25 / 8 * 25 = 78.125``) and a VCO of ``78.125 * 8 = 625`` MHz. The
grade 7 target of 80 MHz takes ``CLKI_DIV`` 5, ``CLKFB_DIV`` 16 and an output
divider of 7 (560 MHz VCO), and release 1.0 set 81.25 MHz with ``CLKI_DIV`` 4
and ``CLKFB_DIV`` 13. For the I/O PLL, ``ecppll -i 25 -o 125 --clkout1 100``
keeps the highest VCO for the primary output, 625 MHz, where 100 MHz is not an
integer division and it offers 104.167 MHz instead. The I/O PLL is therefore
set by hand to a 500 MHz VCO, the only common multiple of 125 and 100 MHz in
the 400 to 800 MHz range, with the 25 MHz reference undivided. The capture
phase is derived in the SDRAM budget below. ref_clk enters on the dedicated
input of the PLL in the upper left corner (ball B3), and the I/O PLL must be
placed there because its outputs time the RGMII transmit and SDRAM pins. The
core PLL then takes the reference through fabric routing, which adds jitter
only to core_clk.

Resets
~~~~~~

Each domain has its own reset, asserted asynchronously and released
synchronously by ``reset_sync``. The receive MAC with the write side of its
FIFO, and the rule statistics, write memories whose contents outlast the
reset, so they take it on clock edges instead (``reset_sync_clocked``), where
it cannot cut a write. The power-on reset is asserted while
``reset_n`` is low or either PLL is unlocked, so a PLL that loses lock in
operation resets every domain and the filter starts again from its power-up
state. A PLL out of lock gives no bound on the period of its outputs, and the
state that a core reset keeps (``active_bank``, ``tables_valid``, the sticky
bits) is clocked by core_clk. Both PLLs also take the same ``ref_clk``, so a
loss of lock of one usually means that the other is at risk too. The host finds
``tables_valid`` clear and loads the tables again.

The host handshake, the held request, a held read-and-clear subtraction and the
flag of a clear in flight have no reset, so they outlast the power-on reset
too. A request in flight at the power-on reset is answered failed once the core
runs and sets ``request_failed``, and a read-and-clear subtraction that was in
flight is sent again. No new request leaves the QSPI slave from the power-on
reset until two SCK edges after its release.

In the image, a receive domain is reset alone by its clock monitor and the
QSPI transaction state by chip select. The transmit, core and SDRAM domains
have no reset of their own outside the power-on reset. What a reset of each of
them alone does is still specified below, and the testbench applies it through
the hold wires of ``ipf_top``. Every interface is closed while the logic
behind it is in reset. A receive FIFO accepts no frame, a transmit FIFO
reports ``tx_ready`` low, the host bus answers ``in_reset`` and the capture
FIFO accepts no record.

=============  ================================  ================================================  ================================================
Reset          Source                            Inside the domain                                 What the neighbours see
=============  ================================  ================================================  ================================================
Power-on       ``reset_n`` low, a PLL unlocked   every domain held, register counters and sticky   PHYs held in reset, TX_CTL low, CKE low, QSPI IO
                                                 bits cleared, ``active_bank`` and                 released, ``host_irq_n`` high, no new host
                                                 ``tables_valid`` cleared, host handshake kept     request taken
rx_clk ``q``   clock monitor, power-on           receive MAC and FIFO write side on rx_clk edges,  core: descriptor tail and written pointer frozen
                                                 the frame in progress is lost                     (``freeze``), open window cut, frames drained,
                                                                                                   ``port_status[1]`` set, other ports nothing
tx_clk         power-on, ``tx_reset_hold``       transmit MACs, transmit FIFO read sides, an       core: ``tx_ready`` low until both pointers of
                                                 open frame ends with TX_ER                        every transmit FIFO are cleared
core_clk       power-on, ``core_reset_hold``     lanes, verdict queues, forwarders, statistics     receive sides held until pointers agree, transmit
                                                 pipeline, register side, loader assembly          FIFOs cleared, host sees ``in_reset`` and
                                                                                                   ``failed``, capture FIFO write side held
sdram_clk      power-on, ``sdram_reset_hold``    SDRAM controller, capture FIFO read side, ring    core: capture FIFO write side and ring pointers
                                                 pointers, host read buffer                        held, records dropped, ``ring_flushed`` set
qspi_sck       ``qspi_cs_n`` high                bit counter, command, address, partial word       core: nothing
=============  ================================  ================================================  ================================================

The following rules apply to a reset of one domain alone.

* A reset of core_clk or tx_clk alone clears both pointers of every transmit
  FIFO under a handshake. The side that is not in reset clears its own pointer
  and its synchronized copy of the other, the transmit MAC ends any open frame
  on the wire with TX_ER, and ``tx_ready`` rises only when both sides report
  clear. No stale frame is sent again. A frame whose copy is cut is counted in
  ``forwarded`` of its ingress port and never in ``tx_frames``.
* A core reset clears the read side of every receive FIFO, the gatherer's
  open windows and the verdict queues, and holds every receive side in reset
  until its descriptor tail, written pointer and release pointer are zero, so
  no frame or word is replayed. Frames that were in the receive FIFOs are lost
  and are not counted.
* A core reset does not replay a host request. On release the core loads its
  last-seen flag and its acknowledge from the synchronized request, and a
  request in flight is reported as failed and sets ``request_failed``. The
  reset also holds a flag set on the qspi_sck side, asynchronously and for
  exactly as long as it is asserted. A read that overlaps the reset therefore
  reports ``in_reset`` while the core has not answered it and ``failed`` once
  it has, and never ``ready``. A read whose request leaves after the reset has
  ended is served normally. ``active_bank``, ``tables_valid``, the sticky bits,
  ``IRQ_ENABLE``, ``SNAP_LENGTH`` and ``CAPTURE_DROPS`` are under power-on
  reset only, so the filter resumes on the committed tables. ``TIME``, the ECC
  counts and the port counters restart from zero, and a read-and-clear
  subtraction for a word read before the reset is dropped. A partly assembled
  table record is discarded, and a load left open sets ``write_refused`` so
  that it cannot be committed half written.
* Rule statistics live in EBR. They are zero after configuration and keep
  their values through every reset, including the power-on reset, and the host
  clears them with read-and-clear, which takes effect exactly once across any
  reset. The statistics unit takes the core reset on clock edges, two or three
  cycles after the rest of the core, so that no reset cuts a write of the
  counts.
* A reset of sdram_clk alone holds the core-side write port of the capture FIFO
  and the ring pointers in reset through a synchronizer. Records are dropped and
  counted meanwhile, and ``ring_flushed`` is set. The ring write pointer advances
  only by whole records, so a core reset in mid-record leaves the ring well
  framed.
* The output stage of the transmit MAC sends the TX_ER cycle of an open frame
  before it is held itself, so the error goes out while the rest of the domain
  is already in reset. If tx_clk itself has stopped, nothing can be driven, the
  frame stays cut and the partner's FCS check rejects it.

Receive clock loss and rejoin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A free-running 4-bit counter in each rx_clk domain sends its top bit, which
toggles every 8 receive cycles (64 ns), through a toggle synchronizer to the
clock monitor in core_clk. The monitor declares the clock lost when no toggle
arrives for 32 core cycles, and declares it good after two consecutive check
windows of 4,096 core cycles whose toggle count lies within 2% of the count
expected for 125 MHz (819 at 78.125 MHz). A 2.5 MHz or 25 MHz receive clock is
never good, so 10 and 100 Mb/s links stay out.

On loss the monitor freezes the port's synchronized descriptor tail and
published pointer and asserts the receive hold at once. The hold resets the
discard toggle sources without a clock, and the receive MAC and the write side
of the receive FIFO on rx_clk edges, from the third edge after it. While RXC is
stopped they stay as they were, and whatever they write after it returns lies
beyond the frozen pointers. The frames described up to the frozen tail are
closed and forwarded, dropped or released as usual. The words after the last of
them belong to the partial frame. While the pointers are frozen, the gatherer
opens a window only on a frame whose descriptor has arrived, so it never opens
one on the partial frame. If it opened that window before the loss, it cuts the
window once every frozen descriptor is closed: the entry is marked lost, which
the forwarder pops without a release, and the ring slot returns under the rule
of the Window gather protocol section. The drain is over when the gatherer
holds no window of the port, no beat of it is in flight, the verdict queue is
empty and the forward pointer has reached the frozen tail. The read side and
its synchronizers are then cleared while the receive side is still held. The
receive reset is released when the drain is complete and the clock is good. The
MAC then takes the first frame that starts after an idle gap, and
``rx_clock_losses`` counts the event.

The receive reset also clears the port's discard toggles, and a toggle that was
1 then falls, which ``toggle_sync`` would count as one more discard. The core
therefore ignores the port's discard toggles from the freeze until its read
side is cleared, and clears their synchronizers and edge detectors with the
read side, so that they restart from the zero that the receive side holds. No
discard is lost by this. A discard toggle sent before the clock stopped reaches
the counter within three core cycles, while the loss is declared only after 32
cycles without an activity toggle, more than 25 cycles after the clock stopped.
A clock loss itself counts in ``rx_clock_losses`` and in no discard counter.

The drain lasts at most the latency plus one FIFO at line rate, 37 us, and runs
while the clock is checked. A clock that returns at once is good after at most
three windows, 157 us at 78.125 MHz (``3 * 4096 * 12.8 ns``). The port
therefore rejoins within 0.2 ms of the clock's return, inside the 1 ms limit,
and no other port sees any of it. A clock that returns during the drain cannot
disturb it, because the drain reads only up to the frozen pointers, the
receive side writes only into free words and descriptors before its reset
takes effect, and it stays in reset until the drain is over and the clock is
good.

Clock crossings
---------------

Every crossing is listed here with its method and the bound on its routed
delay. The bounds are checked on the routed design, and a Gray pointer bus
counts as one crossing.

=================================  ==================================  =============================  ==============================
Crossing                           Method                              Synchronizer                   Routed delay bound
=================================  ==================================  =============================  ==============================
rx_clk to core_clk, frames         descriptor queue, Gray tail,        2 flops per bit, descriptor    8.0 ns
                                   committed or cancelled descriptor   held before its pointer moves
                                                                       and frozen on a clock loss
rx_clk to core_clk, written words  receive FIFO, Gray published word   2 flops per bit, one step per  8.0 ns
                                   pointer, 10 bits with the wrap bit  rx cycle, frozen with the
                                                                       descriptor tail
rx_clk to core_clk, descriptor     LUT RAM of 32 descriptors, written  none, an entry is used three   three core_clk periods from
reads                              on rx_clk and read without a clock  core edges or more after its   the write clock edge, 38.4 ns
                                   by core_clk logic                   write                          at 78.125 MHz
core_clk to rx_clk, frames         receive FIFO, Gray release count    2 flops per bit, one step per  8.0 ns
                                   of descriptors, 6 bits              core cycle at most
rx_clk to core_clk, activity       toggle from a counter bit           ``toggle_sync``                11.1 ns
rx_clk to core_clk, discards       one toggle per reason (FCS or       ``toggle_sync``, counted in    11.1 ns
                                   RX_ER, runt, oversize, overflow)    core_clk, 80 ns apart or more
core_clk to rx_clk, reset          asynchronous assert, or on rx_clk   ``reset_sync`` or              8.0 ns
                                   edges for the MAC and the FIFO      ``reset_sync_clocked``, 3
                                   write side                          flops
core_clk to tx_clk, frames         transmit FIFO, Gray write           2 flops per bit, descriptor    8.0 ns
                                   pointer and descriptor              held before its pointer moves
tx_clk to core_clk, frames         transmit FIFO, Gray read            2 flops per bit                8.0 ns
                                   pointer
tx_clk to core_clk, counters       snapshot handshake, held counts     request and acknowledge        8.0 ns
                                                                       toggles through ``sync_bit``
core_clk and tx_clk, FIFO clear    clear request and acknowledge       ``sync_bit`` each way          8.0 ns
qspi_sck to core_clk               request toggle, held address,       ``sync_bit``                   11.1 ns
                                   data, kind, clear flag and tag
core_clk to qspi_sck               acknowledge toggle, held            ``sync_bit``, reset flag       20.0 ns
                                   response and failure flag           asserted asynchronously
core_clk to sdram_clk, capture     capture FIFO of each lane, Gray     2 flops per bit, the pointer   10.0 ns
                                   write pointer                       follows the committed pointer
                                                                       one entry per core cycle
sdram_clk to core_clk, capture     capture FIFO Gray read pointer      2 flops per bit                10.0 ns
sdram_clk to core_clk,             held 24-bit word position under a   request and acknowledge        10.0 ns
``RING_WRITE``                     request toggle                      toggles through ``sync_bit``
core_clk to sdram_clk,             held 24-bit word position under a   ``sync_bit``                   10.0 ns
``RING_READ`` restart              restart toggle
sdram_clk to core_clk, host reads  one word at a time, held data with  request and acknowledge        10.0 ns
                                   its restart epoch                   toggles through ``sync_bit``
sdram_clk reset to core_clk        held in reset                       ``reset_sync``                 10.0 ns
sdram_clk to core_clk,             level, set by the power-up          ``sync_bit``                   10.0 ns
``initialized``                    sequence and cleared by the reset
capture clock to sdram_clk         same PLL, taken on the next         none, related clocks           the edge interval less 0.5 ns,
                                   falling edge of sdram_clk                                          5.5 ns at 324 degrees
=================================  ==================================  =============================  ==============================

A descriptor and the Gray tail that covers it are written by the same rx_clk
edge. The first flop of the tail synchronizer can take the new tail at the
first core edge after that write, the second flop at the next, and
``committed`` at the third. Only then does a read pointer of the core side
differ from ``committed``, and every use of a descriptor (the gatherer, the
forwarder and the commit count) is qualified by that difference. The first
flip-flop that takes a used descriptor does so at the fourth core edge, three
core periods or more after the write. The read of an entry is therefore
bounded to three core_clk periods, from the rx_clk edge at the LUT RAM to the
capturing flip-flop, setup included. An entry is written again only after its
release has come back through the release pointer and ``descriptor_room``,
several rx cycles after its last read, so the read needs no hold bound.

For a Gray pointer the bound is the smaller of the two clock periods, so that
the bits of one value settle within one destination period and two increments
are never sampled as one. Every Gray pointer moves by at most one step per
cycle of its source clock. The release pointer counts released descriptors
rather than words, because a release frees a whole frame at once. It steps once
per ``forward_release``, and the receive side turns it into a word position
through its own copy of each descriptor's end, written in the edge that writes
the descriptor. rx_clk is faster than core_clk, so every step is seen. Held
data must arrive within one destination period, because it is used no earlier
than two destination cycles after its toggle. The 11.1 ns bounds into core_clk
are its period at 90 MHz and are kept at 81.25 and 78.125 MHz, where the period
is 12.3 and 12.8 ns. Between the two flops of every synchronizer the route must
be below 1.0 ns to leave the rest of the cycle for settling. ``toggle_sync``
needs its pulses further apart than three destination cycles, which the
activity toggle (64 ns) and the discards (a one-byte fragment and an 8-byte
gap, 80 ns) meet at every core clock of 72 MHz or more.

External timing budgets
-----------------------

The place-and-route timer does not cover the I/O paths below, so each has a
budget by hand. Figures marked (a) are assumed, because they come from the
PHY, SDRAM or host data, from board routing or from device figures that the
timer does not report.

RGMII receive
~~~~~~~~~~~~~

The PHYs are strapped for internal delay in both directions (a), so RX data
arrives centred on RXC. Every data pin is captured in an IDDRX1F on the port's
receive clock. The unit interval is 4.0 ns. Times are at the FPGA pins and per
edge of RXC.

=================================================  ========  ========
Term                                               Setup ns  Hold ns
=================================================  ========  ========
Data valid around RXC at the PHY pins (a)          1.20      1.20
Board skew between RXC and RXD (a)                 -0.10     -0.10
Clock tree skew and duty-cycle error (a)           -0.10     -0.10
IDDRX1F window with the centred input delay (a)    -0.55     -0.55
Margin on a PCLKT pin                              0.45      0.45
=================================================  ========  ========

Ports 0 to 5 take RXC on PCLKT pins, which reach the primary clock network on a
dedicated path (0.25 ns from pad to clock buffer in the nextpnr speed grade 8
model). Ports 6 and 7 take RXC on GR_PCLK pins, which reach the clock buffer
through a fabric path. Before routing, ``flow/rx_clock_buffers.py`` moves the
buffers of these two clocks to ones fed by the edge entry next to each pin and
locks the path to them, because the packer otherwise picks a buffer whose entry
lies rows away. This path adds a delay ``E`` to the clock that is not timed by
nextpnr. To compensate, the data inputs of ports 6 and 7 carry
0.50 ns more input delay than those of ports 0 to 5 (20 taps of 25 ps (a)), so
the sampling point moves by ``E - 0.50`` ns. With 0.15 ns kept for the error of
the delay model (a), both margins stay positive for ``0.20 <= E <= 0.80`` ns.

The routed delay from the RXC pad of port 6 or 7 to its clock buffer must
therefore lie between 0.45 ns and 1.05 ns in the nextpnr speed grade 8 model,
and that of ports 0 to 5 must be the dedicated 0.25 ns path.
``scripts/check_rx_clock_routes.py`` extracts these delays from the routed
design and fails the build outside these bounds, and when any IDDRX1F of a port
is not clocked from that port's buffer. With the lock, the receive capture
alone (``make rx-clock-probe``) routes both paths in 0.575 ns.

RGMII transmit
~~~~~~~~~~~~~~

The transmit MAC drives TXD, TX_CTL and TXC from ODDRX1F cells on tx_clk, TXC
with constant inputs, so data leaves edge-aligned with the clock and the PHY
adds the delay. All twelve pins of a port are in one bank.

===================================================  =======
Term                                                 ns
===================================================  =======
Skew the PHY accepts between TXC and data (a)        +-0.50
Output skew between ODDRX1F pins of one bank (a)     +-0.15
Clock tree skew between the port's I/O cells (a)     +-0.10
Board skew between TXC and data (a)                  +-0.10
Margin                                               +-0.15
===================================================  =======

SDRAM
~~~~~

The controller runs at 100 MHz with CAS latency 3. It launches command,
address, DQM and write data from I/O registers on sdram_clk and forwards
sdram_clk through an ODDRX1F with inverted data, so the SDRAM samples half a
period after each launch. Read data is captured in I/O registers on the capture
clock and taken into sdram_clk on the next falling edge of sdram_clk.

=========================================  =============
Figure                                     Value
=========================================  =============
SDRAM access time tAC at CL 3 (a)          5.4 ns max
SDRAM output hold tOH (a)                  2.7 ns min
SDRAM input setup tIS and hold tIH (a)     1.5 and 0.8 ns
FPGA clock-to-pad of an output (a)         2.0 to 4.0 ns
Output skew between SDRAM pins (a)         +-0.3 ns
FPGA pad to capture register (a)           0.6 to 1.4 ns
Capture register setup and hold (a)        0.5 and 0.5 ns
Board flight time each way (a)             0.5 ns
Capture clock jitter (a)                   +-0.1 ns
=========================================  =============

Commands reach the SDRAM 5.0 ns before and after its clock edge, less 0.3 ns
of output skew and 0.1 ns of board skew (a). The setup margin is
``4.6 - 1.5 = 3.1`` ns and the hold margin ``4.6 - 0.8 = 3.8`` ns.

For reads, the forwarded clock edge reaches the SDRAM 7.5 to 9.5 ns after the
sdram_clk edge that launched it. Data is then valid at the capture register from
the latest ``9.5 + 5.4 + 0.5 + 1.4 = 16.8`` ns to the earliest
``7.5 + 10 + 2.7 + 0.5 + 0.6 = 21.3`` ns. With setup, hold and jitter, the
capture edge must fall 17.4 to 20.7 ns after that edge, which is 266 to 385
degrees after sdram_clk. The centre, 324 degrees (4 coarse steps of 72 and 4
fine steps of 9 degrees at a 500 MHz VCO), leaves 1.6 ns of setup and 1.7 ns of
hold margin. The transfer to sdram_clk then has 6.0 ns to the next falling edge.

QSPI
~~~~

The host is a mode 0 master at up to 50 MHz (a), so the half period is 10 ns.
The filter samples IO on the rising edge of SCK and changes it on the falling
edge. SCK enters on a PCLKT pin.

====================================================================  ==============
Figure                                                                Value
====================================================================  ==============
Host clock-to-out after its falling edge (a)                          1.0 to 6.0 ns
Host input setup and hold (a)                                         2.0 and 0 ns
Host chip select before the first and after the last rising edge (a)  10 ns
Board skew between SCK and IO (a)                                     +-0.3 ns
FPGA input setup and hold, SCK on PCLKT (a)                           1.0 and 2.0 ns
FPGA SCK pin to IO pin, falling-edge launch (a)                       3.0 to 7.0 ns
====================================================================  ==============

Host to filter, the setup margin is ``10 - 6.0 - 0.3 - 1.0 = 2.7`` ns and the
hold margin ``10 + 1.0 - 0.3 - 2.0 = 8.7`` ns. Filter to host, data reaches the
host ``0.3 + 7.0 + 0.3 = 7.6`` ns after the falling edge, so the setup margin
is ``10 - 7.6 - 2.0 = 0.4`` ns, and the hold margin is at least 13.0 ns. The
setup margin is thin, and a host with a longer setup must run SCK slower.

A read issues its request toggle at the last address clock and puts the status
byte out on the falling edge after the 16th dummy clock, 330 ns later. The
acknowledge must toggle three and a half SCK periods before that edge, two for
the synchronizer flops, one for the sampling phase and half a period from the
status decision at the 16th rising edge to the output.

==============================================================  ========  =========  ==========
Step                                                            90 MHz    81.25 MHz  78.125 MHz
==============================================================  ========  =========  ==========
Request synchronized into core_clk and edge detected, 4 cycles  44.44     49.23      51.20
Core-side access, at most 16 cycles                             177.78    196.92     204.80
Acknowledge synchronized into qspi_sck, 3 periods               60.00     60.00      60.00
Status decision to the output, half a period                    10.00     10.00      10.00
Total                                                           292.22    316.15     326.00
==============================================================  ========  =========  ==========

Times are in ns. The access therefore fits in the dummy time with 4.0 ns to
spare at the 78.125 MHz of release 2.0 (``20 * 12.8 + 70 = 326.0``), with 13.8
ns at the 81.25 MHz of release 1.0, and with 37.8 ns at 90 MHz. At the grade 7
target of 80 MHz it needs 320.0 ns, and it fits the 330 ns down to a core clock
of 76.9 MHz (20 cycles and 70 ns), which is a higher floor than the 71.2 MHz of
the latency sum. A read that is not answered in time reports ``not_ready``.

Routed QSPI pad paths
^^^^^^^^^^^^^^^^^^^^^

No QSPI pin carries a clock, so nextpnr reports none of these paths as a
constraint. After every full route ``flow/qspi_io_delays.py`` measures them in
the router's own timing model: from each ``qspi_io`` pad and ``qspi_cs_n``
through the LUTs behind it to every register pin that it reaches (data, clock
enable or reset), from each register that launches ``qspi_io`` data or its
output enable to the pad, and from the ``qspi_sck`` pad through the clock
buffer to every one of those registers. Its cell figures are those of the
Trellis timing database of the grade, which the router also uses, and each
routed net has one figure, taken as both its shortest and its longest delay.
``scripts/check_qspi_io_routes.py`` adds the pad buffers, which the router
does not model. The buffer figures are those of the same database for
LVCMOS33.

============================  ==================  ==================
Pad buffer (a)                Grade 7             Grade 8
============================  ==================  ==================
Input, pad to fabric          0.956 to 1.055 ns   0.921 to 0.970 ns
Output data, fabric to pad    1.903 to 2.433 ns   1.819 to 2.193 ns
Output enable, fabric to pad  2.158 to 2.783 ns   2.113 to 2.542 ns
============================  ==================  ==================

The setup at the pins is the latest arrival of the input at a register pin,
plus the pin's setup, less the earliest arrival of SCK at that register, both
counted from their pads with the input buffer. The hold at the pins is the
latest SCK arrival plus the pin's hold, less the earliest input arrival. The
SCK pin to IO pin figure runs from the SCK pad through the input buffer, the
clock tree, the launching register and the route to the output buffer. The
check fails the route when any figure lies outside its bound.

=============================================  =============  ================================
Figure at the pins                             Bound          Derived from
=============================================  =============  ================================
``qspi_io`` input setup                        3.7 ns         ``10 - 6.0 - 0.3``
``qspi_io`` input hold                         10.7 ns        ``10 + 1.0 - 0.3``
``qspi_cs_n`` recovery, every register         9.7 ns         ``10 - 0.3``
``qspi_cs_n`` removal, rising-edge registers   9.7 ns         ``10 - 0.3``
SCK pin to IO pin, data and enable             3.0 to 7.0 ns  the assumed figure above
Into a falling-edge output register            10.0 ns        half the SCK period
=============================================  =============  ================================

nextpnr 0.11.1 times a register in the I/O logic on the rising edge, whatever
its clock multiplexer, so it gives the path from a rising-edge register into a
falling-edge output register in the I/O logic a whole period. The check holds
that path, from the launching clock pin to the setup of the output register,
to half a period, and its hold is met by the other half.

The input bounds are the window that the host's figures leave, so a measured
setup above the assumed 1.0 ns takes the difference from the 2.7 ns margin and
fails only when none is left. A falling-edge register sees chip select rise at
or after its last edge and is cleared either way, so only its recovery counts.
The check also fails on an input taken on the falling edge, an output launched
on the rising edge, a pad with no register behind it, a cell on a path that
the script does not model, and a missing or unreadable delay file. The router's
model gives the global clock network no delay beyond the route to the clock
buffer, which leaves the real SCK insertion delay out of every figure.

Data formats and registers
--------------------------

The table image, the register map, the QSPI framing and the capture record are
defined in the Data formats chapter. Counters are 32 bits and wrap.

A read-and-clear reads the counter only during the dummy clocks, or before its
first data clock for later words of a burst, and returns that value. At the
last data clock of the word a second request subtracts the returned value
through the counter update path. When that request cannot go at once, because
the request before it is still unanswered, it is held and sent at the first
later SCK edge at which the request channel is idle, ahead of every other
request and if need be in the next transaction. A read-and-clear that is
aborted before its last data clock therefore clears nothing, and a completed
one always clears unless a core reset restarts the counter first. An increment
that falls between the fetch and the subtraction stays in the counter, and an
increment and a subtraction in the same cycle both take effect.

Pins
----

The pin and bank plan is given in the Pin and bank plan chapter. Every port has
its pin and I/O standard there, and ``make pincheck`` compares the plan with the
device database.
