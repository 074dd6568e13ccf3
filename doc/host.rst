Host interface
==============

The host interface is split at the clock boundary. ``qspi_slave`` runs on
``qspi_sck`` and turns each QSPI transaction into requests, one at a time.
``host_core`` runs on ``core_clk`` and holds the register file, the port
counter and rule statistics access, the MDIO command, the capture word hold and
the ``table_loader``, which assembles table words into records for the table
write port. The two sides meet through a request toggle
and an acknowledge toggle, each with a bus that is held stable while its toggle
crosses. The register map, the framing and the status byte are defined in the
Data formats chapter.

Transaction sequence
--------------------

``qspi_slave`` counts rising SCK edges from the falling edge of chip select.
Every phase is quad, so the command byte takes two clocks, the address six,
a write word eight and a read word ten, its status byte and its data. Inputs
are sampled on the rising edge. Outputs leave from the I/O logic of the pads on
the falling edge, which gives the host a full half period of setup, and the
40-bit shift register behind them is loaded on the rising edge.

==============================  ===================  =============================================
Rising edge                     Phase                Action at the edge
==============================  ===================  =============================================
1, 2                            command
3 to 8                          address              command decoded at 3 from the shift
                                                     register, a read or capture request issued
                                                     at 8
9 to 23                         dummy (read)         the first request is issued at the first
                                                     edge with the channel idle, if it could not
                                                     go at 8
24                              dummy (read)         status of word 0 decided, word 0 and its
                                                     status loaded, output enabled, request for
                                                     word 1
``25 + 10k``, ``26 + 10k``      status of word k
``27 + 10k`` to ``34 + 10k``    read word ``k``      at ``34 + 10k`` the status of word ``k + 1``
                                                     is decided and loaded with it, and the
                                                     request for word ``k + 2`` is issued with
                                                     the clear of word ``k``
``9 + 8k`` to ``16 + 8k``       write word ``k``     request for word ``k`` at ``16 + 8k``
==============================  ===================  =============================================

Chip select is the asynchronous reset of the phase, count, command, address and
output enable, so a high chip select clears the transaction state and releases
``qspi_io`` without an SCK edge. The reset is released by the falling edge of
chip select, and the host's select-to-clock setup is its recovery time. No SCK
flop lies in that path, so the first clock of a transaction is never lost.
Requests are issued only at the edges in the table and for a held or lost clear
(see Reads and the status byte), so a write word cut short and a transaction
that ends before its first complete word issue nothing. The request toggle and
the held request are cleared neither by chip select nor by any reset, because
clearing the toggle would itself be a request, and a request in flight at a
reset must still be answered after it.

An unknown command leaves the slave idle until chip select rises. A write word
that finds the previous request still unanswered, or a clear still held or
still to be sent again, is dropped. This cannot happen above the minimum SCK period given below unless
the core is in reset, and then the earlier request is reported through
``request_failed``.

Request crossing
----------------

A request carries its kind (read, write, table or capture), the 24-bit address,
32 bits of data, a clear flag and the 4-bit tag of the last rule clear. For a
capture request, data bit 0 marks the first request of a transaction and bit 1
asks for a word, and the clear flag confirms the oldest held word. The core
synchronizes the toggle in two flops without reset, latches the held request in
the next cycle (accept), executes it in the cycle after, and answers in the
third (respond), where it loads the response and its failure flag and toggles
the acknowledge. The source of the response is decoded in the execute cycle and
registered, and the source itself is sampled in the respond cycle. A port
counter read drives ``counter_read_index`` in the execute cycle and takes the
value in the respond cycle. A rule statistics read drives
``statistics_read_request`` in the execute cycle and answers in the cycle in
which ``statistics_read_valid`` is high. A request that carries a rule
statistics clear always drives a read, of the rule of its clear when its own
address names no rule, and then answers zero. When the read has not answered 8
cycles after the request, the core answers with ``response_empty``, so a late
unit never holds the channel. The slave sees the acknowledge through two SCK
flops and uses the response only when the synchronized acknowledge equals its
own toggle.

The acknowledge toggles at most five core periods after the request toggle,
counting one period for the sampling phase, plus the routing of the toggle
(``d``, both directions together), and at most twelve for a rule statistics
read. The slave samples it at an SCK edge and holds it two edges in the
synchronizer. A write word needs it eight edges after the request and a later
read word ten, so the conditions are ``6 * T_sck >= 5 * T_core + d`` for write
bursts, ``8 * T_sck >= 5 * T_core + d`` for read and capture bursts and
``8 * T_sck >= 12 * T_core + d`` for rule statistics bursts.

========================  ===========  ===========  ===========  ============
Core clock                T_core       Write        Read         Statistics
========================  ===========  ===========  ===========  ============
90 MHz                    11.1 ns      9.6 ns       7.2 ns       16.9 ns
81.25 MHz (release 1.0)   12.3 ns      10.6 ns      7.9 ns       18.7 ns
78.125 MHz (release 2.0)  12.8 ns      11.0 ns      8.3 ns       19.5 ns
76.9 MHz (host floor)     13.0 ns      11.2 ns      8.4 ns       19.8 ns
========================  ===========  ===========  ===========  ============

The table gives the shortest SCK period with ``d = 2 ns``, which is assumed.
These limits are margins of the logic alone. SCK is rated at up to 50 MHz
(20 ns), the figure of the QSPI pin budget, so every burst is served at each
core clock of the table.
The first word of a read has sixteen edges, so the burst words set the limit.
Beyond it a later read word is flagged, never wrong. Each held bus must reach its destination within one
destination period of its toggle, since it is used two destination cycles
after the toggle is first sampled.

Reads and the status bytes
--------------------------

Every word of a read or capture transaction is sent behind its own status
byte. The status of word 0 is decided at edge 24 and that of word ``k + 1`` at
the last data clock of word ``k``. The word and its status are loaded into the
shift register together at that edge, so a word is never sent with a status
that was decided for another.

The slave keeps a reset flag. It is set asynchronously while ``core_running``
is low, which is exactly while the core reset is asserted, and cleared at the
first edge of each transaction and at each edge that issues a read request once
the reset has ended. It therefore records any core reset since the request
left, without needing an SCK edge, and is used through two SCK flops. The
power-on reset sets both flops of that synchronizer and both flops of
``u_power_on_sync``, a ``sync_bit`` whose input is 0. While the output of
``u_power_on_sync`` is set the channel counts as busy, so no new request leaves
and every word reports ``in_reset`` while the power-on reset is asserted. Both
synchronizers follow their inputs again two SCK edges after its release. The
request toggle, the held request, the acknowledge synchronizer, a held clear
and ``clear_in_flight`` have no reset and start from their values after
configuration, so a request in flight at a power-on reset is kept and answered
after it, as after a core reset. For word 0, and for a later word whose
previous word was valid, the first row that holds at the decision edge is sent.

=============================================  ======  ==============  ===========
Condition at the decision edge                 Byte    Bit             Data word
=============================================  ======  ==============  ===========
reset flag set and the request not answered    0x04    ``in_reset``    zero
reset flag set and the request answered        0x08    ``failed``      zero
request not answered                           0x02    ``not_ready``   zero
answer marked failed                           0x08    ``failed``      zero
answer marked empty                            0x02    ``not_ready``   zero
otherwise                                      0x01    ``ready``       valid
=============================================  ======  ==============  ===========

The core marks an answer empty when a capture word is not available or a rule
statistics read was not answered within 8 cycles. Once a word is flagged, the
slave issues no further request in the transaction, and every later word
repeats the flagged word's status byte and is sent as zero.

The core cannot answer while it is held, so an unanswered request with the flag
set means that the core is still in reset or has only just been released. An
answer that arrives with the flag set may come from before the reset or from
the release, and is reported as failed. A read whose request leaves after the
core reset has ended is served and reported normally, because its toggle
reaches the core's synchronizer output only after the cycle in which the core
loads its last-seen flag.

The first request of a read waits for the channel when an earlier request is
still unanswered, for instance the request that the previous transaction
issued for the word after its last one. It goes at the first dummy edge at
which the channel is idle, up to edge 23, and the status of word 0 then
depends on the time left.

A read-and-clear word is fetched by the request issued one word ahead, before
its first data clock, and the slave keeps the value it sent. At the last data
clock of the word the request for the word two ahead carries the clear flag
and that value, and the core subtracts the value from the counter at
``address - 8``. When that request cannot go, because the previous one is
unanswered, its answer is marked failed or the reset flag is seen, the slave
holds the clear with its address and value. It sends the clear on its own at the first
SCK edge at which the channel is idle and ``core_up`` is high, during the rest
of the transaction, with chip select high, or in the next transaction. Every
other request waits behind a held clear, so no read of the counter overtakes
it. With SCK at 50 MHz a clear is held only around a core reset. ``sent_word``
changes only with a valid word, so it still holds the amount when the clear
goes. A host that runs SCK beyond the burst limit can see ``not_ready`` on the
next read and repeats it.

A request that carries a port counter or rule statistics clear, with a word or
on its own, stays in flight (``clear_in_flight``) until the slave sees its
answer. An answer that is not marked failed confirms the clear. A failed answer
comes only from the release after a core reset or the power-on reset, and the
slave then sends the same request again, unchanged and with the same tag, once
``core_up`` is high, ahead of a held clear and of every other request. So at
most two clears wait across a reset, the one in flight in the held request and
the clear of the following word in the held clear. ``core_up`` is
``core_running`` passed through two SCK flops that it clears asynchronously, so
no held clear or repeated request is sent into a core in reset. A word whose
request is being sent again was answered failed and is reported 0x08. Capture
confirmations are not sent again, because the core drops the held word in the
execute cycle, before it answers.

The port counters restart from zero at a core reset, so a clear must not reach
a counter that was reset after its word was read. The core keeps two flags
under the power-on reset, sets both when a core reset ends and shifts a zero
into them at each read it executes. The read before the last one fetched the
word being cleared, so the clear is dropped while its flag is set. This holds
however late the slave sees the reset, and a port counter clear that is sent
again after a reset is always dropped. Only the read-and-clear window
``0x800`` to ``0x9FF`` is cleared, and ``port_status`` is never cleared. The
subtraction goes to the counter unit and is applied beside any increment of
the same cycle, so increments between the fetch and the clear are kept. It
passes a register at the host and one at the port and is written back in the
cycle after that, so it is applied three cycles after its request executes,
while the next request needs the acknowledge to cross into the SCK domain and
back before it can execute.

Rule statistics are read through ``statistics_read_request``,
``statistics_read_rule`` (address bits 13 to 3) and ``statistics_read_word``
(bit 2) for addresses ``0x200000`` to ``0x203FFC`` and ``0x300000`` to
``0x303FFC``. Other addresses of those megabytes name no rule, read as zero and
send no request, unless they carry a rule statistics clear. A clear in
``0x300000`` to ``0x303FFC`` goes to ``statistics_subtract`` through one
register, in the same way as a port counter clear, so it reaches ``rule_stats``
in the cycle after the read of its request. Rule statistics keep their counts
through every reset, so their clear is never dropped, and it must take effect
exactly once.

The slave increments ``request_tag`` with every new request that carries a
read-and-clear subtraction of a rule word, that is a read-and-clear request
whose address lies in ``0x300008`` to ``0x304004`` with bits 1 and 0 zero, and
keeps it when it sends a request again. ``host_core`` loads the tag at accept
into ``command_tag``, with the data into ``command_data`` and address bits 13
to 2 into ``command_word``, and presents the tag as ``statistics_subtract_tag``
with the subtraction. These three registers have no reset, so a core reset that
asserts without a clock cannot change the amount, the rule or the tag of a
subtraction that still goes ahead.

``rule_stats`` serves its requests in order and issues a subtraction ahead of
the lane hits presented with it, so the subtraction issues in the cycle after
that read issues. It is written back at the edge that ends the cycle in which
``statistics_read_valid`` is high, and the core answers the request at that
same edge. A core reset asserted after the edge finds the subtraction written
back and the request answered, so nothing is sent again. One asserted before
the edge stops the answer at once, the release answers the request failed and
the slave sends it again. ``rule_stats`` takes the reset two or three cycles
later and on clock edges, so the first subtraction may have been written back
meanwhile. Its tag is then the last one written back, and ``rule_stats`` skips
the repeated subtraction (Rule statistics chapter, Reset behaviour). A power-on
reset acts in the same way, because the held request, the clear in flight and
the handshake outlast it.

Capture words
-------------

A capture word goes out whole only at its last data clock, and the host read
buffer shows only its head word, so ``host_core`` takes ring words from the
buffer ahead of the host (``capture_take``) and holds up to two of them until
the slave confirms each one. The slave confirms a word at its last data clock
with the clear flag of the request for the word two ahead, or with a held
clear, as for a read-and-clear, but a confirmation answered failed is not sent
again. The first request of each capture transaction starts again from the
oldest held word.

=========================================  ==================================================
Capture request                            Action in the execute cycle
=========================================  ==================================================
clear flag set                             the oldest held word is dropped
data bit 0 set (first of a transaction)    the next word sent is the oldest held word
data bit 1 set, a held word not yet sent   that word is answered
data bit 1 set, none, buffer not empty     the head word is taken, held and answered
data bit 1 set, none, buffer empty         answered empty, nothing taken
=========================================  ==================================================

A write of ``RING_READ`` and ``ring_flushed`` drop the held words, because the
buffer restarts with them. The held words are kept through a core reset. A
request that carries a confirmation and is lost in a core reset sets
``request_failed``, and the confirmed word is then sent again by the next
capture read.

MDIO and PHY interrupts
-----------------------

A write of ``MDIO_COMMAND`` pulses ``mdio_start`` for one cycle with
``mdio_read``, ``mdio_phy_address``, ``mdio_register_address`` and
``mdio_write_data`` from the written word, and the master ignores it while
busy. ``MDIO_STATUS`` reads ``mdio_busy``, ``mdio_read_data`` and
``phy_int_n``, which passes two core_clk flops on its way in.
``ring_read_written`` is a one-cycle pulse after every write of ``RING_READ``,
also of an unchanged value.

Core reset and power-on reset
-----------------------------

``host_core`` has two resets. The core reset clears the request pipeline, the
release sequence, the record staging, ``TIME`` and the ECC counts. The power-on
reset alone clears the state that must outlive a core reset. The handshake and
the data, tag and rule word of a command are cleared by neither, so that a
request in flight at either reset is answered after it.

===============  ===================================================================
Cleared by       State
===============  ===================================================================
no reset         request synchronizer, acknowledge, response and its failure and
                 empty marks, ``command_data``, ``command_tag``, ``command_word``
power-on reset   the two flags of a reset since a read
power-on reset   ``active_bank``, ``tables_valid``, swap state, open-load flag,
                 held capture words
power-on reset   sticky ``STATUS`` bits, ``IRQ_ENABLE``, ``SNAP_LENGTH``,
                 ``RING_READ``, ``ring_read_written``, ``host_irq_n``
core reset       last-seen request, command kind, address and flags, statistics wait,
                 staging, write pulses, MDIO command, ``TIME``, ECC counts
===============  ===================================================================

After the core reset ends, ``wake`` rises at the first edge and ``running`` at
the second. In the cycle between them the core loads its last-seen flag from
the synchronized request. A synchronized request that differs from the
acknowledge was in flight across the reset. The core then sets the acknowledge
to match, marks the response failed and sets ``request_failed``. The handshake
has no reset, so this holds after a power-on reset too, where
``request_failed`` is set after the sticky bits have been cleared. No request
is accepted before ``running``, so nothing is replayed. A request whose toggle
reaches the synchronizer output after the release is served normally.
``core_running`` is the inverted core reset and not a flop, so the slave's
reset flag is held exactly as long as the core is.

Power-on-reset state takes its enables from core-reset flops whose reset
values are inactive, so a core reset never writes it. A core reset that
asserts in the same cycle as a commit may or may not apply it. The bank flip
is a single flop, and the request is then reported as failed.

``RING_READ`` is cleared by the ``ring_flushed`` pulse, since the flush empties
the ring.

Table loader
------------

The loader decodes the table word address and writes each word into the
staging register of its record. Node words land directly in their fields of
the 323-bit node record, so no word buffer is kept. A word is decoded in the
execute cycle and taken into its record in the next, and a record is written
in the cycle after that, two cycles after its last word executes (word 15 of a
node, word 4 of a profile, the action word, word 2 of a classifier entry).
Words 3 of a node, 5 to 7 of a profile and 3 of an entry, and addresses
outside the tables, are ignored.
``write_bank`` is always ``~active_bank``.

The loader cannot read the bank, so it always writes a record whole. When the
last word of a record arrives, each other word of the record takes the value
last written to that word of any record of the same table since the last core
reset, or zero if there was none. A record whose last word is not written is
not written at all and keeps what the shadow bank held. After a commit the
shadow bank holds the tables of the commit before it, not the active ones. An
image must therefore write every word of each record that it changes, in
increasing address order. The table compiler writes every word of every table.

The swap state is ``active_bank`` and ``settled_bank``. A commit flips
``active_bank``, and ``swap_busy`` is their difference. The loader registers
the OR of the two lanes' ``bank_busy`` once and ignores it for
``BUSY_LAG + 1`` cycles after the commit, so that it never closes the swap on
a view of the pipeline taken before the flip. ``BUSY_LAG`` counts the register
stages from the lane contents to that view, one by default. Once the view
shows the old bank idle in both lanes, ``settled_bank`` follows
``active_bank`` and ``tables_valid`` is set. A core reset empties the lanes, so
the swap ends in its first cycle. The swap needs no further frames, because
``bank_busy`` falls as the last frames of the old bank leave.

======================================================  ================================
Event                                                   Outcome
======================================================  ================================
table word while ``swap_busy``                          dropped, ``write_refused`` set
commit while ``swap_busy`` or ``write_refused``         refused, ``commit_refused`` set
table word accepted                                     load open
commit accepted                                         bank flips, load closed
core reset while the load is open                       ``write_refused`` set on release
======================================================  ================================

The open-load rule makes a table load cut by a core reset visible, because the
reset also clears the staging registers.

Pads
----

Each ``qspi_io`` line has a ``BB`` cell in ``ipf_top``. Its data and its
release register, high while the line is released, are the output and
tristate registers of the pad's I/O logic. Both are clocked on the falling edge
of SCK through the inverting clock multiplexer of the I/O logic, and chip
select clears the data and sets the release register without a clock. They
carry ``syn_useioff``, so nextpnr places them in the I/O logic of their pins or
stops. Each line has a release register of its own, kept apart in synthesis,
because one register cannot drive the tristate of four pads from their I/O
logic. ``make ooc-host`` removes the attribute, since the unit has no pads out
of context.

The inputs and chip select stay in the fabric. A write word takes effect at
its eighth rising edge, where its last nibble is taken from the pins by the
same edge that issues the request. A register in the I/O logic would hold that
nibble only after the edge, and the next edge that could use it never comes,
because chip select rises after the last clock of a transaction. Registered
inputs would therefore need one more clock per transaction, which changes the
framing of the Data formats chapter. Chip select acts without an SCK edge: it
clears the transaction state at once and releases ``qspi_io``, and its falling
edge releases the state before the first clock. An I/O register on it would
change only at an SCK edge, so it would lose both. The input paths are
therefore checked after routing against the QSPI budget of the Specification
chapter, with the output paths.

The host leaves 3.7 ns of setup at the pins, and a pad that feeds a
flip-flop directly already takes about 1.6 ns of it. Each ``qspi_io`` bit
therefore reaches its flip-flops through one LUT at most, and the other inputs
of that LUT do not depend on the pins. A bit feeds four flip-flops: its bit of
``shift_in`` directly, and the low nibbles of ``address``, ``request_address``
and ``request_data`` through one LUT each.

==========================================  ==========================================
Decision at the edge of a pin nibble        Taken from
==========================================  ==========================================
last address nibble, edge 8                 ``address_end``, set at edge 7
last nibble of a write word, ``16 + 8k``    ``write_end``, set at the edge before
held request from the pins                  ``address_end`` or ``write_end``, the kind
                                            and ``clear_pending``, since a held clear
                                            goes in place of the first read request
                                            or of the write
command                                     the shift register at edge 3, one edge
                                            after its last nibble
==========================================  ==========================================

The choice of the request contents and the contents that do not come from the
pins are kept as nets of their own (``address_from_pins``,
``other_address`` and their data counterparts), so that synthesis cannot fold
them into the LUT of a pin. Chip select reaches only the asynchronous reset
pins of its flip-flops. No clock constraint keeps the LUTs and flip-flops
behind the pads near them, so the floorplan holds the cells that a ``qspi_io``
pad feeds within six tiles of the QSPI balls (Floorplan chapter, Regions).

Ports
-----

``qspi_slave``:

======================  ===  ====  =============================================
Port                    Dir  Bits  Meaning
======================  ===  ====  =============================================
``power_on_reset``      in   1     sets ``u_reset_flag_sync`` and
                                   ``u_power_on_sync``, SCK idle
``core_running``        in   1     from ``host_core``, sets the reset flag and clears
                                   ``core_up`` while low
``sck``                 in   1
``cs_n``                in   1
``io_in``               in   4     from the BB cells
``io_out``              out  4     from the output registers of the pads
``io_release``          out  4     one tristate register per pad, high while the
                                   line is released
``request_toggle``      out  1
``request_kind``        out  2     0 read, 1 write, 2 table, 3 capture
``request_address``     out  24
``request_data``        out  32    write data, read-and-clear amount, capture flags
``request_clear``       out  1     clear, or confirm of a capture word
``request_tag``         out  4     incremented with each new rule clear, kept
                                   when a request is sent again
``acknowledge_toggle``  in   1
``response_data``       in   32
``response_failed``     in   1
``response_empty``      in   1     no capture word, or no statistics answer
======================  ===  ====  =============================================

``host_core`` (parameter ``BUSY_LAG``, default 1):

==============================  ===  ====  ==============================================
Port                            Dir  Bits  Meaning
==============================  ===  ====  ==============================================
``clk``                         in   1     core_clk
``reset``                       in   1     core reset
``power_on_reset``              in   1     power-on reset, in core_clk
``request_toggle``              in   1     held request from ``qspi_slave``
``request_kind``                in   2
``request_address``             in   24
``request_data``                in   32
``request_clear``               in   1
``request_tag``                 in   4
``acknowledge_toggle``          out  1     to ``qspi_slave``
``response_data``               out  32
``response_failed``             out  1
``response_empty``              out  1
``core_running``                out  1     ``~reset``, for the reset flag of ``qspi_slave``
``counter_read_index``          out  4     to all eight port counter units
``counter_read_value``          in   256   port ``q`` at ``[32q+31:32q]``
``counter_subtract``            out  8     one per port
``counter_subtract_index``      out  4
``counter_subtract_amount``     out  32
``statistics_read_request``     out  1     one cycle, to ``read_request`` of ``rule_stats``
``statistics_read_rule``        out  11
``statistics_read_word``        out  1     0 packets, 1 bytes
``statistics_read_valid``       in   1     at most 8 cycles after the request
``statistics_read_value``       in   32
``statistics_subtract``         out  1     one cycle, registered
``statistics_subtract_rule``    out  11
``statistics_subtract_word``    out  1
``statistics_subtract_amount``  out  32
``statistics_subtract_tag``     out  4     tag of the rule clear, from ``request_tag``
``mdio_start``                  out  1     one cycle per ``MDIO_COMMAND`` write
``mdio_read``                   out  1
``mdio_phy_address``            out  5
``mdio_register_address``       out  5
``mdio_write_data``             out  16
``mdio_busy``                   in   1
``mdio_read_data``              in   16
``phy_int_n``                   in   2     pins, sampled through two flops
``ecc_corrected``               in   2     one pulse input per classifier
``ecc_double``                  in   2
``capture_drop``                in   1     pulse, sets the sticky bit
``ring_flushed``                in   1     pulse, sets the sticky bit, clears RING_READ
``capture_drops``               in   32
``ring_write``                  in   32
``ring_read``                   out  32
``ring_read_written``           out  1     one cycle after each ``RING_READ`` write
``capture_available``           in   1     the host read buffer holds a word
``capture_word``                in   32    its head word
``capture_take``                out  1     one cycle, the head word is taken
``snap_length``                 out  9
``time_count``                  out  32    the ``TIME`` register
``lane0_bank_busy``             in   2     OR of parser, extractor and classifier
``lane1_bank_busy``             in   2
table write port                out        as in the Microarchitecture chapter
``host_irq_n``                  out  1     registered
==============================  ===  ====  ==============================================

Verification
------------

``make unit-host`` builds ``qspi_slave`` and ``host_core`` under Verilator with
stand-ins that behave as their ports say: port counters that restart from zero
at a core reset, rule statistics that keep their counts, answer a programmable
1 to 10 cycles after the request and write a subtraction back as ``rule_stats``
does, at the third edge after it arrives or at the answer of the read ahead of
it if that is later, losing it in a core reset asserted before, an MDIO master
that is busy for 200 cycles and ignores a start meanwhile, and a capture read
buffer whose ring word ``i`` is a hash of ``i`` and which restarts at
``RING_READ`` on ``ring_read_written``. The testbench checks every word of
every read: a word is either correct, or flagged and zero, and every word after
a flagged one repeats its status. It drives them through the pins with a mode 0
host model, core_clk at the core clock of the image, which make reads from the
core PLL as ``CORE_CLK_KHZ`` (78.125 MHz) so that the test is built anew
whenever the PLL setting changes, and SCK at 50 MHz. At every rising edge it checks that
the four release registers agree and that no line is driven while the host
drives, and with chip select high that every line is released. The device
starts every register at its set or reset value, so the release registers come
up released, while in the model they do so only at a rising edge of chip
select, which the host model therefore raises out of its own power-up. Every
scenario ends with a correct access and compares the result against values the
testbench derives itself.

The testbench counts every wait on the core side in core cycles, so that each
check tests the same thing when the core clock changes. A check of the core
side after a transaction, and a core reset asserted between transactions, wait
for the fifth core edge after the last SCK edge, by which the core answers a
request (see Request crossing), and the testbench checks there that the request
has been answered. The host's own time after its last clock is not used,
because it spans fewer core cycles at a slower core clock. The SCK periods that
must leave a word late are derived from the core period ``T``. The core answers
a request 4 to 5 periods after it, so at ``0.4 * T`` the first word of a read
is answered and the prefetch of the second is not, and at ``0.2 * T`` the first
word is not answered either. A rule read that is answered after 8 cycles takes
11 to 12 periods, which places its period at ``T``.

============================  ==============================================================
Scenario                      Content
============================  ==============================================================
registers                     every register, unlisted and unbuilt addresses, ECC and sticky
                              bits, W1C, all 104 port counters in bursts, a read-and-clear burst
table                         node, profile, action and entry records against the packing of
                              the Microarchitecture chapter, words outside the tables, words
                              left out of a record, a record without its last word
commit                        swaps held by either lane and released
swap_refuse                   table write and commit during a swap, commit with write_refused
qspi_abort                    register, commit and table writes and reads cut at every clock,
                              with SCK low and high, each followed at once by a checked access
read_clear_abort              read-and-clear cut at every clock while the counter increments,
                              a burst cut in its second word, a whole burst, a clear held
                              at an SCK period of ``0.4 * T`` because the next request could
                              not go (in a burst, at the end of a transaction, sent with chip
                              select high), an unanswered read at ``0.2 * T``, a clear held
                              across a core reset,
                              short core resets at clocks 30 to 35 of a burst
core_reset                    reset with a request in flight at both toggle parities, reads in
                              reset, after a commit, after a read-and-clear, a swap and a load
                              cut by reset, a reset between answer and status byte or inside a
                              burst, requests in the first three core cycles after the release
                              (all ready), a read whose request leaves in the last cycle of the
                              reset and a read lost in a reset that ends before its status byte
                              (both 0x08), and a write whose request leaves three cycles before
                              the release, each request checked to leave at its clock
irq                           sticky and state sources, enable and clear
power_on_reset                reads of every kind during a power-on reset (0x04), writes and
                              a commit during it that set nothing, no request to the units,
                              a read in the first cycle after the core reset ends, ``STATUS``
                              after it, with ``request_failed`` only when a request was in
                              flight, and power-on resets after a read was answered and in
                              the second word of a burst
sck_limit                     register and counter bursts at an SCK period of 13.0 ns, and
                              counter bursts at 3 to 12 ns with every late word flagged
statistics                    rule words at every answer delay from 1 to 8 cycles, bursts up
                              to rule 2047 and beyond, an answer after 10 cycles (0x02),
                              bursts at 8 to 18 ns with late words flagged, read-and-clear
                              bursts while the rule counts, a cut burst, a clear held at an
                              SCK period of ``T`` across a core reset and still applied, and
                              held clears whose reset ends at each of clocks 1 to 15 of the
                              next read or write, so that some go at its last address or data
                              clock
mdio                          read and write commands, a command while busy, read data,
                              ``phy_int_n`` through its flops
capture                       empty ring, bursts to the end of the available words, bursts
                              cut at every clock with SCK low and high, late words at 3 to
                              6 ns, core resets between and inside bursts, ``RING_READ``
                              writes and a flush, with every ready word checked to be the
                              next ring word
random                        400 register and counter transactions, one in three aborted at a
                              random clock, SCK periods from 11 to 30 ns and one counter read
                              in four at 5 to 11 ns (late words, held clears), up to three
                              clocks with chip select high between transactions, against a
                              model
statistics_clear_reset        a core reset of 1, 3 and 12 cycles at every core cycle from clock
                              30 to 90 cycles later, across the first and the last clear of a
                              four-word rule read-and-clear burst, with answers after 4 and 7
                              cycles, for bursts of fresh rules and of rules 2046 and 2047, and
                              the same for port counters, with every rule word checked to be
                              cleared exactly once and the port counters checked to read zero
statistics_clear_reset_hit    ``rule_stats`` itself in place of the stand-in, zero, one or two
                              lane hits on the cleared rule or another in the cycle of the
                              subtraction, and a core reset of 1, 3 or 12 cycles asserted in
                              every cycle from one before to seven after it, with the clear
                              checked to take effect exactly once and every lost hit checked
                              against the Reset behaviour of the Rule statistics chapter
capture_take_reset            a core reset of 1, 3 or 12 cycles in each of the five cycles from
                              a capture take, for takes 1, 2, 3 and 5 of a six-word burst, with
                              and without a ``RING_READ`` write first, and every ring word
                              checked to arrive once and in order
============================  ==============================================================

The limit scenario takes ``--limit-half-ps``. With core_clk at 90 MHz and its
write bursts, it passed at a 10.0 ns period and failed at 9.0 ns, which agrees
with ``5 * 11.1 / 6 = 9.3`` ns for the zero-delay model. Its counter bursts
alone passed at 7.0 ns and failed at 6.8 ns, against ``5 * 11.1 / 8 = 6.9`` ns.
``make unit-host-planted`` rebuilds the test on copies of the RTL, each with
one planted fault, at the same core clock as ``unit-host``, and fails unless
every fault makes its scenario fail. It first runs each of those scenarios
without a fault and stops if one fails, since such a scenario would count every
fault as caught. A bench edited so that its ``irq`` scenario fails on its own
must be reported there.

On 7cd711d ``make unit-host`` passes 832,741 checks at 80 MHz and 831,889 at
90 MHz (``make unit-host CORE_CLK_KHZ=90000``). ``make unit-host-planted``
catches all 41 faults at both clocks, each by a scenario that passes without
it.

``make unit-qspi-inputs`` synthesizes ``qspi_slave`` alone and fails unless
every ``io_in`` bit reaches only flip-flop data pins, directly or through one
LUT. ``make formal-qspi-equiv`` checks ``qspi_slave`` for equality at its
ports, clock by clock, with its RTL of 5ef8e0e, before the input paths were
shortened. The proof takes both SCK edges and the asynchronous resets as they
are (``clk2fflogic``), starts both copies with every flip-flop at zero, leaves
every input free at every step and runs ``abc pdr`` through SymbiYosys. It also
runs on a copy in which a held clear loses its address to the pins, and fails
unless that copy is rejected. It reads the reference from the repository
history, so it is not part of ``make test``. The reference has neither the
``request_tag`` output nor a handshake kept through the power-on reset, so the
miter of the present slave against it cannot be built, and the target fails on
this tree.

MDIO master
-----------

``mdio_master`` runs on core_clk and sends clause 22 management frames of IEEE
802.3 to the PHYs on the shared ``phy_mdc`` and ``phy_mdio`` pins. MDC is a
flop output that is high for half of every ``MDC_DIVIDER`` core cycles while a
transaction runs and low otherwise. ``MDC_DIVIDER`` is derived from the
parameter ``CORE_CLK_KHZ`` (default 90000, set to 78125 by ``ipf_top``) as the
smallest even divider that brings MDC to 2.25 MHz or below,
``2 * ceil(CORE_CLK_KHZ / 4500)``. It is 40 at 90 MHz, 38 at the 81.25 MHz of
release 1.0 (MDC at 2.138 MHz) and ``2 * ceil(78125 / 4500) = 36`` at the
78.125 MHz of release 2.0 (MDC at 2.170 MHz). The tenth below the 2.5 MHz limit
keeps the limit when core_clk runs up to a ninth faster than ``CORE_CLK_KHZ``
states.

Transactions
~~~~~~~~~~~~

A ``start`` while ``busy`` is low is taken at the next edge, and ``busy`` is
then high for 65 MDC periods (2,340 cycles at 78.125 MHz), or 98 for the first
transaction after a core reset. A ``start`` while ``busy`` is high has no
effect. Each MDC period begins with MDC low. The master changes MDIO one core
cycle after MDC falls and samples it one core cycle before MDC rises.

===========  ============================  ===========================================
MDC periods  MDIO                          Content
===========  ============================  ===========================================
1            released, MDC held low        quiet, first transaction after a reset only
32           released                      flush, first transaction after a reset only
32           1                             preamble
2            01                            start
2            10 read, 01 write             opcode
5            PHY address                   most significant bit first
5            register address              most significant bit first
2            10 write, released read       turnaround
16           write data, or PHY data       most significant bit first
1            released, MDC held low        idle
===========  ============================  ===========================================

``read_data`` takes the 16 data bits when ``busy`` falls at the end of a read,
and keeps them through writes. A PHY that does not answer leaves the line to
the pull-up, so a read of an absent address returns 0xFFFF. The line is
sampled through two flops, because the pull-up edge after the turnaround of
such a read is slow and can meet the sampling edge. The PHY must release the
line within 300 ns of the last rising edge (a), and the master drives it again
no earlier than 1.5 MDC periods after that edge.

Timing
~~~~~~

The pins are not timed by nextpnr. The budget uses these assumed figures: a
fabric flop reaches the MDC or MDIO pad in 2.0 to 8.0 ns (a), the MDIO pad
reaches the first sampling flop in 0.6 to 5.0 ns (a), the board adds up to
1.0 ns each way (a), and the flops need 0.5 ns of setup and hold (a). The PHY
needs 10 ns of setup and hold around the rising edge of MDC and drives read
data 0 to 300 ns after it. The skew between the MDC and MDIO outputs is then at
most 7.0 ns at the PHY.

==============================================  ========  =========  ==========
Term                                            90 MHz    81.25 MHz  78.125 MHz
==============================================  ========  =========  ==========
``MDC_DIVIDER``                                 40        38         36
MDC period                                      444.4 ns  467.7 ns   460.8 ns
MDC high and low time                           222.2 ns  233.8 ns   230.4 ns
Output setup, ``MDC_DIVIDER / 2 - 1`` cycles    211.1 ns  221.5 ns   217.6 ns
Output setup margin, less 7.0 ns and 10 ns      194.1 ns  204.5 ns   200.6 ns
Output hold, ``MDC_DIVIDER / 2 + 1`` cycles     233.3 ns  246.2 ns   243.2 ns
Output hold margin, less 7.0 ns and 10 ns       216.3 ns  229.2 ns   226.2 ns
Sampling point after the last MDC launch edge   433.3 ns  455.4 ns   448.0 ns
Read data valid, ``8 + 1 + 300 + 1 + 5 + 0.5``  315.5 ns  315.5 ns   315.5 ns
Read setup margin                               117.8 ns  139.9 ns   132.5 ns
Read hold margin, ``T + 2.0 + 0.6 - 0.5``       13.2 ns   14.4 ns    14.9 ns
==============================================  ========  =========  ==========

``T`` is the core clock period. The read hold margin rests on the sampling edge
coming one core cycle before the edge that raises MDC, so the PHY cannot change
the line before it is taken.

Core reset
~~~~~~~~~~

A core reset ends a transaction at once. MDC goes low, MDIO is released,
``busy`` falls and ``read_data`` is cleared. A ``start`` is not taken while the
reset is asserted, and one in the first cycle after the reset ends is served.
The MDC pulse that the reset cuts can be shorter than the 160 ns minimum high
time, which is harmless because the PHY has already taken the bit at its
rising edge.

The PHY does not see the reset, so a frame cut after its start bits is
finished by the PHY with the next bits it clocks in. The first transaction
after a reset therefore begins with one MDC period low and 32 clocks with MDIO
released. The quiet period keeps every MDC period across the reset at least
one period long, and the PHY needs at most 31 more bits, so it finishes the cut
frame inside the flush and then sees a full preamble. A cut read is finished
by the PHY without contention. A cut write is finished with ones, and the PHY
writes them: the data bits not yet sent become ones, and so do the address bits
if the cut came before the register address was complete. A write cut after
its first opcode bit, for example, writes 0xFFFF into register 31 of PHY 31.
No later clocking can avoid this, so after a core reset that may have cut a
write the host must restore the PHY registers it relies on.

Verification
~~~~~~~~~~~~

``make unit-mdio`` builds ``mdio_master`` under Verilator with
``CORE_CLK_KHZ`` at the core clock of the image (78125) and runs a C++
testbench at that clock against a bus model of 32 PHY addresses, of which 0, 3, 4,
7, 16, 21, 30 and 31 answer, each with 32 registers. The model decodes each frame at
the rising edges of MDC and drives read data, with a wrong level before it
settles, 0 to 300 ns after the edge (0 and 300 ns included). It checks the
preamble, start, opcode and turnaround bits, that the master releases the line
from the first turnaround bit of a read, that the two sides never drive
together, the MDC period (exactly ``MDC_DIVIDER`` core cycles inside a
transaction, at least 400 ns across transactions and resets), high and low
times of at least 160 ns, and at least 10 ns of MDIO setup and hold around
every rising edge. The testbench derives ``MDC_DIVIDER``, the ``busy`` time and
each frame from this section, and compares the decoded frames, ``read_data``
and every PHY register with its own copy. The pins carry no delay in the
model, so the pad and board terms of the timing budget are not simulated.

=============  =================================================================
Scenario       Content
=============  =================================================================
write_read     writes of registers 0, 31 and others on every answering PHY,
               read back, and reads of untouched registers
absent         reads (0xFFFF) and writes of addresses that do not answer
busy           a start in the first, the last and a random cycle of ``busy``,
               and a start in the first cycle after ``busy`` falls
core_reset     a reset while idle, resets that cut reads and writes at 16 bit
               positions, with and without the flush, 40 random cuts, some of
               which also cut the next flush, a start during the reset and a
               command in the first cycle after it, with the frame that the PHYs
               finish predicted from the bits sent before the cut
random         150 reads and writes of answering and absent PHYs with random
               gaps
=============  =================================================================

``make unit-mdio-planted`` rebuilds the test at the same clock on copies of the
RTL, each with one planted fault, and fails unless every fault makes its
scenario fail. At 80 MHz the divider is 36, ``unit-mdio`` passes 301,319
checks (on 15d2dc8) and all 9 planted faults are caught (on 2b42db6).
``make ooc-mdio`` places and routes the unit alone a third above the grade's
core clock target (Floorplan chapter, Speed grade).
