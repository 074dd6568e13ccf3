SDRAM and capture
=================

Capture ring
------------

A verdict whose action has ``capture`` set asks for a record of its frame in
the SDRAM ring. The record is accepted or dropped in the cycle in which the
capture writer takes the verdict, copied into the capture FIFO of its lane,
committed, and written into the ring by the sdram_clk side in the order of
acceptance. The ring is the whole SDRAM, ``2^23`` words, and its pointers are
word addresses inside the writer (``RING_WRITE`` and ``RING_READ`` show them
as byte offsets).

Acceptance
~~~~~~~~~~

The captured length is ``c = min(SNAP_LENGTH, wlen)`` with
``wlen = min(L - 4, 256)``. The record takes ``4 + ceil(c / 4)`` ring words and
``2 + ceil(c / 8)`` FIFO entries of 64 bits. A record is accepted only when all
of the following hold in the cycle of the decision, and is dropped otherwise:

* the SDRAM domain is out of reset, its ``initialized`` has reached core_clk,
  and no flush is waiting to reach ``host_core``
* the ring has room, ``(RING_READ - R - 1) mod 2^23`` words or more, where
  ``R`` is the core side reservation pointer, the ring position after every
  accepted record
* the lane's FIFO has room for all its entries, counting the entries reserved
  by records not yet committed

A dropped record adds one to ``CAPTURE_DROPS``, pulses ``capture_drop`` and
releases its window ring slot in the next cycle. The two lanes share one
decision per cycle, taken in turn, so a verdict waits at most one cycle
because the classifier gives at most one verdict every three cycles per lane.
No decision is taken in the cycle after an acceptance, because the room
figures are registered.

Record contents
~~~~~~~~~~~~~~~

The record is that of the Data formats chapter. Word 1 is ``TIME`` in the
cycle in which the verdict left the classifier. Word 3, the record sequence
number, counts the records accepted since the power-on reset or the last ring
flush, starting at 0. Records lost in a core reset are never committed and
their numbers are given again, so consecutive records of the ring always
differ by one. A drop does not use a number, and ``CAPTURE_DROPS`` counts the
drops.

Order and commit
~~~~~~~~~~~~~~~~

Each lane copies its records in the order of acceptance, at one window beat per
cycle, from its own copy of the window RAM. A record is committed to its FIFO
only when its copy is complete and every record accepted before it, in either
lane, is committed. The committed write pointer then moves past the record, and
the Gray pointer that crosses to sdram_clk follows it one entry per core cycle,
so every value that crosses is one step from the last and lies inside
committed records. The ring writer takes the next record from the lane whose
head record carries the next sequence number, and publishes ``RING_WRITE``
after the last burst of a record has been taken by the controller.

Model
~~~~~

``models/capture_ring.m`` checks these rules with two lanes, three capture
verdicts, records of two words, FIFOs of three entries, a ring of five words
and one reset of each domain at any step. Synchronizer delays are free. It
finds no error in 1,198,610 states, and with four records and two resets of
each domain none in 40,587,203 states (about 45 seconds). It checks that no
record is written twice or from its middle, that records land in the order of
acceptance, that ``RING_WRITE`` always lies at a record boundary, that the host
gets every word from the position it asked for and whole records in order,
that no unread word is overwritten, and that the path does not deadlock.

Four rules of this chapter come from its counterexamples, and each has a
faulty variant that the checker rejects.

==========================  ==============================================================
Variant                     What goes wrong without the rule
==========================  ==============================================================
``capture_unordered``       Records committed out of acceptance order. A core reset loses an
                            earlier record of one lane while a later one of the other is
                            committed, and the writer waits for the lost number for ever.
``capture_unmatched``       Writer takes any committed head. The two Gray pointers reach
                            sdram_clk with different delays, and a later record is written
                            first.
``capture_stale_word``      No restart epoch on the read buffer's words. A word fetched before
                            a ``RING_READ`` write reaches core_clk after it and is taken as
                            the word at the new position.
``capture_word_published``  ``RING_WRITE`` moved per word. A reset in the middle of a record
                            leaves it inside the record.
==========================  ==============================================================

The model also fixed three decisions.

* A job queued in a lane when the SDRAM reset arrives is marked stale and is
  dropped and counted when it reaches the copy. A stale job ahead of a new one
  blocks the new one's copy, because the copy writes at the committed pointer.
* The flush reaches ``host_core`` only once the core domain is out of reset,
  and records are dropped until it has, because ``RING_READ`` still holds its
  old value until then.
* A ``RING_READ`` write during the hold or while the flush is pending does not
  restart the buffer, because the flush clears ``RING_READ`` after it.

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

The write side keeps the committed pointer and the committed sequence number
and ring position under the power-on reset and the hold, and the words written
and reserved beyond them under the core reset and the hold. A core reset
therefore drops only records that were not committed, and the write pointer
falls back to the last record end.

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

Resets
------

=====================  ===================================================================
Reset                  Capture path
=====================  ===================================================================
Power-on               everything, ``CAPTURE_DROPS`` to 0
core_clk alone         lane jobs not yet committed are lost, uncounted, and their ring
                       slots are freed by the lane reset. Committed records, the ring
                       pointers, ``RING_WRITE``, the buffer and ``CAPTURE_DROPS`` are kept.
sdram_clk alone        the hold, ``reset_sync`` of the SDRAM reset into core_clk, clears
                       every FIFO pointer, ``R``, the sequence number, ``RING_WRITE`` and the
                       buffer on both sides. Queued jobs are dropped and counted, records are
                       dropped while the hold lasts, and ``ring_flushed`` pulses once the
                       core is out of reset, which clears ``RING_READ`` in ``host_core``.
=====================  ===================================================================

A capture verdict in the first cycle after the hold ends is dropped, because
the flush has not reached ``host_core`` yet and the SDRAM is not initialized.
A capture read in the first cycle after an SDRAM reset ends finds no word,
because the buffer is empty until the SDRAM is initialized and the ring holds
a record.
