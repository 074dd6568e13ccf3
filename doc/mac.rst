Port MAC
========

``port_mac`` is the RGMII MAC of one port with its receive and transmit FIFOs,
its receive clock monitor and its counters. Eight are instantiated in
``ipf_top``. The receive side runs on the port's own RXC, the transmit side on
the shared tx_clk, and the FIFO read and write ports, the monitor and the
counters on core_clk. Rates, budgets and reset rules are those of the
Specification chapter. This chapter gives how the unit meets them.

=================  ===============  ===================================================
Module             Clock            Function
=================  ===============  ===================================================
``rgmii_rx``       rx_clk           DELAYG and IDDRX1F per input, byte, valid and error
``mac_rx``         rx_clk           preamble strip, CRC-32, length checks, word assembly
``rx_buffer``      rx_clk, core     4 KB data RAM, 32 descriptors, two readers
``clock_monitor``  core             receive clock rate check, recovery sequence
``tx_buffer``      core, tx_clk     4 KB data RAM, frame count, reset handshake
``mac_tx``         tx_clk           start threshold, preamble, gap, ODDRX1F outputs
``port_counters``  core             13 port counters with read-and-clear, LUT RAM
``ddr_in``         rx_clk           IDDRX1F with DELAYG, or a fabric stand-in
``ddr_out``        tx_clk           ODDRX1F, or a fabric stand-in
=================  ===============  ===================================================

Receive path
------------

Each of RXD[3:0] and RX_CTL passes a DELAYG with a fixed delay of
``RX_DELAY_TAPS`` steps into an IDDRX1F on RXC. The byte is ``{Q1, Q0}`` of the
data pins, valid is Q0 of RX_CTL and error is Q0 XOR Q1 of RX_CTL.

``mac_rx`` waits for idle after its reset, so that it only takes a frame that
starts after an idle gap. It accepts any number of ``0x55`` bytes before the
SFD, including none. Frame bytes are written into the receive FIFO as 64-bit
words in the order of the Data formats chapter, each word as it fills and the
last one, marked partial, when RX_DV falls. A frame's first word is written
only when a descriptor is free, and no word is written past byte 1526. Two
cycles after RX_DV falls the frame is either committed or cancelled for the
first of these reasons that applies: longer than 1526 bytes, shorter than 64
bytes, bad FCS or RX_ER during the frame, no room for a word or no free
descriptor at its start. The FCS is checked as the CRC-32 residue
``0xDEBB20E3`` over the frame with its FCS.

``rx_buffer`` counts the words of the frame in progress and publishes the frame
when its eighth whole word is written, so a runt of up to 63 bytes, whose
eighth word is partial, is never published. The published pointer then steps
once per rx_clk cycle through a backlog of words, 8 at the publish and one for
every later word. The end of a frame is taken one cycle after ``mac_rx``
reports it, so the last word is written two cycles before the descriptor. A
published frame, committed or cancelled, gets the descriptor
``{start, L, words, cancelled}`` in a LUT RAM, and the Gray-coded descriptor
tail moves in the same rx_clk edge. A frame that ends unpublished gives its
words back by resetting the write pointer to the end of the last descriptor.
The core side releases frames by advancing a Gray-coded release index, and the
receive side takes the start of the oldest unreleased frame from its own copy
of the frame starts as the read pointer of the data RAM. The descriptor tail
and the release index cross as 6-bit Gray pointers and the published pointer
as a 10-bit one.

The core side has a gather pointer and a forward pointer over the descriptors,
the end of the last descriptor taken (``open_start``) and the shared read port
of the Microarchitecture chapter. ``read_data`` is registered twice behind the
RAM address. Each committed frame that becomes visible in core_clk gives one
``rx_commit`` event with its length, so ``rx_frames`` counts exactly the
committed frames the core can see, and a cancelled one counts only in its
discard counter.

Transmit path
-------------

``tx_buffer`` stores 68-bit words: the 64 data bits, the end mark in bit 67 and
``L mod 8`` in bits 66 to 64 of the last word of a frame. A frame count moves
one core cycle after the frame's last word, so the transmit side never sees a
whole frame before its words. ``tx_free_words`` is registered with the write of
its own cycle counted, and writes are ignored while ``tx_ready`` is low or the
FIFO is full.

The write pointer and the frame count cross into tx_clk, and the read pointer
into core_clk, as 10-bit Gray values. A synchronized pointer is decoded over two
cycles. The parity of every four neighbouring Gray bits is registered first, and
each binary bit is then the XOR of three of these parities, so neither step
depends on more than four bits. Decoded in one cycle, the pointer becomes a
ripple chain of seven or eight LUTs behind the synchronizer in the synthesis
of the whole design, while the first of the two steps is at most two LUTs
deep. The frame count is not decoded. The transmit side keeps the Gray values
of its count of started frames and of that count plus one, and compares the
synchronized count with one of them. Every result is ready in the cycle that a
one-cycle decode would give, so the two steps add no latency.

The data RAM of ``tx_buffer`` is two DP16KD cells in 36-bit mode with their
output register (``ram_sdp_dual_clock`` with ``OUTPUT_REGISTER`` set), because
the clock-to-out of the block RAM without it, 5.05 ns at grade 7, leaves too
little of the 6.0 ns period of the unit's own target (167 MHz) for the route
to the next flip-flop. A read therefore takes two tx_clk cycles. ``mac_tx``
loads its current word straight from the output register, which serves as the
68-bit stage behind the RAM, so the read latency and the pin timing are those
of a registered read.

``mac_tx`` starts a frame when ``START_THRESHOLD`` (8) words or a whole frame
are present. Each word is requested four byte times before its first byte is
sent, and a written word is seen by the transmit side at most 5 tx_clk cycles
(40 ns) after its core_clk edge. Word 8 of a frame is therefore needed 544 ns
after the start. If the forwarder pauses right after word 7 for the 33 cycles
of a window read, 463 ns at the 71.2 MHz floor of the latency sum, word 8 is
written 478 ns and seen 518 ns after word 7. Even with the frame started at the
moment word 7 was written, 26 ns are left. The early gather holds the read port
for far fewer cycles than a whole window, so the figure is an upper bound. After a pause the forwarder writes at
least one word per core cycle against one per 64 ns on the wire. A frame that
runs dry all the same is ended with TX_ER and the rest of its words are read
and dropped.

The gatherer reads the window of a port once per received frame, so such a
pause comes at most once per 64-byte frame time of the port, 672 ns (84 byte
times). Between two pauses the forwarder writes at least
``floor(672 ns / T) - 33`` words, 19 at 78.125 MHz and 14 at 71.2 MHz, while
10.5 words leave on the wire, so every later pause finds a longer lead than
the first. This needs 11 words, 44 cycles in 672 ns, and holds from 65.48 MHz
up. The worst case is therefore the single pause after word 7 above. A pause
after every 8 words comes from no receive traffic. It gives 8 words in 41
cycles, which keeps up with the wire only while ``41 T`` is at most 512 ns,
from 80.078 MHz up.

The gap after a frame is 12 byte times, and ``SHORT_GAP`` (8) when the FIFO
holds ``SHORT_GAP_LEVEL`` (192) words or more at the frame's last byte.

The last register before the ODDRX1F cells is outside every reset and starts
at zero from configuration, so TX_CTL is low until tx_clk runs. When the
byte stream stops inside a frame, because of a reset of either side or a frame
that ran dry, it sends one byte time with TX_EN and TX_ER high and then goes
idle. Its inputs can change late only while a reset is asserted, so at worst
the byte before the error byte is corrupt. TXC comes from an ODDRX1F with
constant inputs and runs whenever tx_clk runs.

Transmit FIFO reset
-------------------

The transmit side is reset by ``reset_sync`` in tx_clk from ``tx_reset`` or
``core_reset``, and the core side by ``reset_sync`` in core_clk from
``core_reset`` or the transmit side's reset. A reset of either domain alone
thus asserts both at once, clears both pointers and every synchronizer between
them, and releases the transmit side first and the core side three core cycles
later. ``tx_ready`` is the inverse of the core side reset, so it rises only
when both pointers are zero. Frames still in the FIFO are lost, and none is
sent again.

A core reset also resets the forwarder, so no copy goes on across it. A
transmit reset alone does not, and the forwarder may still be copying the frame
that was cut. The FIFO follows the forwarder's frames from ``tx_write`` and
``tx_end`` in flip-flops under the core reset only. When the transmit reset,
taken into core_clk by ``sync_bit``, finds a frame open, the rest of that frame
is dropped up to and including its last word, whether it comes before or after
``tx_ready`` rises. The synchronized reset always falls before the core side
leaves reset, because ``reset_sync`` has one stage more, so a frame started
after ``tx_ready`` rises is never taken for the rest of a cut one.

Receive clock recovery
----------------------

A 3-bit counter on RXC, reset only by the core reset, toggles a flag every 8
receive cycles through ``toggle_sync`` into the clock monitor. The monitor
counts the toggles in windows of ``WINDOW_CYCLES`` (4,096) core cycles and
declares the clock lost after 32 core cycles without a toggle or at the end of
a window whose count is not within 2% of the count for 125 MHz. At 78.125 MHz
that count is ``4096 * 125000 / (8 * 78125) = 819.2``, taken as 819, and the
tolerance ``819 / 50`` is 16, so 803 to 835. The clock is good after two
consecutive good windows. The check runs all the time, also while the port
drains.

===========  ===============================================================
State        Action
===========  ===============================================================
``RUN``      On loss the receive hold, the freeze of the descriptor tail and
             published pointer and the discard hold are asserted in the same
             edge, and ``rx_clock_losses`` counts one. The hold resets the
             discard toggle sources at once through ``u_rx_reset``, and
             ``mac_rx`` and the write side of ``rx_buffer`` from the third
             rx_clk edge on through ``u_rx_write_reset``
``DRAIN``    described frames are gathered and released as usual, until the
             forward pointer reaches the frozen tail and ``lane_idle`` is high
``WAIT``     the read side pointers are cleared and the discard hold released
             in the first cycle. When the clock is good the receive hold and
             freeze are released together
===========  ===============================================================

``mac_rx`` and the write side of ``rx_buffer`` take the hold on rx_clk edges
only, through ``reset_sync_clocked``, because a reset without a clock could
change the address or data of a packet RAM or descriptor LUT RAM write inside
the setup and hold window of a writing edge, and put it at a partly cleared
address while the drain still reads the frames committed before the loss. A
stopped clock leaves them as they were until RXC runs again. Until then they
write nothing, and in the few edges after RXC returns before the reset reaches
them they write only words and descriptors that the core side, with its
pointers frozen, never reads. The hold lasts far longer, since it ends only two
good windows after the clock returns.

The synchronizers of the descriptor tail and published pointer need no clear of
their own. The receive side holds its Gray pointers at zero from its write
reset on, so they hold zero two core cycles later, long before the release, and
the frozen pointers are not loaded from them again before the release. A core
reset enters ``WAIT`` with the receive side held. The activity counter is reset
only by the core reset. The discard toggles are reset by ``rx_reset``, without
a clock, so a toggle left at 1 falls at a loss. The core side therefore holds
their synchronizers and edge detectors in reset from the loss until the read
side is cleared, and both sides restart from zero. A discard decided before the
clock stopped has crossed long before the 32 cycles that declare the loss. The
rejoin takes at most three windows after the clock returns, plus whatever of
the drain is left.

Counters
--------

``port_counters`` holds the 12 counters of the Data formats chapter in LUT RAM
and returns ``port_status`` at index 12. Each event is added to a small sum
kept for its counter, 5 bits wide, or 12 bits for the byte counters. One adder
visits the counters in turn, one per cycle, with the sum of the counter taken
a cycle ahead. A visit reads the counter in one cycle and writes it back in the
next, and a visit that reads the counter being written takes the new value
instead, so an event reaches its counter within 14 cycles. In a cycle in which
``subtract`` names a counter, the adder takes ``counter - amount`` for that
counter and the turn waits a cycle, so no event is lost. The event sums
cannot overflow while no more than 19 of any 31 cycles carry a subtraction.
``read_value`` is registered, one cycle after ``read_index``, and a counter
that has not been written since the core reset reads as zero.

Sent frames cross from tx_clk by a request and acknowledge pair of toggles with
the length held beside the request. Frames end 80 tx_clk cycles apart or more
and a transfer takes about 8 cycles, and one frame that ends during a transfer
is kept and sent next.

Parameters
----------

===================  =======  =========================================================
Parameter            Default  Meaning
===================  =======  =========================================================
``IO_CELLS``         1        0 puts fabric flip-flops in place of the I/O cells, for
                              timing the unit out of context
``RX_DELAY_TAPS``    0        DELAYG steps on RXD and RX_CTL
``CORE_CLK_KHZ``     90000    core_clk in kHz (78125 from ``ipf_top``), sets the
                              toggle count expected per window
``START_THRESHOLD``  8        words present before a frame starts
``SHORT_GAP_LEVEL``  192      FIFO words at or above which the gap is shortened
``SHORT_GAP``        8        shortened gap in byte times
===================  =======  =========================================================

Ports
-----

=====================  ===  =====  ========  ===============================================
Port                   Dir  Bits   Clock     Meaning
=====================  ===  =====  ========  ===============================================
``rxc``                in   1      clock     receive clock from the PHY
``rxd``                in   4      rxc       receive data, both edges
``rx_ctl``             in   1      rxc       RX_DV and RX_DV XOR RX_ER
``txc``                out  1      tx_clk    transmit clock, edge aligned
``txd``                out  4      tx_clk    transmit data, both edges
``tx_ctl``             out  1      tx_clk    TX_EN and TX_EN XOR TX_ER
``tx_clk``             in   1      clock     125 MHz transmit clock
``tx_reset``           in   1      tx_clk    transmit domain reset
``core_clk``           in   1      clock     core clock
``core_reset``         in   1      core_clk  core domain reset
``open_start``         out  9      core_clk  end of the last descriptor taken
``open_words``         out  6      core_clk  words of the next frame that may be read
``gather_valid``       out  1      core_clk  the descriptor of that frame has arrived
``gather_length``      out  11     core_clk  its ``L``
``gather_cancelled``   out  1      core_clk  the frame was cancelled
``gather_take``        in   1      core_clk  descriptor taken
``gather_frozen``      out  1      core_clk  pointers frozen by a clock loss
``gather_read``        in   1      core_clk  read request, has priority
``gather_address``     in   9      core_clk  word address
``forward_valid``      out  1      core_clk  the oldest frame not yet released
``forward_start``      out  9      core_clk  its first word
``forward_length``     out  11     core_clk  its ``L``
``forward_read``       in   1      core_clk  read request
``forward_address``    in   9      core_clk  word address
``forward_grant``      out  1      core_clk  ``forward_read & ~gather_read``
``forward_release``    in   1      core_clk  frees the oldest frame
``read_data``          out  64     core_clk  data of a granted read, two cycles after it
``port_ready``         out  1      core_clk  ``~receive_hold``, read by the testbench only
``lane_idle``          in   1      core_clk  the lane holds no window, beat or verdict
                                             entry of the port
``tx_free_words``      out  10     core_clk  free words of the transmit FIFO
``tx_write``           in   1      core_clk  write one word
``tx_data``            in   64     core_clk  frame bytes in the word order of Data formats
``tx_end``             in   1      core_clk  with the last word of a frame
``tx_length``          in   11     core_clk  ``L``, with ``tx_end``
``tx_ready``           out  1      core_clk  both FIFO sides out of reset
``forwarded``          in   1      core_clk  counts in ``forwarded``
``dropped``            in   1      core_clk  counts in ``dropped``
``exception``          in   1      core_clk  counts in ``exceptions``
``read_index``         in   4      core_clk  counter index, offset / 4
``read_value``         out  32     core_clk  counter value, one cycle later
``subtract``           in   1      core_clk  subtract from a counter this cycle
``subtract_index``     in   4      core_clk  counter index
``subtract_amount``    in   32     core_clk  amount
=====================  ===  =====  ========  ===============================================

Verification
------------

``make unit-mac`` builds the testbench in ``sim/unit/mac`` with Icarus and runs
the scenarios below, then fifteen negative controls. core_clk runs at the core
clock of the image, which make reads from the core PLL as ``CORE_CLK_KHZ``
(78.125 MHz), and ``port_mac`` is built with the same ``CORE_CLK_KHZ``, so the
clock monitor's windows are those of the image. Each control is a copy of
the design with one planted fault, or a testbench parameter, that its scenario
must fail on. The testbench drives RGMII with the data centred between RXC
edges, checks every word read from the receive FIFO, every frame on the
transmit pins, the counters, and that no core-side output or transmit pin is
unknown after reset. Its gatherer takes every descriptor in order and reads the
window of a committed frame once it is described, its forwarder acts only on
taken frames and frees a cancelled one unread, and a descriptor of fewer than
64 bytes is an error.

===================  ============================================================
Scenario             Checks
===================  ============================================================
``line_rate``        40 frames of 64 to 1526 bytes with 8-byte gaps, gatherer and
                     forwarder on one read port, looped out through the transmit
                     side, and 16 frames each at +100 and -100 ppm against core_clk
``errors``           bad FCS, RX_ER, runts, 1527 and 2000 bytes, data FIFO and
                     descriptor queue overflow, every counter. Published frames
                     that fail arrive as cancelled descriptors, runts as none
``clock_stop``       clock stopped inside a frame with three committed frames
                     waiting and back after 1 us while they wait, a frame sent
                     during the drain. The committed frames are delivered, the cut
                     and the late frame never. Rejoin 131.7 us after the clock
                     returned
``rejoin_traffic``   clock back under back-to-back 100-byte frames. The port
                     rejoins 145.0 us later on a frame boundary, every frame after
                     that is taken whole, and none is counted as a discard
``discard_counts``   discards just before a clock stop, counts across the stop
                     and after the rejoin, read-and-clear among 13 events in a row
``slow_clock``       25 MHz and 2.5 MHz refused, a drop from 125 to 25 MHz counted
                     as a loss
``tx_gap``           partner at +200 ppm and +15,000 ppm with 12-byte gaps. The
                     FIFO level stays at or below 198 words once it has fallen
                     below 192
``tx_threshold``     a 33-cycle writer pause after every 8 words, no frame cut.
                     A listed miss below 80.078 MHz
``tx_window_reads``  eight 1526-byte frames, each started on an idle transmitter,
                     with a 33-cycle writer pause right after word 7 and then one
                     per ``floor(672 ns / T)`` cycles, no frame cut. Also run at
                     the 71.2 MHz floor
``tx_reset``         core reset alone and tx reset alone in mid-frame, each frame
                     ended with TX_ER, none sent again, writes in the first core
                     cycle after each reset refused. A tx reset while the frame on
                     the wire is still being copied, whose rest never reaches the
                     wire
``core_reset``       core reset with frames waiting. Descriptor takes, releases
                     and a counter read in the first cycle after it are refused
                     or read zero
===================  ============================================================

The rejoin times are those of ``make unit-mac`` at 80 MHz on 15d2dc8, where
every scenario and all fourteen controls of that commit pass. At 90 MHz they
were 114.7 and 128.0 us, since the clock monitor counts its windows in core
cycles.

A scenario can be listed as missed below a given core clock. Its failure there
is printed as ``miss`` with the reason, counted apart from the failures, and
does not fail ``make unit-mac``, provided that its first error is the expected
one. At or above that clock the scenario must pass. The one entry is
``tx_threshold`` below 80.078 MHz, where its pattern falls behind the wire
(Transmit path), and its expected error is a frame ended with TX_ER. Two
written logs in ``tests/cases/mac_unit``, one to be accepted and one whose
first error is a wrong frame, check the listing before the scenarios run. The
``unit-mac`` bar of the release summary misses while a miss is listed.

At 78.125 MHz on 78322ad ``tx_threshold`` is the listed miss, and every other
scenario, the run of ``tx_window_reads`` at 71.2 MHz and all fifteen controls
pass. Run alone,
``tx_threshold`` fails at every 5 kHz step from 78.000 to 79.170 MHz and passes
at every step from 79.175 to 81.000 MHz, so the lead of the start threshold
carries its 1526-byte frames 0.9 MHz below the rate limit.
``tx_window_reads`` passes down to 65.500 MHz and fails at 65.475 MHz, where
the pause period falls to 43 cycles. It still passes with pauses
(``+pause``) of 41 cycles at 78.125 MHz and of 36 at 71.2 MHz, and with ``START_THRESHOLD`` at 7, but
fails with 6 at both clocks.

``make netlist-mac`` runs ``line_rate`` with 8 frames, ``errors``,
``clock_stop``, ``discard_counts``, ``tx_threshold``, ``tx_window_reads``,
``tx_reset`` and ``core_reset`` on the netlist that Yosys gives for ``port_mac`` with
``CORE_CLK_KHZ`` set to the core clock of the image, with the cell
models of Yosys and of ``sim/prims`` and the block RAM model of the netlist
smoke test (``sim/release/dp16kd.v``). Its check, ``netlist_cells.py``, must
accept every block RAM of the netlist and refuse a planted copy in which one
transmit FIFO cell has its output register on port A only. ``tx_gap`` is left
out because the netlist keeps no name for the FIFO level. All seven of that
commit pass at 80 MHz, and the block RAM check refuses the planted copy (on
2b42db6). At 78.125 MHz on 78322ad ``tx_threshold`` is the listed miss and the
other seven pass.

``make unit-mac-loss``, part of CI, runs ``sim/unit/mac/tb_loss_phase.v`` on
``port_mac`` in Icarus at the core clock of the image. It declares receive
clock losses while rx_clk runs, by setting the registers of the clock monitor,
at phases swept over one rx_clk cycle around an edge that writes a descriptor
and around one that writes a packet word. It fails when a write input of the
packet RAM or the descriptor LUT RAM changes away from a rising rx_clk edge,
when a frame committed before the loss is not forwarded intact, and when the
port does not rejoin. Two planted faults, a packet RAM address changed at the
loss and a word of a committed frame changed in the RAM, must each make it
fail before the sweep runs.

The second port of a segment is not in this testbench, so that a recovery does
not disturb other ports is covered only by the top-level testbench.
