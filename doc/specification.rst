Specification
=============

The filter joins four network segments. Each segment is a pair of RGMII ports,
one on the left edge of the device and one on the right, and a frame received
on one port of a pair is sent out of the other only when the classifier allows
it. Segment ``k`` joins port ``k`` (left) to port ``k + 4`` (right), so the
partner of port ``q`` is ``q ^ 4``. The device is an LFE5U-85F, speed grade 8,
in the CABGA756 package. The bit-exact rules for tables, parsing, hashing,
registers and host framing are in the Data formats chapter, and the module
boundaries in the Microarchitecture chapter. This chapter derives the sizes and
margins, and fixes the clock, reset and crossing rules and the external
timing budgets.

Design
------

Units
~~~~~

=====================================  =====  ===========  =================================================
Unit                                   Count  Clock        Function
=====================================  =====  ===========  =================================================
RGMII MAC with FIFOs and counters      8      rx, tx       receive and transmit MAC, 4 KB receive and 4 KB
                                                           transmit FIFO, clock monitor
Header window gatherer                 2      core         picks a port, reserves its verdict entry, copies
                                                           the window into a parser slot and the window ring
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
with its FCS into the receive FIFO. A frame becomes visible to the core only
when its last word and its descriptor are committed. Frames with a bad FCS,
with RX_ER, shorter than 64 or longer than 1526 bytes, or without room in the
FIFO are discarded in the receive domain and counted in the core domain.

Lane 0 serves the ingress of ports 0 to 3 and lane 1 that of ports 4 to 7. A
lane handles the header window of a frame, its first ``min(L - 4, 256)`` bytes,
and never the body, which stays in the receive FIFO. The gatherer picks a port
with a committed frame round robin, reserves the tail entry of that port's
verdict queue, and copies the window at one 8-byte beat per cycle into a free
parser slot and into the window ring. The parser lane walks the parse graph
over the window, and the extractor then reads the window back from the ring and
fills the field vector. The classifier looks the vector up under up to four
profiles and writes the verdict into the reserved entry, so verdicts of one
port are applied in arrival order even though frames finish out of order in
the lane.

The forwarder of each port acts on the head of its verdict queue. It copies a
forwarded frame into the partner's transmit FIFO at one word per granted cycle
once the whole frame fits there, or frees a dropped frame without reading it.
Each ingress port feeds exactly one egress port, so frame order is kept by
construction. The transmit MAC starts a frame once its start threshold or the
whole frame is in its FIFO and sends it with the original FCS.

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
Gatherer     ``ceil(wlen / 8) + 1`` cycles per frame, worst at 253 bytes    60.4 MHz
Parser       24 transitions and 2 more slots per frame, 3 per cycle         51.6 MHz
Extractor    at most ``ceil(wlen / 8) + 1`` cycles per frame                60.4 MHz
Classifier   four lookups per frame, two cycles each, one to start          53.6 MHz
===========  =============================================================  ============

The gatherer's need ``4 * 125e6 / (L + 20) * (ceil((L - 4) / 8) + 1)`` falls
with ``L`` inside each step of the ceiling and peaks at the first length of a
step, ``L = 8k + 5``, where it is proportional to ``(k + 2) / (8k + 25)``. This
grows with ``k``, and beyond 260 bytes the window stops growing, so the largest
value is at ``L = 253``, the first length that needs 32 beats: 1.832 M frames/s
times 33 cycles, or 60.4 MHz. The parser needs
``5.952e6 * 26 / 3``, or 51.6 MHz. The extractor reads at most the beats of the
window at one per cycle and takes its next result in the cycle after its last
read, so it never needs more cycles per frame than the gatherer spent on the
same frame. The read port of a receive FIFO, shared by the gatherer and the
forwarder of its port, needs at most 29.8 MHz (257-byte frames).

At 90 MHz the gatherer and extractor have a margin of 1.49 and the parser one
of 1.74. The latency limit below sets the higher floor.

Latency
~~~~~~~

No forwarded frame may wait more than 4 us beyond store-and-forward of its own
length and of the frames ahead of it on the same egress port. The wait starts
when the frame's last word is committed in the receive FIFO and ends when its
first byte leaves the transmit MAC, less the time spent sending frames ahead of
it.

The terms below are the worst case of each step, for a select loop of ``k``
cycles per transition. The architecture's loop has two cycles with six frames
in flight, and the parser lane as built has three cycles with nine slots, which
keeps three transitions per lane per cycle.

=============================================================  ======  ======
Term                                                           k = 2   k = 3
=============================================================  ======  ======
Commit pointer synchronized into core_clk                      3       3
Round robin behind the windows of the other three ports        99      99
Waiting for a parser slot, the remaining parse of the oldest   50      74
Own window, 32 beats and one cycle                             33      33
Parse after the last beat, ``24 k + 2``                        50      74
Extraction, up to 32 beats                                     32      32
Result register, extraction pipeline and classifier            18      18
Extractor output held by the previous frame's lookups          9       9
Forwarder waiting for the gatherer on the shared read port     33      33
Start threshold of the transmit MAC                            8       8
Total                                                          335     383
=============================================================  ======  ======

The transmit pointer reaches tx_clk in three more tx_clk cycles, 24 ns, so the
bound is ``N * T + 24 ns`` for a total of ``N`` cycles of period ``T``.

======  ============  ===============  ==================
Loop    Total cycles  Bound at 90 MHz  Core clock floor
======  ============  ===============  ==================
k = 2   335           3.75 us          84.3 MHz
k = 3   383           4.28 us          96.3 MHz
======  ============  ===============  ==================

Compared with extraction and classification together in 12 cycles, the
extractor adds the 32 beats that it reads from the ring after the parse, which
raises the floor of the two-cycle loop from 72 to 84.3 MHz, below 90 MHz. The
extractor takes each result into a register a cycle before its request stage,
because the parser's result select lies too far away for the request logic,
and the classifier takes two cycles per profile and one more to start, so its
fourth key leaves five cycles later than at one cycle per profile. The
classifier reads the field vector in the extractor's output register, so the
extractor cannot finish the next frame until the lookups of the previous one
are done, up to nine cycles. With the three-cycle loop the sum is 4.28 us at
90 MHz and does not meet the limit.
The sum adds the slot wait to the full round robin, although nine frames can
fill the slots only when most windows are short, and short windows shorten the
round robin. No tighter bound is claimed here, so at 90 MHz the limit rests on
the latency measured in the full-rate run until the loop returns to two cycles
or a tighter bound is shown.

The sum holds only if the parser lane hands results to the extractor in gather
order, oldest first, and it does: the slots of started frames wait in a queue
in the order of ``frame_start``, and the result is the head of that queue once
its slot has finished. The extractor then starts a frame no later than the end of
the previous frame's extraction, which ends no later than the previous frame's
gather slot plus the same terms, because the extractor needs no more cycles per
frame than the gatherer. With any other order a finished frame can wait for the
extraction of every other slot, up to 33 cycles each. The testbench measures
the latency of every frame.

Receive and transmit FIFOs
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each FIFO holds 4 KB, 512 words of 64 bits. A receive FIFO keeps a committed
frame of up to 1,528 bytes (whole words) until its copy ends. Meanwhile the
next frame arrives, ``4 us * 125 MB/s = 500`` bytes during the latency and 265
bytes during the copy of 191 words at 90 MHz, about 2.3 KB in all. The rest
covers the time a forwarder waits for room in the partner's transmit FIFO.

The forwarder starts a copy only when the transmit FIFO has room for the whole
frame, so a transmit FIFO holds at most the frame being sent and the next one,
3,056 bytes. The transmit MAC starts a frame when 8 words are present or the
whole frame is. The gatherer can hold the read port for at most 33 cycles, 410
ns at 80.5 MHz, while 8 words last 512 ns on the wire, so a started frame
never underruns.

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

Clock networks
~~~~~~~~~~~~~~

Thirteen primary clocks are used: eight receive clocks, tx_clk, sdram_clk, the
SDRAM capture clock, core_clk and qspi_sck. ref_clk feeds the two PLLs without a
primary network. The limit is 14 of the 16.

Memory and logic
~~~~~~~~~~~~~~~~

===================================  =====  ======  ====  ====================================
Unit                                 Count  LUTs    EBRs  EBR contents
===================================  =====  ======  ====  ====================================
RGMII MAC, verdict queue, forwarder  8      16,000  32    receive and transmit FIFO, 512 x 72
Host QSPI and loader                 1      1,500   0
Header window gatherer               2      3,000   4     window ring, 16 windows of 256 bytes
Parser lane and extractor            2      18,000  78    node table, 9 per transition unit;
                                                          windows, 4 per transition unit
Hash classifier                      2      7,000   32    2 x 2,048 x 72 per lane
Per-rule statistics                  1      1,500   8     2,048 x 72
SDRAM controller                     1      2,700   4     capture FIFO, host read buffer
Total                                       49,700  158   of 83,640 LUTs and 208 EBRs
===================================  =====  ======  ====  ====================================

The parser uses more EBRs than the 32 first estimated. Each transition unit
reads one node record of 323 bits per cycle, and that record carries the eight
transitions and the four extraction descriptors of the node, so one read per
transition serves both the select chain and the extraction directory. A 512 x
36 EBR gives 36 bits per read, so a record of both banks (128 records) takes
``ceil(323 / 36) = 9`` EBRs side by side, and ``3 units * 9 * 2 lanes = 54``.
The total becomes ``112 - 32 + 54 = 134`` of 208. The windows of a unit's
three slots then moved from distributed RAM (192 LUT RAM blocks of 16 x 4 per
unit, each taking six LUT sites) into two 64 x 128 copies of two EBRs each, one
per read port, which adds ``4 * 3 * 2 = 24`` EBRs for 158 of 208. No
multipliers are used. In
the second release each unit may grow by a tenth, to 54,670 LUTs in all.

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
core_clk        90 MHz            core PLL, CLKOP                      lanes, forwarders, statistics, register side
qspi_sck        up to 50 MHz      host                                 QSPI shift and command logic
ref_clk         25 MHz            oscillator                           PLL reference only
==============  ================  ===================================  ==============================================

No logic runs on a divided clock. MDC is not generated in this release and
phy_mdc is held low.

PLL settings
~~~~~~~~~~~~

======  ======  ===  ========  =========  ===========  =======  ===========
PLL     Output  MHz  CLKI_DIV  CLKFB_DIV  Output DIV   VCO MHz  Phase (deg)
======  ======  ===  ========  =========  ===========  =======  ===========
I/O     CLKOP   125  1         5          4            500      0, feedback
I/O     CLKOS   100                       5                     0
I/O     CLKOS2  100                       5                     266 to 385
Core    CLKOP   90   5         18         7            630      0, feedback
======  ======  ===  ========  =========  ===========  =======  ===========

``ecppll -i 25 -o 90`` gives the core PLL as listed, with a 5 MHz phase
detector. For the I/O PLL, ``ecppll -i 25 -o 125 --clkout1 100`` keeps the
highest VCO for the primary output, 625 MHz, where 100 MHz is not an integer
division and it offers 104.167 MHz instead. The I/O PLL is therefore set by
hand to a 500 MHz VCO, the only common multiple of 125 and 100 MHz in the 400
to 800 MHz range, with the 25 MHz reference undivided. The capture phase is derived in the
SDRAM budget below. ref_clk enters on the dedicated input of the PLL in the
upper left corner (ball B3), and the I/O PLL must be placed there because its
outputs time the RGMII transmit and SDRAM pins. The core PLL then takes the
reference through fabric routing, which adds jitter only to core_clk.

Resets
~~~~~~

Each domain has its own reset, asserted asynchronously and released
synchronously by ``reset_sync``. The power-on reset is asserted by ``reset_n``
and held until both PLLs have locked. Later, the loss of lock of one PLL resets
only the domains of that PLL, which is how a reset of a domain alone occurs in
the field. Every interface is closed while the logic behind it is in reset.
A receive FIFO accepts no frame, a transmit FIFO reports ``tx_ready`` low, the
host bus answers ``in_reset`` and the capture FIFO accepts no record.

=============  ================================  ================================================  ================================================
Reset          Source                            Inside the domain                                 What the neighbours see
=============  ================================  ================================================  ================================================
Power-on       ``reset_n``, PLL not yet locked   every domain held, register counters and sticky   PHYs held in reset, TX_CTL low, CKE low, QSPI IO
                                                 bits cleared, ``active_bank`` and                 released, ``host_irq_n`` high
                                                 ``tables_valid`` cleared
rx_clk ``q``   clock monitor, power-on           receive MAC and FIFO write side, the frame in     core: commit pointer frozen, committed frames
                                                 progress is lost                                  drained, ``port_ready`` low, other ports nothing
tx_clk         I/O PLL lock, power-on            transmit MACs, transmit FIFO read sides, an       core: ``tx_ready`` low until both pointers of
                                                 open frame ends with TX_ER                        every transmit FIFO are cleared
core_clk       core PLL lock, power-on           lanes, verdict queues, forwarders, statistics     receive sides held until pointers agree, transmit
                                                 pipeline, register side, loader assembly          FIFOs cleared, host sees ``in_reset`` and
                                                                                                   ``failed``, capture FIFO write side held
sdram_clk      I/O PLL lock, power-on            SDRAM controller, capture FIFO read side, ring    core: capture FIFO write side and ring pointers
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
* A core reset clears the read side of every receive FIFO and holds every
  receive side in reset until both pointers are zero, so no frame is replayed.
  Frames that were in the receive FIFOs are lost and are not counted.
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
  clears them with read-and-clear.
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
expected for 125 MHz (711 at 90 MHz). A 2.5 MHz or 25 MHz receive clock is
never good, so 10 and 100 Mb/s links stay out.

On loss the monitor freezes the port's synchronized commit pointer and asserts
the receive reset at once, which needs no clock. The frames committed up to the
frozen pointer are gathered and forwarded or dropped as usual, the partial frame
is discarded, and the verdict queue is flushed against the frozen pointer. Once
the last of those frames is released, the read side and its synchronizers are
cleared while the receive side is still held. The receive reset is released
when the drain is complete and the clock is good. The MAC then takes the first
frame that starts after an idle gap, and ``rx_clock_losses`` counts the event.

The drain lasts at most the latency plus one FIFO at line rate, 37 us, and runs
while the clock is checked. A clock that returns at once is good after at most
three windows, 137 us at 90 MHz. The port therefore rejoins within 0.2 ms of the
clock's return, inside the 1 ms limit, and no other port sees any of it. A clock
that returns during the drain cannot disturb it, because the receive side stays
in reset until the drain is over.

Clock crossings
---------------

Every crossing is listed here with its method and the bound on its routed
delay. The bounds are checked on the routed design, and a Gray pointer bus
counts as one crossing.

=================================  ==================================  =============================  ==============================
Crossing                           Method                              Synchronizer                   Routed delay bound
=================================  ==================================  =============================  ==============================
rx_clk to core_clk, frames         receive FIFO, Gray write            2 flops per bit, descriptor    8.0 ns
                                   pointer, committed descriptor       held before its pointer moves
core_clk to rx_clk, frames         receive FIFO, Gray read             2 flops per bit                8.0 ns
                                   pointer
rx_clk to core_clk, activity       toggle from a counter bit           ``toggle_sync``                11.1 ns
rx_clk to core_clk, discards       one toggle per reason (FCS or       ``toggle_sync``, counted in    11.1 ns
                                   RX_ER, runt, oversize, overflow)    core_clk, 80 ns apart or more
core_clk to rx_clk, reset          asynchronous assert                 ``reset_sync``, 3 flops        8.0 ns
core_clk to tx_clk, frames         transmit FIFO, Gray write           2 flops per bit, descriptor    8.0 ns
                                   pointer and descriptor              held before its pointer moves
tx_clk to core_clk, frames         transmit FIFO, Gray read            2 flops per bit                8.0 ns
                                   pointer
tx_clk to core_clk, counters       snapshot handshake, held counts     request and acknowledge        8.0 ns
                                                                       toggles through ``sync_bit``
core_clk and tx_clk, FIFO clear    clear request and acknowledge       ``sync_bit`` each way          8.0 ns
qspi_sck to core_clk               request toggle, held address,       ``sync_bit``                   11.1 ns
                                   data, kind and clear flag
core_clk to qspi_sck               acknowledge toggle, held            ``sync_bit``, reset flag       20.0 ns
                                   response and failure flag           asserted asynchronously
core_clk to sdram_clk, capture     capture FIFO, Gray write            2 flops per bit                10.0 ns
                                   pointer
sdram_clk to core_clk, capture     capture FIFO Gray read              2 flops per bit                10.0 ns
                                   pointer, ring pointers
sdram_clk to core_clk, host reads  request and acknowledge, held data  ``sync_bit``                   10.0 ns
sdram_clk reset to core_clk        held in reset                       ``reset_sync``                 10.0 ns
capture clock to sdram_clk         same PLL, taken on the next         none, related clocks           the edge interval less 0.5 ns,
                                   falling edge of sdram_clk                                          5.5 ns at 324 degrees
=================================  ==================================  =============================  ==============================

For a Gray pointer the bound is the smaller of the two clock periods, so that
the bits of one value settle within one destination period and two increments
are never sampled as one. Held data must arrive within one destination period,
because it is used no earlier than two destination cycles after its toggle.
Between the two flops of every synchronizer the route must be below 1.0 ns to
leave the rest of the cycle for settling. ``toggle_sync`` needs its pulses
further apart than three destination cycles, which the activity toggle (64 ns)
and the discards (a one-byte fragment and an 8-byte gap, 80 ns) meet at every
core clock of 72 MHz or more.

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
is not clocked from that port's buffer. With the lock, the receive capture alone
(``make rx-clock-probe``) routes both paths in 0.575 ns. Without it, port 7
took 1.145 ns.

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

===============================================  ==============
Figure                                           Value
===============================================  ==============
Host clock-to-out after its falling edge (a)     1.0 to 6.0 ns
Host input setup and hold (a)                    2.0 and 0 ns
Board skew between SCK and IO (a)                +-0.3 ns
FPGA input setup and hold, SCK on PCLKT (a)      1.0 and 2.0 ns
FPGA SCK pin to IO pin, falling-edge launch (a)  3.0 to 7.0 ns
===============================================  ==============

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

==============================================================  ========
Step                                                            ns
==============================================================  ========
Request synchronized into core_clk and edge detected, 4 cycles  44.4
Core-side access, at most 16 cycles                             177.8
Acknowledge synchronized into qspi_sck, 3 periods               60.0
Status decision to the output, half a period                    10.0
Total at 90 MHz                                                 292.2
==============================================================  ========

The access therefore fits in the dummy time with 37.8 ns to spare, and at the
latency floor of 80.5 MHz it needs 318.4 ns. A read that is not answered in
time reports ``not_ready``.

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
