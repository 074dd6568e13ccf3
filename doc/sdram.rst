SDRAM and capture
=================

Capture ring
------------

A verdict whose action has ``capture`` set asks for a record of its frame in
the SDRAM ring. The record is accepted or dropped in the cycle in which the
capture writer takes the verdict, copied into the capture FIFO of its lane,
committed, and written into the ring by the sdram_clk side in the order of
acceptance. The ring is the whole SDRAM, ``2^24`` words, and its pointers are
word addresses inside the writer (``RING_WRITE`` and ``RING_READ`` show them
as byte offsets).

Acceptance
~~~~~~~~~~

The captured length is ``c = min(SNAP_LENGTH, wlen)`` with
``wlen = min(L - 4, 256)``. The record takes ``4 + ceil(c / 4)`` ring words and
``2 + ceil(c / 8)`` FIFO entries of 64 bits. A record is accepted only when all
of the following hold in the cycle of the decision, and is dropped otherwise:

* the SDRAM domain is out of reset, its ``initialized`` has reached core_clk,
  and no flush is pending (a flush stays pending until two cycles after the
  ``ring_flushed`` pulse, when the room flags have seen ``RING_READ`` cleared)
* the ring has room, ``(RING_READ / 4 - R - 1) mod 2^24`` words or more, where
  ``R`` is the core side reservation pointer, the ring position after every
  accepted record
* the lane's FIFO has room for all its entries, counting the entries reserved
  by records not yet committed
* the lane's job queue has a free entry out of 16, where a job stays queued
  from acceptance to commit

A dropped record adds one to ``CAPTURE_DROPS``, pulses ``capture_drop`` and
releases its window ring slot in the next cycle. A capture verdict is staged in
the cycle after it leaves the classifier and decided from the cycle after that,
because the room flags of a staged record are registered. The two lanes share
one decision per cycle, taken in turn, so a staged verdict waits at most one
cycle, and the classifier gives at most one verdict every three cycles per
lane. The ring flag already counts a record of the other lane accepted in the
cycle before, so decisions can follow each other. A lane decided in one cycle
is not ready in the next, so its own FIFO and job flags need no such term. A job entry freed by a commit in the cycle of
a decision is seen only from the second decision after it, and a ``RING_READ``
write or a FIFO read only from the second cycle after it.

Without the job limit, a lane whose records wait for an older record of the
other lane keeps copying and accepting, and its 17th job overwrites its oldest.
Small records make this likely, because each takes four cycles to copy and a
lane can give a verdict every three.

Record contents
~~~~~~~~~~~~~~~

The record is that of the Data formats chapter. Word 1 is ``TIME`` in the
cycle in which the verdict left the classifier. Word 3, the record sequence
number, counts the records accepted since the power-on reset or the last ring
flush, starting at 0. Records lost in a core reset are never committed and
their numbers are given again, so consecutive records of the ring always
differ by one. A drop does not use a number, and ``CAPTURE_DROPS`` counts the
drops, among them the records that a core reset cuts.

Order and commit
~~~~~~~~~~~~~~~~

Each lane copies its records in the order of acceptance, at one window beat per
cycle, from its own copy of the window RAM. A record is committed to its FIFO
only when its copy is complete and every record accepted before it, in either
lane, is committed. The head job of a lane is next when the low six bits of its
sequence number equal those of the committed sequence number, which is exact
because at most 32 records lie between acceptance and commit. The committed
write pointer then moves past the record, and
the Gray pointer that crosses to sdram_clk follows it one entry per core cycle,
so every value that crosses is one step from the last and lies inside
committed records. The ring writer takes the next record from the lane whose
head record carries the next sequence number, and publishes ``RING_WRITE``
after the last burst of a record has been taken by the controller.

The ring writer raises a write request as soon as its words are in its queue
of 32 words, a whole burst or, when no record is being read from the FIFOs, the
rest of the last record. Up to three write bursts are outstanding, one on the
bus, one in the controller's pending register and one offered, so the next
request is offered by the cycle after each burst's command. Reads for the host
read buffer take turns with writes, one read burst at a time.

Model
~~~~~

``models/capture_ring.m`` checks these rules, with the core side's decision
stage, reservation pointers and job queues cycle by cycle. Its sizes, checks,
faulty variants and state counts are in the Protocol models chapter. Four rules
of this chapter come from its counterexamples: records are committed in
acceptance order, the writer takes only the matching committed head, the read
buffer's words carry a restart epoch, and ``RING_WRITE`` moves per record.

The model also fixed three decisions.

* A job queued in a lane when the SDRAM reset arrives is marked stale and is
  dropped and counted when it reaches the copy, or by a core reset that comes
  first. A stale job ahead of a new one blocks the new one's copy, because the
  copy writes at the committed pointer.
* The flush reaches ``host_core`` only once the core domain is out of reset,
  and records are dropped until it has, because ``RING_READ`` still holds its
  old value until then.
* A ``RING_READ`` write during the hold, or up to the cycle in which the
  flush reaches ``host_core``, does not restart the buffer, because the flush
  clears ``RING_READ`` after it.

The model leaves out the window contents, the burst grouping of ring words,
the read bursts of the buffer, which it replaces by one held word, and the
SDRAM controller, whose requests it takes as served in order.

Capture FIFOs
-------------

Each lane has a capture FIFO of 512 entries of 64 bits in two EBRs, written on
core_clk and read on sdram_clk. An entry holds two ring words, the first in bits
63 to 32. Entry 0 of a record holds header words 0 and 1, entry 1 words 2 and
3, and every later entry one window beat with its bytes in ring order, the
first in bits 63 to 56. Bytes past ``c`` are written as zero, and when the
record has an odd number of words the last entry's second word is not written
to the ring.

The write side keeps the committed pointer, sequence number and ring position
under the power-on reset and the hold. Reservation pointers run ahead of them
by every accepted record, and the copy writes at a fill pointer of its own.
Both fall back to the committed values in the first cycle after a core reset
and stay at zero during the hold. A core reset therefore drops only records
that were not committed, and the write pointer falls back to the last record
end. The room figures come from the reservation pointers alone, so a commit
never changes them.

Each lane's copy takes ``3 + ceil(c / 8)`` cycles per record: one to load the
job, two header entries, and one entry per beat, the beat read two cycles
ahead. A lane holds at most 16 captured ring slots, one per queued job, so a
captured slot is released at most ``16 * 35 = 560`` cycles after its verdict,
and a dropped one in the cycle after its decision. At line rate the copy
needs at most ``1.832e6 * 35 = 64.1`` M cycles per second per lane (253-byte
frames), below core_clk.

Host read buffer
----------------

The buffer holds 16 words on sdram_clk and is filled ahead from the ring in
read bursts of eight words, from ``RING_READ`` on and never past
``RING_WRITE``. Each write of ``RING_READ`` restarts it there, also with an
unchanged value, and a ring flush restarts it at 0. Words cross to core_clk
one at a time as held data under a request toggle and come back with an
acknowledge toggle. Each word carries the restart epoch in which it was
fetched, and the core side throws away a word of an older epoch.

A read burst is requested from a registered copy of the condition "ring words
left to fetch and at most 8 words buffered" (``read_waiting``), and not in the
clock after the last word of a read or a restart (``read_settle``), when the
copy can be out of date. The testbench of ``make unit-capture`` checks the
condition itself in the clock of every read request and fails the run on a
request without it. A proof of the same rule by k-induction does not close on
the unit alone, because it reaches states in which the ring write pointer
passes the fetch pointer, which only the ring full rule of the core side and a
``RING_READ`` inside the filled part keep out.

A ``RING_READ`` write that ``host_core`` takes during the hold, or after it up
to the cycle of the ``ring_flushed`` pulse, is cleared by the flush. It does
not restart the buffer, which the flush has restarted at 0. A write in any
later cycle stands and restarts the buffer at its value, even while decisions
are still closed by the pending flush. ``ring_read_written`` reaches
``capture_core`` one cycle after the write, so the restart is suppressed up to
the cycle after the pulse, one cycle less than the flush stays pending.

``capture_path`` gives ``host_core`` the following ports on core_clk.

=======================  ===  ====  ==========================================================
Port                     Dir  Bits  Meaning
=======================  ===  ====  ==========================================================
``capture_available``    out  1     the next ring word is in the buffer's core side register
``capture_word``         out  32    that word, valid while ``capture_available`` is high
``capture_take``         in   1     one cycle, ``host_core`` has taken the word as capture data
``ring_read``            in   32    ``RING_READ``
``ring_read_written``    in   1     one cycle at each host write of ``RING_READ``, also unchanged
``snap_length``          in   9     ``SNAP_LENGTH``
``time_count``           in   32    ``TIME``
``capture_drop``         out  1     one cycle per cycle with one or more drops
``ring_flushed``         out  1     one cycle, a flush has emptied the ring
``capture_drops``        out  32    ``CAPTURE_DROPS``
``ring_write``           out  32    ``RING_WRITE``
=======================  ===  ====  ==========================================================

``capture_take`` is ignored while ``capture_available`` is low. After a take,
``capture_available`` is low for at least one cycle and rises again within
about eight core cycles while the buffer holds words. A ``capture_take`` in the
cycle of ``ring_read_written`` takes the word of the old position. After
``ring_read_written`` the words of the old position are discarded and
``capture_available`` rises with the first word from the new ``RING_READ``.

Verification
------------

``make unit-capture`` runs ``capture_path`` under Verilator with a window
ring per lane in two builds. One puts an SDRAM stand-in on the controller's
ports, which serves bursts after a random wait and withholds ``request_ready``
at random, and runs on three seeds with different waits, ready gaps and flood
lengths. The other connects ``sdram_controller``, ``sdram_io`` and the SDRAM
model as in the controller's unit test. The testbench derives every record
from its own window copy and the Data formats chapter, keeps the ring words as
the controller takes them, reads the ring through the capture interface as a
host would, and writes ``RING_READ`` after each record. A second
testbench, run by ``unit-capture-flush`` within ``unit-capture``, adds
``host_core`` to the real controller and runs the flush and write phase alone.
Both run core_clk at the core clock of the image, which make reads from the
core PLL as ``CORE_CLK_KHZ`` (78.125 MHz), and sdram_clk at 100 MHz. The host of
the first takes a record every 1,640 ns, as over QSPI, whatever the core clock.

==================  ==========================================================================
Phase               Checked
==================  ==========================================================================
before init         every capture dropped and counted
normal              records at snap lengths 0 to 256, byte for byte, sequence numbers
                    consecutive, no drop, every host word equal to the ring word at its position
flood               4,000 captures of 260 to 1,526-byte frames (64 to 1,526 on one seed) on both
                    lanes every three cycles, drops plus records equal to captures exactly, no
                    slot held past 560 cycles
small records       snap lengths 0 and 4, each lane flooded alone in turn for 240 cycles, so
                    that one lane's records wait on the other's, drops for a full job queue
                    seen, drops plus records equal to captures
sequential records  real controller only, host not reading, 15,000 sdram_clk clocks of a flood,
                    no more than 12 clocks lost per refresh and 16 at the ends, efficiency no
                    lower than 98.4% less 0.1%
record lengths      real controller only, records of 4, 5, 8, 12 and 20 words flooded on both
                    lanes with the host not reading, then 4-word records while the host reads
                    one every 164 sdram_clk clocks and writes ``RING_READ`` after each, capture
                    writes over 15,000 clocks no lower than the floor of the Bandwidth section,
                    drops plus records equal to captures
ring full           ``RING_READ`` written 1,000 words ahead of ``RING_WRITE``, which gives the
                    room of a ring wrapped to one word behind the host, then moved back. The
                    records fill 932 to 999 words, the rest are dropped, and every record is
                    read back
SDRAM reset         reset in mid-record, a capture verdict and a capture read in the first core
                    cycle after it (dropped, nothing available), one flush, records after it
                    from sequence 0
flush and write     an SDRAM reset with a ``RING_READ`` write at each core cycle from two
                    before to four after the ``ring_flushed`` pulse. Up to the pulse
                    ``RING_READ`` reads 0 and the records follow from word 0 with no drop.
                    After it the written value stands, the capture words come from it, and
                    no record is accepted past the room it leaves
core reset          reset in mid-record, ring framing and order kept, drops plus records equal
                    to the captures staged before the reset exactly
always              ``RING_WRITE`` on a record boundary with every word before it written, no
                    window read of a released slot, no release of a slot not held
==================  ==========================================================================

The record lengths runs below are those of 0f0975a, before the read request
waited a clock after each read (Bandwidth).

==========================  ===================================================================
Run (``unit-capture``)      Result
==========================  ===================================================================
real controller, seed 4     sequential records: 14,760 words in 15,000 clocks, 20 refreshes,
                            240 clocks lost, 98.40%
real controller, seed 4     record lengths: 14,760 write words in 15,000 clocks at every
                            length, 98.40%; with host reads 11,741 write words and 227 read
                            bursts, writes 78.27%, efficiency 90.38%
every run, snap length 0    464 captures, 20 drops, all 20 for a full job queue, 444 records
every run, snap length 4    417 captures, 45 drops, 40 for a full job queue
ring full                   952 words written, 14 records, the rest dropped
every run, core reset       182 to 195 captures, 3 or 4 of them in the reset and not staged,
                            drops plus records equal to the rest
flush and write, -2 to 0    ``RING_READ`` 0, 25, 50 and 75 records read, no drop
flush and write, 1 to 4     ``RING_READ`` as written, 4 capture words from it, then 95 to 155
                            records from word 0, 5 dropped for the room it leaves
==========================  ===================================================================

The table is ``make unit-capture`` with core_clk at 80 MHz on 15d2dc8, where
every run passes.

Zero padding was checked against a planted fault (the last beat's byte mask
moved by one), which the testbench rejects. With the job queue check removed,
the small-record phases lose records (104 of 444 found at snap length 0) and the
ring stalls, so the testbench fails.

Timing structure
----------------

Both sides are built so that no decision waits on a wide compare. On the core
side the room figures come from reservation pointers that a commit does not
touch, the commit compares six bits of the sequence number, and the room flags
of a staged record are registered, so a decision only selects a flag. On the
sdram_clk side the choice between a read and a write looks at a registered
copy of the read buffer's fill compare, and a read burst is requested from
the registered ``read_waiting``. A word's record end flag is a 33rd bit of the
word queue's LUT RAM, read with the word, and a beat's enable is bit 0 of a
copy of the burst's lane mask that shifts at each beat and is loaded from the
next burst's mask at the eighth.

The write request's lane mask is the run of unclaimed words shifted up to the
ring position, and ``write_full`` is its lane 7. The ring position and the
unclaimed count after a burst are each a choice between the next row of eight
and the end of the unclaimed words, so no sum of the burst length is left on
the request path. The read length and ``read_waiting`` compare ``RING_WRITE``
with the fetch pointer directly in place of their 24-bit difference. A record
start sees ``words_left`` of two or less (``last_pair``) and each lane's
unread entries (``readable``) as flip-flops loaded from their next values, and
the range test of a head read uses the bits of the distance instead of a
second carry chain.

Out of context at grade 7 ``capture_sdram`` reaches 147.8 MHz against 134 MHz
and ``capture_core`` 111.5 MHz against 106.7 MHz (``make ooc-capture`` on
8b4908f, default seed). The runs that led to this structure are in the
Capture path timing and throughput record.

Resets
------

=====================  ===================================================================
Reset                  Capture path
=====================  ===================================================================
Power-on               everything, ``CAPTURE_DROPS`` to 0
core_clk alone         staged capture verdicts and lane jobs not yet committed, stale
                       or not, are lost and counted in ``CAPTURE_DROPS``, and their ring
                       slots are freed by the lane reset. Committed records, the ring
                       pointers, ``RING_WRITE``, the buffer and the count are kept.
sdram_clk alone        the hold, ``reset_sync`` of the SDRAM reset into core_clk, clears
                       every FIFO pointer, ``R``, the sequence number, ``RING_WRITE`` and the
                       buffer on both sides. Queued jobs are dropped and counted, records are
                       dropped while the hold lasts, and ``ring_flushed`` pulses once the
                       core is out of reset, which clears ``RING_READ`` in ``host_core``.
=====================  ===================================================================

Every capture verdict that reaches the writer therefore ends as a record in
the ring or as one count of ``CAPTURE_DROPS``, unless an SDRAM reset flushes
the ring after its commit. The core reset clears the stages and the job queues
without a clock, so the number of staged verdicts and queued jobs after each
edge is also kept in the power-on domain. The reset reaches that count only
through ``u_restore``, a two-flop copy of the core reset's ``restore`` flag,
and the count is carried two edges further to meet it. The third core_clk edge
in the reset, or the fourth when the reset asserts close to an edge, pulses
``capture_drop`` with the number kept at the last edge before the reset, and
``CAPTURE_DROPS`` counts it one cycle later. A verdict that arrives while the
core is in reset is not staged.

The hold also clears its flops without a clock and drives reset inputs only.
The copy engines, the commit, the stale marks and the flush detector read
``hold_level``, a two-flop copy from ``u_hold_level``, which rises two or three
core cycles after the hold and falls two cycles after it. A copy in progress
runs on into the held FIFO until then, and a record that commits in that time
is removed by the flush like one committed before the reset. ``ring_flushed``
pulses at the fourth core_clk edge after the hold ends, or once the core is
out of reset if that is later.

A capture verdict in the first cycle after the hold ends is dropped, because
the flush has not reached ``host_core`` yet and the SDRAM is not initialized.
A capture read in the first cycle after an SDRAM reset ends finds no word,
because the buffer is empty until the SDRAM is initialized and the ring holds
a record.

Controller
----------

``sdram_controller`` runs on sdram_clk at 100 MHz and serves one request of a
burst of eight words at a time, in the order of the requests. It keeps the row
of each bank open after an access and closes it only for a request to another
row of the same bank or for a refresh. Consecutive rows of the address space
lie in consecutive banks, so a sequential run opens the next row while the
burst before it is still on the bus.

=====================  ===============================================
Request address bits   SDRAM address
=====================  ===============================================
``[8:0]``              column
``[10:9]``             bank
``[23:11]``            row
=====================  ===============================================

The 24-bit request address reaches every word of the device, 4 banks of 8,192
rows of 512 columns, and the ring of the Data formats chapter is the whole
``2^24`` words.

Device figures
~~~~~~~~~~~~~~

The controller counts every figure in whole clocks of 10 ns. Figures marked
(a) are assumed from SDR SDRAM data.

==================================  =====================  ======
Figure                              Value                  Clocks
==================================  =====================  ======
tRCD (a)                            18 ns                  2
tRP (a)                             18 ns                  2
tRAS (a)                            42 ns min, 100 us max  5
tRC (a)                             60 ns                  6
tRFC (a)                            66 ns                  7
tRRD (a)                            12 ns                  2
tWR (a)                             12 ns                  2
tMRD (a)                            2 clocks               2
Refresh (a)                         8,192 rows in 64 ms    781
Power-up wait (a)                   100 us                 10,000
CAS latency (a)                     3 clocks at 100 MHz    3
==================================  =====================  ======

Command schedule
~~~~~~~~~~~~~~~~

A request is held in a single pending register. Its row is compared with the
open row of its bank in the cycle after it is taken, and the controller then
issues at most one command every second clock, in this order of choice:

1. when a refresh is due, PRECHARGE ALL once every open bank allows it, then
   AUTO REFRESH once tRP has passed, and nothing for requests meanwhile
2. READ or WRITE when the row is open, tRCD has passed and the bus is free
3. PRECHARGE of the bank when another row is open there
4. ACTIVE when the bank is closed, after tRP, tRC and tRRD

The bus is free for a WRITE 8 clocks after the last WRITE and 12 clocks after
the last READ (CAS latency, eight words and one clock of turnaround), and for a
READ 8 clocks after either. A PRECHARGE waits for tRAS, for 8 clocks after a
READ and for 9 clocks after a WRITE (seven more words and tWR). The pending
register is free again in the cycle after the READ or WRITE, so the next
request can open its row while the burst is on the bus.

Command choice
~~~~~~~~~~~~~~

The choice reads no counter directly. Every wait it needs (tRCD, tRAS and the
burst waits before a PRECHARGE, tRP and tRC, tRRD, the bus waits, and the
"every open bank allows a PRECHARGE" and "every bank idle" terms) is a flag
registered from the counters, together with the open flag and the row compare
of the pending request's bank. A flag holds "at most 1 a clock ago", which is
"zero now" whenever no command was chosen in the clock before, since a counter
is only loaded by a command. In the clock after any command the choice is NOP
(``after_command``), so a flag is never read while it is out of date, and the
choice takes a few LUTs of registered flags. The schedule above keeps its
commands at least two clocks apart, except a PRECHARGE ALL for a refresh right
after the single PRECHARGE of a row miss, which waits one clock more, so the
Bandwidth figures hold. Because the cycle after a command is free, a tRCD of
one clock cannot be seen by the bench (Model and unit test).

``make formal-sdram`` proves by k-induction, at the controller's default
parameters and for every input sequence after a reset, that each flag equals
the zero test of its counter in every clock outside reset with
``after_command`` low, and that the flags of the pending request's bank and
the row compare do so whenever ``pending_valid`` and ``pending_settled`` are
also set. It also proves that the choice and ``io_command`` are NOP in the
clock after any other command. A cover run with a 4-clock power-up wait then
reaches a READ, a WRITE and a row miss PRECHARGE chosen on settled flags. The
proof and the cover take about 15 s together.

Commands leave a register of the controller, pass ``io_command`` one cycle
later and the pin stage's register one cycle after that. The eight words of a
WRITE are taken in eight consecutive cycles with ``write_next``, the first no
earlier than the third cycle after the cycle in which the request was taken,
and are registered with ``io_command`` showing the WRITE. ``write_data`` and
``write_mask`` are sampled only in those cycles. ``read_valid`` is high for
eight consecutive cycles, ``READ_LATENCY`` cycles after ``io_command`` shows
the READ.

Power-up and refresh
~~~~~~~~~~~~~~~~~~~~

The reset holds CKE low and the command at INHIBIT. After the reset the
controller raises CKE, sends NOP for ``POWER_UP_CYCLES`` clocks (10,000, or
100 us), then PRECHARGE ALL, two AUTO REFRESH and LOAD MODE REGISTER with
``0x033`` (burst of eight, sequential, CAS latency 3). ``initialized`` rises
in the cycle after the mode command, from the controller's state alone, and
``request_ready`` is low until then. A reset of
sdram_clk alone restarts the whole sequence, and the SDRAM contents are taken
as lost.

A free-running timer makes a refresh due every ``REFRESH_INTERVAL`` clocks
(750, or 7.5 us). The longest wait from due to AUTO REFRESH is 10 clocks, for a
WRITE chosen in the clock before the refresh became due (PRECHARGE ALL 9 clocks
after it and AUTO REFRESH 2 clocks later). Two AUTO REFRESH commands are
therefore never more than 760 clocks (7.60 us) apart whatever the request load,
and the first comes at most 768 clocks after the last one of the power-up,
inside the 7.8125 us that 8,192 rows in 64 ms allow. Every refresh closes all
rows, so no row stays open longer than tRAS max.

Parameters and pin stage side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================  =======  ======================================================
Parameter                 Default  Meaning
========================  =======  ======================================================
``POWER_UP_CYCLES``       10,000   NOP clocks with CKE high before PRECHARGE ALL
``REFRESH_INTERVAL``      750      clocks between refreshes due
``READ_LATENCY``          6        clocks from READ on ``io_command`` to the first word
                                   on ``io_read_data``
``CAS_LATENCY``           3        as programmed in the mode register
``T_RCD`` to ``T_MRD``    2 to 7   device figures in clocks, as in the table above
========================  =======  ======================================================

``READ_LATENCY`` is one clock in the pin stage's output register, the CAS
latency of three and two clocks in the read capture chain of the pin stage.
The ports below connect the controller to ``sdram_io``, and they are named
alike on both.

==================  ===  ====  ======================================================
Signal              Dir  Bits  Meaning
==================  ===  ====  ======================================================
``io_cke``          out  1     CKE
``io_command``      out  4     ``{cs_n, ras_n, cas_n, we_n}``
``io_bank``         out  2
``io_address``      out  13
``io_mask``         out  4     DQM, zero outside write data
``io_write_data``   out  32
``io_drive``        out  1     drive DQ with ``io_write_data``
``io_read_data``    in   32    read word in sdram_clk, also ``read_data``
==================  ===  ====  ======================================================

Model and unit test
~~~~~~~~~~~~~~~~~~~

``sim/sdram/sdram_model.v`` is a behavioural SDRAM of four banks of 8,192 rows
of 512 columns of 32 bits, with the pins of the device. It stores the words it
has been given in an associative array, honours DQM on writes, and drives a
read word from tAC (5.4 ns) after edge ``n + 2`` of a READ at edge ``n`` until
tOH (2.7 ns) after edge ``n + 3``. Between tOH and tAC after an edge it drives
the inverted word, so a capture outside the window reads wrong data. It counts
every violation in ``error_count`` and reports it with ``$error``, which stops a
Verilator run. It checks the following.

* From the first edge with CKE high, only NOP or INHIBIT until PRECHARGE ALL,
  which must come ``POWER_UP_PS`` (100 us) or later, then two AUTO REFRESH
  and then LOAD MODE REGISTER with ``0x033`` on bank 0, before any ACTIVE.
* CKE low after it was high starts a new power-up and loses the contents. A
  command with CKE low or in the edge at which it rises is a violation.
* tRCD, tRP, tRAS min and max, tRC, tRFC, tRRD and tWR in ps, and tMRD in
  clocks, with AUTO REFRESH and LOAD MODE REGISTER only when every bank is
  idle.
* Once the mode is loaded, no two AUTO REFRESH commands more than tREFI
  (7.8125 us) apart. This is stricter than a refresh of every row within
  64 ms.
* No READ or WRITE to a bank without an open row, no ACTIVE to a bank with a
  row open, no command that cuts a burst, no write data on the bus before the
  last read word has passed, and neither auto precharge nor BURST TERMINATE.

``sim/unit/sdram/sdram_tb.v`` runs the controller, the pin stage and the model
with the models of ``sim/prims``, sdram_clk at 100 MHz and the capture clock
9.0 ns (324 degrees) behind it. The forwarded clock reaches the model 3.5 ns
after the falling edge of sdram_clk, for clock-to-pad and flight time. The bench
sets ``POWER_UP_CYCLES`` to 300 and tells the model 3 us. It keeps its own
copy of every byte written and compares every read word against it, and it
fails on any mismatch, on a request taken before ``initialized``, and on any
model violation.

======================================  ==========================================================
Scenario                                Checks
======================================  ==========================================================
Power-up                                a write offered in the first cycle after the reset ends
                                        is taken only after ``initialized``, 300 clocks or more
                                        later, and reads back
Random bursts                           600 writes with random byte masks and reads over rows 0, 1,
                                        4,096 and 4,097 of every bank and random rows, then a read
                                        of every write
Sequential writes                       4,000 bursts at full request rate over 44 refreshes in the
                                        top rows, efficiency and lost clocks against Bandwidth
Writes with host reads                  4,000 write bursts across the end of the address space into
                                        row 0, with a read burst every 128 clocks from the region
                                        written before
Reset in traffic                        six resets asserted at a random point of random traffic
                                        and held 1 to 30 clocks, then power-up and random traffic
======================================  ==========================================================

``make unit-sdram`` runs it, ``make unit-sdram-power-up`` runs it with the full
10,000-clock wait, and ``make unit-sdram-planted`` builds the controller with
``T_RFC`` at 2 clocks instead of 7 and passes only if the model stops the run
with its tRFC error. A ``T_RCD`` one clock short is not a fault that the bench
can see, because the controller leaves a clock free after every command
(Command choice), so it is not planted.

Pin stage
---------

``sdram_io`` holds the registers next to the SDRAM pads. sdram_clk leaves
through an ODDRX1F with ``D0`` at 0 and ``D1`` at 1, so the SDRAM clock rises
at the falling edge of sdram_clk, half a period after command, address, DQM
and write data change.

CKE, the command, the bank, the address and DQM leave from flip-flops marked
``syn_useioff``, which nextpnr places in the I/O logic of their pins or
refuses to pack. The I/O logic of a pin has a single clock, and the DQ pins
use theirs for the read capture on the capture clock. Write data and the
output enables therefore leave from fabric flip-flops on sdram_clk that drive
the ``BB`` cells directly, with one enable flip-flop per pin, kept apart. The
route from those flip-flops to their pads adds to the clock-to-pad figure of
the Specification chapter's SDRAM budget, and it must stay below the 3.1 ns
setup margin there. The floorplan holds those 64 flip-flops within 18
columns of the DQ pads, and ``scripts/check_sdram_io_routes.py`` checks each
routed data and enable net of a full route against the margin, from the delays
that ``flow/sdram_io_delays.py`` writes after routing. ``make sdram-io-probe``
routes the pin stage alone with the pin plan and the floorplan, and shows the
check rejecting a delay file with a long route, a missing enable and a gate in
place of a flip-flop. The reset clears CKE, sets the command to INHIBIT and
releases DQ without a clock edge.

Read data is captured in the I/O logic on the capture clock, taken into
sdram_clk on its next falling edge, 6.0 ns later at 324 degrees, and into a
rising-edge register from which ``io_read_data`` is read.

The table counts sdram_clk periods from the edge at which the pin stage takes
a READ, before pad and board delays. ``io_command`` shows the READ in the
cycle before period 0, and ``io_read_data`` holds word 0 in the sixth cycle
after that one, so ``READ_LATENCY`` is 6.

======  =========================================================
Period  Read word 0
======  =========================================================
0       the pin stage's register takes the READ from ``io_command``
0.5     the SDRAM takes the READ
3.5     the word is valid at the SDRAM, CAS latency 3
3.9     capture register, 324 degrees
4.5     transfer register, falling edge
5       ``io_read_data``, with ``read_valid`` high
======  =========================================================

In the unit test a capture clock 4.0 ns after sdram_clk, outside the window,
fails the read comparison.

``make pins-sdram`` places and routes the controller and the pin stage alone on
the pins of the pin plan and checks the routed netlist. Every output register
of CKE, command, bank, address and DQM and every DQ capture
register must sit in the I/O logic of its pin, the two groups on one clock
each, sdram_clk must leave an ODDRX1F, and each DQ pad must take its data and
its enable straight from a flip-flop of its own.

Bandwidth
---------

The SDRAM peak is 32 bits at 100 MHz, 3.2 Gb/s. Efficiency below is the share
of clocks with a data word on the bus, read or written, derived from the
command schedule above.

Sequential writes
~~~~~~~~~~~~~~~~~

WRITE commands follow each other every 8 clocks with no gap. A row change is a
change of bank, and the next request is taken in the cycle after the WRITE,
compared one cycle later, and gets PRECHARGE 3 clocks and ACTIVE 5 clocks after
the WRITE, so its own WRITE could go after 7 clocks and waits for the bus. The
only loss is refresh. From the last WRITE, PRECHARGE ALL comes after 9 clocks,
AUTO REFRESH after 2 more, ACTIVE after tRFC (7) and the next WRITE after tRCD
(2), 20 clocks in place of 8.

``(750 - 12) / 750 = 98.4%``, or 3.15 Gb/s.

Writes with host reads
~~~~~~~~~~~~~~~~~~~~~~

The host reads at most 25 MB/s (QSPI at 50 MHz, 4 bits per SCK), one burst of
32 bytes every 1.28 us, or every 128 clocks. A read burst costs the following
clocks beyond its eight words.

======================================================  =====  =====================================
Read burst                                              Lost   Schedule
======================================================  =====  =====================================
Row open, or another bank                               4      READ 8 clocks after the last WRITE,
                                                               next WRITE 12 after the READ
Another row of the bank being written                   9      PRECHARGE 9 after the WRITE, ACTIVE,
                                                               READ 13 after it, PRECHARGE 8 after
                                                               the READ, ACTIVE, WRITE 12 after it
======================================================  =====  =====================================

In the worst case every read burst meets the bank being written, and in
750 clocks ``12 + (750 / 128) * 9 = 64.7`` clocks are lost, so the efficiency
is at least 91.4%, 2.93 Gb/s, of which 0.2 Gb/s are host reads and 2.73 Gb/s
capture writes. With read addresses spread evenly over the four banks the
loss per read burst is 5.25 clocks on average and the efficiency 94.3%. Both
are above the 70% (2.24 Gb/s) that the Specification chapter assumes for
capture writes and host reads together. The figures hold while the capture
writer offers its next request by the cycle after each burst's command, which
the ring writer does (98.40% for sequential records in ``make unit-capture``).

These figures hold for records of every length. The ring writer keeps a copy
of the next record head of each lane, its sequence number and captured length,
read from the record's entry 1 while the writer streams another record, and
starts the lane whose copy carries the next sequence number. A lane that starts
gives its first cycle to the read of its own next head. So no record waits for
a failed check of the wrong lane, and the writer offers more words than the bus
takes. The table gives the share of clocks with a capture write word on the
bus, measured by ``make unit-capture`` with the real controller (seed 4,
15,000 clocks), both lanes flooded by records of one length and the host not
reading.

==================  ===============  ======
Record words        ``SNAP_LENGTH``  Writes
==================  ===============  ======
4                   0                98.40%
5                   4                98.40%
8                   16               98.40%
12                  32               98.40%
20                  64               98.40%
==================  ===============  ======

The writer therefore writes as many words as for sequential records (0f0975a,
DR-34). With the host reading one 4-word record every 164 clocks and writing
``RING_READ`` after each, as over QSPI, the buffer's restarts add a read burst
every 66 clocks (DR-27). A read request waits one clock after the last word of
a read, and with core_clk at 80 MHz the run gives 11,741 write words and 227
read bursts in 15,000 clocks, capture writes on 78.27% of the clocks (2.50
Gb/s) and an efficiency of 90.38% (``make unit-capture`` on 15d2dc8). Both
figures are above the 70% (2.24 Gb/s) that the Specification chapter assumes
for capture writes and host reads together.

``unit-capture`` fails when the capture writes of any of these runs fall below
the sequential figure less 17 clocks (eight words and 9 lost) per read burst
and a further 0.1%. This floor is 98.30% without host reads and 72.57% in the
run with them.

A flood on one lane alone is limited by the writer. The copy of that lane's
next head can be read only once the record before it has started, so a 4-word
record takes five clocks. Run by hand with the same bench and lane 1 idle,
4-word records got 80.00% of the clocks, 5-word records 89.97% and longer ones
98.40% (0f0975a).

A head copy is read only from published entries, which hold committed records
and are not written again until the writer's read pointer passes them. The
capture ring model lets its writer start the committed head of either lane
whenever that head is next, so it covers every lane order, but it does not hold
the head copies, which only ``unit-capture`` checks.

Measured
~~~~~~~~

The unit test checks that the clocks lost in each run are no more than 12 per
refresh and 9 per host read, and that the efficiency is no lower than the
worst-case figure above less 0.1%.

==========================  ======  ========  =========  ==========  ==========  ==========
Run (``make unit-sdram``)   Words   Clocks    Refreshes  Host reads  Efficiency  Derived
==========================  ======  ========  =========  ==========  ==========  ==========
Sequential writes           32,000  32,528    44         0           98.38%      98.4%
Writes with host reads      34,264  36,301    48         283         94.39%      91.4% min
==========================  ======  ========  =========  ==========  ==========  ==========

The sequential run loses exactly 12 clocks per refresh. The mixed run loses
5.16 clocks per host read beyond refresh.
