Interface
=========

This chapter gives what is seen at the pins and registers of the filter, so
that a testbench can be written from it alone. The pins are the top-level ports
of the Microarchitecture chapter, placed as in the Pin and bank plan chapter.
Register addresses, table words, the QSPI framing, the status byte and the
capture record are those of the Data formats chapter, and are not repeated
here. Timing figures are those of the Specification chapter.

Pins
----

================================================  =======  ========================================  ====================================
Pin                                               Dir      Function                                  While the power-on reset is asserted
================================================  =======  ========================================  ====================================
``ref_clk``                                       in       25 MHz reference of both PLLs, within     must run, the PLLs lock on it
                                                           100 ppm because tx_clk inherits its
                                                           error
``reset_n``                                       in       board reset, low active, asynchronous     low asserts it
``rgmii_rxc``, ``rgmii_rxd``, ``rgmii_rx_ctl``    in       RGMII receive, one group per port         ignored
``rgmii_txc``                                     out      RGMII transmit clock                      runs whenever tx_clk runs
``rgmii_txd``, ``rgmii_tx_ctl``                   out      RGMII transmit data and control           low
``phy_reset_n``                                   out      PHY reset, low active, index 0 for ports  low
                                                           0 to 3, 1 for ports 4 to 7
``phy_mdc``, ``phy_mdio``                         out, io  clause 22 management                      MDC low, MDIO released
``phy_int_n``                                     in       PHY interrupts, read in ``MDIO_STATUS``   ignored
``sdram_clk``                                     out      SDRAM clock, the SDRAM domain clock       runs whenever the SDRAM domain
                                                           inverted                                  clock runs
``sdram_cke``                                     out      SDRAM clock enable                        low
``sdram_cs_n``                                    out      SDRAM chip select                         high
``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``  out      SDRAM command                             high
``sdram_ba``, ``sdram_a``, ``sdram_dqm``          out      SDRAM bank, address, masks                low
``sdram_dq``                                      io       SDRAM data                                released
``qspi_sck``, ``qspi_cs_n``                       in       host QSPI clock and chip select           transactions are framed as usual
``qspi_io``                                       io       host QSPI data                            released while chip select is
                                                                                                     high, see Host QSPI
``host_irq_n``                                    out      interrupt, low active, driven both ways   high
================================================  =======  ========================================  ====================================

Electrical settings of the pins are given in the Pin and bank plan chapter.
``host_irq_n`` is a push-pull output, so it cannot be shared with other
interrupt sources on one wire. The domain resets, their order after
``reset_n`` and the PLL lock are given in the Clocks and resets chapter. A
loss of lock of either PLL acts as ``reset_n``.

Forwarding
----------

A frame received without error on port ``q`` is given a verdict and, when the
verdict forwards it, sent unchanged on port ``q ^ 4``, FCS included. Frames of
one ingress port leave in the order in which they arrived, and no frame is sent
twice. A frame takes its table bank when it enters the parser
(``frame_start``), which comes after its commit, however much of its window was
gathered before. A frame that enters while ``tables_valid`` is 0 is dropped
with ``kind`` 3 and is not parsed. The verdict of every other frame is the one
the reference model gives for the same table image and frame.

No forwarded frame waits more than 4 us beyond store-and-forward, measured from
the last byte of the frame on the receive pins to the first byte of its
preamble on the transmit pins, less the time spent sending frames ahead of it
on that port, each frame ahead counted from its first preamble byte to the end
of the gap after it. At full load on all eight ports, with any mix of lengths from 64
to 1526 bytes and any header depth the loaded graph allows, no frame is lost.

Each frame counts in the port counters as follows. ``rx_frames`` and
``rx_bytes`` count on commit to the receive FIFO. Every committed frame later
counts once in ``forwarded`` or ``dropped`` of its ingress port, unless a core
reset removes it first. ``exceptions`` counts committed frames whose walk ended
with an exception, whatever their action. ``tx_frames`` and ``tx_bytes`` count
frames whose last byte left the transmit pins. So, outside resets,
``forwarded`` of port ``q`` equals ``tx_frames`` of port ``q ^ 4`` once the
port is idle.

A core reset restarts every port counter from zero, and the frames that were in
the receive FIFOs at the reset are counted nowhere. A transmit reset changes no
counter. The frame that it cuts on the wire and the frames that it clears from
a transmit FIFO have already counted in ``forwarded`` of their ingress port,
and they never count in ``tx_frames`` or ``tx_bytes``. Once the ports are idle
after a transmit reset, ``forwarded`` of port ``q`` therefore exceeds
``tx_frames`` of port ``q ^ 4`` by exactly the number of frames lost in it.

RGMII receive
-------------

Each port is an RGMII receiver at 1 Gb/s. RXD and RX_CTL are sampled on both
edges of RXC, RX_DV on the rising edge and RX_DV XOR RX_ER on the falling edge.
A frame starts after zero or more preamble bytes ``0x55`` and the SFD
``0xD5``, and ends when RX_DV falls. Its length ``L`` counts every byte after
the SFD, FCS included. Frames must be separated by at least 8 idle bytes. A
frame whose preamble holds another byte or RX_ER before the SFD is ignored up
to the end of RX_DV and counts nowhere.

============================================================  ============================
Frame                                                         Outcome and counter
============================================================  ============================
``64 <= L <= 1526``, FCS good, room                           committed, ``rx_frames``
``L < 64``                                                    discarded, ``rx_runts``
``L > 1526``                                                  discarded, ``rx_oversize``
bad FCS, or RX_ER during RX_DV                                discarded, ``rx_fcs_errors``
no room for a word or no free descriptor in the receive FIFO  discarded, ``rx_overflow``
============================================================  ============================

Only the first reason that applies, in the order of the table, is counted.
Idle bytes with RX_ER (carrier extension, false carrier) and in-band status
are ignored.

A receive clock is lost when it stops for 32 core cycles (0.41 us at
78.125 MHz), and is good again when it has run within 2% of 125 MHz for two
check windows of 4,096 core cycles.
While the clock is lost ``port_status[0]`` is 0 and ``port_status[1]`` is 1.
The frame in progress is lost and counts in no counter, neither as received
nor as discarded. Frames committed before the loss are forwarded or dropped as
usual, and ``rx_clock_losses`` counts one. The port rejoins within
1 ms of the clock's return with the first frame that starts after an idle gap.
Other ports are not affected. A receive clock of 2.5 or 25 MHz is never good.

RGMII transmit
--------------

TXC runs at 125 MHz whenever tx_clk runs, also during a transmit reset. A frame
is sent as seven bytes ``0x55``, the SFD ``0xD5`` and the frame bytes, with
TX_EN on the rising edge of TXC and TX_EN XOR TX_ER on the falling edge. Frames
are separated by 12 idle bytes, and by 8 when, at the last byte of the previous
frame, the transmit FIFO holds 192 words or more of following frames. A frame
starts once 8 words or the whole frame are in the transmit FIFO, and never
underruns.

When the transmit domain or the core domain is reset while a frame is on the
wire, that frame is ended with one byte time of TX_EN and TX_ER both high,
then TX_EN low, and it is never sent again. The following frames in the
transmit FIFO are lost.

PHY management
--------------

==================  ==============================================================
Pin                 Behaviour
==================  ==============================================================
``phy_reset_n[0]``  low while the power-on reset is asserted, PHYs of ports 0 to 3
``phy_reset_n[1]``  the same for the PHYs of ports 4 to 7
``phy_mdc``         management clock of ``MDIO_COMMAND`` frames, at most 2.5 MHz, low
                    between frames
``phy_mdio``        clause 22 frames of IEEE 802.3, released outside the station's own
                    bits, sampled for the PHY's read data
``phy_int_n``       read in ``MDIO_STATUS``, not otherwise used
==================  ==============================================================

The frames, their timing and the behaviour across a core reset are those of
the MDIO master section of the Host interface chapter. ``MDIO_STATUS`` shows
``phy_int_n`` two core cycles after the pins.

SDRAM
-----

The SDRAM pins follow the usual single data rate protocol at 100 MHz with CAS
latency 3. CKE is low while the SDRAM domain is in reset. After each reset the
controller waits at least 100 us with CKE high and NOP, precharges all banks,
gives two auto refresh commands and loads the mode register. Every row is
refreshed within 64 ms. The pins are not observed by the testbench beyond what
the SDRAM model needs.

Host QSPI
---------

The host is a mode 0 master. The filter samples ``qspi_io`` on the rising edge
of SCK and changes it on the falling edge. It drives ``qspi_io`` only during the
status bytes and data words of a read or capture transaction and releases it
at once, without an SCK edge, when ``qspi_cs_n`` goes high. A transaction with
an unknown command is ignored up to chip select high.

Chip select high resets the transaction state asynchronously, and a new
transaction starts at its falling edge. The host must keep chip select high for
at least one SCK period between transactions.

Rising edges are counted from the falling edge of chip select. A read or
capture transaction has its command at edges 1 and 2, its address at 3 to 8
and 16 dummy clocks at 9 to 24. Then every data word ``k`` goes out behind its
own status byte, ten clocks per word: the status byte at edges ``25 + 10k``
and ``26 + 10k`` and the word at ``27 + 10k`` to ``34 + 10k``. The status of
word ``k`` is decided at edge ``24 + 10k``. A write or table transaction has
its data words at ``9 + 8k`` to ``16 + 8k``, and a word takes effect at its
last edge. A write word cut short has no effect.

For word 0, and for a later word whose previous word was ready, the first
condition that applies at its decision edge gives its status.

=======================================================  ==============
Condition at the decision edge of a word                 Status
=======================================================  ==============
a core reset counts, and the core has not answered       0x04 in_reset
a core reset counts, and the core has answered           0x08 failed
the core has not answered                                0x02 not_ready
the core has answered the request as lost                0x08 failed
no capture word is available                             0x02 not_ready
the rule statistics did not answer within 8 core cycles  0x02 not_ready
otherwise, the word that follows is valid                0x01 ready
=======================================================  ==============

A word with a status other than 0x01 is zero, and so is every later word of the
transaction, which repeats that status byte. So each word of a burst is either
correct or flagged, and a host that sees a flagged word reads again from that
word's address, or with a new capture read. A flagged word of a
read-and-clear burst clears nothing and a flagged capture word is not taken.

The request for word 0 leaves at edge 8, or at the first later dummy edge at
which the previous request has been answered. The request for each later word
leaves at the decision edge of the word before it. A core reset counts for a
word when it is asserted at the edge that issues its request or any time
after, up to two clocks before its decision edge. A reset that begins within
those two clocks may be missed, and only a value read before it is then
returned. SCK runs at up to 50 MHz, the figure of the QSPI pin budget, and
at that rate every word of a burst is ready. The burst limits of the Host
interface chapter are margins of the logic alone, below which a later word
can be flagged 0x02, but is never wrong.

A write or table word whose request cannot leave at its last clock is dropped
and nothing reports it. That is the case while the request before it is
unanswered or a read-and-clear subtraction is held. At SCK up to 50 MHz it
happens only around a core reset, and the logic alone keeps that true down to
the write limit of the Host interface chapter (11.0 ns at the 78.125 MHz core
clock). The first word sent into the
reset is lost and sets ``request_failed``, and the later words of the
transaction are dropped until the core has answered it after the release.
The host therefore reads ``STATUS`` after a load or a register write that
matters and repeats the writes when ``request_failed`` is set.

While the power-on reset is asserted, a write has no effect and sets nothing,
and a read reports 0x04 ``in_reset`` for its words. No new request leaves until
two SCK edges after the release. A request that was already in flight when the
power-on reset began is kept, and once the core runs it is answered failed and
sets ``request_failed``, as after a core reset. A read-and-clear subtraction
that was in flight is sent again, and one that was held is sent as usual. The
release of the power-on reset is not synchronized to SCK, so SCK must be idle
while ``reset_n`` rises and the PLLs lock.

Interrupt
---------

``host_irq_n`` is low while any ``STATUS`` bit that is enabled in
``IRQ_ENABLE`` is 1, and high otherwise. It follows a change of either one
core cycle later, including during a core reset, and is high during the
power-on reset.

Registers
---------

Access
~~~~~~

Registers are read and written as whole 32-bit words. An address with bit 1 or
bit 0 set reads as zero and writes nothing, also inside a listed register,
port counter or rule word. A write to a read-only address has no effect.
``STATUS_CLEAR``, ``COMMIT`` and ``MDIO_COMMAND`` read as zero.

==================  ===========================================================
Register            Bits kept and used
==================  ===========================================================
``STATUS_CLEAR``    bits 9 to 3 clear the sticky bits written as 1, bits 2 to 0
                    and 31 to 10 are ignored
``IRQ_ENABLE``      bits 9 to 0, one per ``STATUS`` bit, the rest read as zero
``SNAP_LENGTH``     bits 8 to 0, read back as written, a value above 256
                    captures 256 bytes
``RING_READ``       all 32 bits, read back as written, only bits 25 to 2 are
                    used as the word offset
``MDIO_COMMAND``    bits 26 to 0, the rest are ignored
==================  ===========================================================

Reset values
~~~~~~~~~~~~

Every register has its reset value after the power-on reset. A reset of the
core domain alone changes only the registers in the second column, and a reset
of the SDRAM domain alone only those in the third.

==================  ===========  ===============  ===================
Register            Power-on     Core reset       SDRAM reset
==================  ===========  ===============  ===================
``ID``              0x44495046   kept             kept
``VERSION``         0x00010000   kept             kept
``STATUS`` state    0            see below        kept
``STATUS`` sticky   see below    kept, may be     ``ring_flushed`` set
                                 set
``IRQ_ENABLE``      0            kept             kept
``SNAP_LENGTH``     0            kept             kept
``TIME``            0            0                kept
``ECC_CORRECTED``   0            0                kept
``ECC_DOUBLE``      0            0                kept
``CAPTURE_DROPS``   0            kept, then       kept, then counts
                                 counts
``RING_WRITE``      0            kept             0
``RING_READ``       0            kept             0
port counters       0            0                kept
``port_status``     live         live             live
``MDIO_STATUS``     0, pins      0, pins          kept
rule statistics     see below    kept             kept
==================  ===========  ===============  ===================

In the image every reset comes from the power-on reset. The testbench resets
the core, transmit or SDRAM domain alone by forcing the hold wires of
``ipf_top``. ``MDIO_STATUS`` bits 19 and 18 follow the ``phy_int_n`` pins in
every column, and a core reset ends a management frame in progress.
``active_bank`` and ``tables_valid`` change only by a commit and by the
power-on reset. The sticky ``STATUS`` bits are 0 after the power-on reset,
except ``request_failed``, which is set when a host request was in flight at
the reset. ``swap_busy`` is 0 after any core reset, because the lanes are
empty. Rule statistics are zero
after configuration and keep their values through every reset, including the
power-on reset. A core reset during a table load, that is after a table write
and before the next accepted commit, sets ``write_refused``.

Read-and-clear
~~~~~~~~~~~~~~

A read-and-clear word returns the counter value read before its first data
clock. Once its eighth data clock has passed with status 0x01, the returned
value is subtracted from the counter, and a word cut short or flagged clears
nothing. The subtraction goes out with the next request of the burst or, when
that request cannot go, at the first later SCK edge at which the core is out of
reset and can take it. That edge can fall in the rest of the transaction, with
chip select high, or in the next transaction, and every later request of the
host, a read of the same counter included, is served after the subtraction.
The counter therefore keeps every increment that arrived after the value was
read.

A core reset restarts the port counters from zero, and the subtraction of a
port counter word is dropped whenever a core reset falls between the read of
the word and its subtraction. Rule statistics keep their counts through a core
reset and the power-on reset, and the subtraction of a rule word takes effect
exactly once, whatever core or power-on reset falls between the read and the
subtraction. A subtraction that a reset stops before its answer is sent again
after the reset ends, and it takes effect only if the first one never reached
the count.
Addresses ``0x204000`` to ``0x2FFFFC`` and ``0x304000`` to ``0x3FFFFC`` name no
rule, read as zero and clear nothing. Packets and bytes of a rule, and the
counters of a port, are read as separate words, so a frame counted between two
words of a burst can appear in one and not in the other.

Capture reads
~~~~~~~~~~~~~

The capture command returns ring words in ring order from ``RING_READ`` on. A
capture word is taken when its last data clock (edge ``34 + 10k``) passes with
status 0x01, and the next capture word is then the ring word after it. Up to
two ring words are fetched from the read buffer ahead of the host and held
until they are taken, so no word is lost or skipped.

=========================================================================  ==============================================
Event                                                                      Outcome
=========================================================================  ==============================================
capture word sent whole with status 0x01                                   taken
capture word cut short by chip select                                      not taken, it is the first word of the next
                                                                           capture read
no ring word available (status 0x02)                                       nothing taken, the next capture read starts
                                                                           with that word once it is available
words fetched ahead when a transaction ends                                kept for the next capture read
core reset between or during capture reads                                 the words fetched ahead are kept
a request that takes a word is lost in a core reset                        ``request_failed`` set, the word already taken
                                                                           can be sent once more
``RING_READ`` written, same value included, and no flush clears the write  the words fetched ahead are dropped, the next
                                                                           capture word is the ring word at ``RING_READ``
``ring_flushed``                                                           the words fetched ahead are dropped, the next
                                                                           capture word is the ring word at 0
=========================================================================  ==============================================

After ``request_failed`` or a capture status of 0x04 or 0x08, a host that
must not see a word twice writes ``RING_READ`` with the offset after the last
whole record it has taken and reads on from there.

Table loading
~~~~~~~~~~~~~

Table words are written to the shadow bank with the table command, one record
at a time, and a commit makes that bank active. A record is written when its
last word arrives: word 15 of a node, word 4 of a profile, the action word and
word 2 of a classifier entry. Each other word of the record takes the value
last written to that word of any record of the same table since the last core
reset, or zero if there was none. A record whose last word is not written is
left as the shadow bank held it. After a commit the shadow bank holds the
tables of the commit before it, not the active ones. A table image therefore
takes effect as the Data formats chapter describes only when it writes every
word of every record that it changes, in increasing address order, as the
table compiler does.

Requests that meet
------------------

====================================================================================  ==================================================
Case                                                                                  Outcome
====================================================================================  ==================================================
Two host requests, in one burst or in two transactions                                served one at a time in the order in which they
                                                                                      leave the slave
Write word whose request cannot leave at its last clock                               dropped, see Host QSPI
Write word whose request reaches the core in a core reset                             lost, ``request_failed`` set after the release
Read of a counter or rule count in the cycle it increments                            returns the value before or after the increment,
                                                                                      the order is free
Read-and-clear subtraction and an increment in one cycle                              both take effect, the counter ends at
                                                                                      ``old + increment - returned``
Read-and-clear subtraction held, and a read of that counter                           the subtraction first, the read returns the
                                                                                      cleared value
Core reset between the read and the subtraction of a port counter word                the subtraction is dropped, the counter restarts
                                                                                      from zero
Two increments of one rule in consecutive cycles                                      both counted
Rule read-and-clear subtraction and a hit on that rule in one cycle                   both take effect, the count ends at
                                                                                      ``old + hit - returned``
Core or power-on reset between the read and the subtraction of a rule word            the subtraction takes effect exactly once, and
                                                                                      rule counts are kept
Single-bit or double-bit errors in both lanes in one cycle                            both counted in ``ECC_CORRECTED`` or
                                                                                      ``ECC_DOUBLE``
``STATUS_CLEAR`` and a sticky event of that bit in one cycle                          the bit stays set
Table write while frames are parsed and looked up                                     written to the shadow bank, which no frame reads,
                                                                                      the order is free
Table write while ``swap_busy`` is 1                                                  refused, ``write_refused`` set, the shadow bank
                                                                                      unchanged
Commit while ``swap_busy`` or ``write_refused`` is 1                                  refused, ``commit_refused`` set, the active bank
                                                                                      unchanged
Commit after ``write_refused`` was cleared with ``STATUS_CLEAR``                      accepted, with the shadow bank as it stands
Commit before every record of a load has been written                                 accepted, the records not yet written keep the
                                                                                      contents of the commit before the last
Two commits back to back                                                              the second is refused with ``commit_refused``
                                                                                      while a frame of the old bank is still in a lane,
                                                                                      and otherwise swaps back to the previous tables
Commit after a completed swap without new writes                                      swaps again, back to the tables of the previous
                                                                                      bank
Core reset asserted in the cycle of a commit                                          the commit may or may not take effect,
                                                                                      ``request_failed`` is set, and ``active_bank``
                                                                                      shows the outcome
Frame entering the parser (``frame_start``) in the cycle a commit is accepted         uses the previous bank, and keeps one bank through
                                                                                      parser, extractor and classifier. A window half
                                                                                      gathered at the first commit is parsed with the
                                                                                      new tables
``SNAP_LENGTH`` written while capture records are decided                             each record takes the value of the cycle in which
                                                                                      its verdict is staged
``RING_READ`` written as the writer moves ``RING_WRITE``                              both take effect, the ring is judged full on the
                                                                                      new pair
``RING_READ`` written outside the filled part                                         taken as written, the free space is then wrong and
                                                                                      records can be overwritten or held back
SDRAM reset while a capture record is in copy                                         the record is dropped and counted,
                                                                                      ``ring_flushed`` set
Capture verdict in the first cycle after an SDRAM reset ends                          the record is dropped and counted in
                                                                                      ``CAPTURE_DROPS``, because the SDRAM is not yet
                                                                                      initialized
Core reset with capture verdicts staged or records not committed                      those verdicts are lost and counted in
                                                                                      ``CAPTURE_DROPS``, and the sequence numbers of the
                                                                                      records not committed are given again. Committed
                                                                                      records and ``RING_WRITE`` are kept
``RING_READ`` written during an SDRAM reset, or after it and before ``ring_flushed``  the capture words do not restart, and the flush
                                                                                      then clears ``RING_READ`` to 0
``RING_READ`` written with ``ring_flushed`` in one cycle                              ``RING_READ`` is 0, the capture words restart at
                                                                                      offset 0
``RING_READ`` written in any cycle after ``ring_flushed``                             taken as written, the capture words restart at
                                                                                      ``RING_READ``
Capture read after a cut capture read                                                 starts with the word that was cut
``MDIO_COMMAND`` written while ``busy`` is 1                                          no effect
====================================================================================  ==================================================

QSPI abort
~~~~~~~~~~

A transaction can end at any clock. The outcome depends only on the last
complete phase.

====================================================  =========================================================
Chip select rises                                     Outcome
====================================================  =========================================================
during the command byte or the address                nothing happens
during a write or table word                          the words completed before take effect, this one does not
during the dummy clocks of a read                     the core may still read the register, with no side effect
during the status byte or the first data word         nothing more happens
during a later word of a read-and-clear burst         the words completed before are cleared, this one is not
during a capture word                                 the words completed before are taken, this one is not
after the last clock of any word                      that word has taken effect
====================================================  =========================================================

The next transaction after an abort is served normally. A read that starts
while the core is still serving the read of an aborted transaction, or the
subtraction held from a read-and-clear, can report 0x02 and is then repeated
by the host.

First access after each reset
-----------------------------

======================  ======================================================================
Reset that just ended   An access in the first cycle after it
======================  ======================================================================
Power-on                served, registers hold their reset values, frames are dropped with
                        ``kind`` 3 until the first commit completes
Core                    served and reported normally if its request leaves after the release
                        (the last address clock of a read, the eighth clock of a write word).
                        A request that leaves during the reset is run only if it reaches the
                        core after the release, and otherwise sets ``request_failed``. Such a
                        read reports 0x04 or 0x08. No request takes effect twice, and a
                        read-and-clear subtraction that the reset lost is sent again.
SDRAM                   capture reads report 0x02 until the SDRAM is initialized and the
                        ring holds data, register access is not affected
Transmit                the first frame is sent once the transmit FIFO pointers agree again
Receive                 the first frame that starts after the release and an idle gap is
                        received
QSPI (chip select)      served normally
======================  ======================================================================
