Protocol models
===============

Four protocols carry ordering and replay rules that the rest of the design
depends on: the bank swap and the host handshake, the capture ring under resets
of either domain, and the early window gather with its cancel paths. Each has a
small Murphi model that is checked with Rumur before its RTL is trusted.
``make model`` builds and runs them, compiled with ``-O2 -mcx16``, and then
builds twenty-one faulty variants (``scripts/model_variants.py``) and fails
unless the checker rejects every variant. It stops at once when ``rumur`` (the
Debian package of that name) is missing, and it prints the models it will
check and the number of variants. The models are not run in CI. ``make
release`` runs ``make model`` as one of its steps, and its bar misses when
the checker is missing, when a listed model has no result because it stopped,
ran past its limit or found an error, or when a variant is accepted. The early
gather model is described in the Window gather protocol section of the
Specification chapter, and its correct form is checked in three parts (see
Early gather below).

===========================  ======  ======  ========================================
Model                        States  Rules   What it checks
===========================  ======  ======  ========================================
``models/bank_swap.m``       813     78,048  no host write reaches a bank that a
                                             frame still reads, and no frame of the
                                             shadow bank outside a swap
``models/host_handshake.m``  1,008   2,334   no request runs twice, a request
                                             reported complete ran exactly once, a
                                             request that never ran is reported, and
                                             no deadlock
``models/capture_ring.m``    3.44 M  16.0 M  no reservation beyond the room seen,
                                             no job into a full queue, no entry or
                                             word overwritten unread, records land
                                             once, whole and in acceptance order,
                                             every record written or counted, no
                                             deadlock
``models/early_gather.m``    15.2 M  86.5 M  per-port verdict order, no verdict on
                                             the wrong frame, no cancelled frame sent,
                                             every slot and entry released, no
                                             deadlock
===========================  ======  ======  ========================================

The counts are those of ``make model`` on 432dfa3, and the early gather
counts are the sums over its three parts. The runs are listed in the Protocol
model runs record.

Bank swap
---------

The model runs one rule per core cycle, with every input chosen freely in each
cycle: a gather start, a commit, a host table write, and the hand-over of any
parser slot, the extractor and the classifier. It holds the registered gather
token, two parser slots, the extractor and the classifier, each with its bank
bit, and the loader with its registered view of ``bank_busy``. Two parser slots
are the smallest number at which frames of both banks can sit in the parser
at once, and ``BUSY_LAG`` is the number of register stages between the units
and the loader.

Two rules follow from its counterexamples, and both are part of the
specification.

* The gatherer's token counts in ``bank_busy`` from gather start until the
  parser takes it. Without it a frame gathered in the commit cycle is in no
  unit for one cycle, the loader closes the swap, and the next table write
  lands in the bank that frame reads.
* After a commit the loader keeps ``swap_busy`` for at least ``BUSY_LAG + 1``
  cycles before it trusts ``bank_busy``. Otherwise the loader closes the swap
  on a view of the pipeline taken before the commit.

The model leaves out the window contents, the verdict queue and the
forwarder, which never read the tables, and the classifier's four lookups,
which read the bank of the token like the parser does. It does not check
that a swap finishes, because the hand-over inputs may stay low for ever.

Host handshake
--------------

The model holds the ``qspi_sck`` side (request toggle, held request, the
synchronized acknowledge, and a flag set asynchronously by the core reset)
and the core side (synchronized request, last-seen flag, acknowledge, and a
last-seen copy that no core reset clears). Synchronizer delays are free, the
host may end a transaction before the acknowledge arrives, and up to two core
resets assert and release at any point. Three requests are the smallest number
at which a request can be outstanding across a reset with one before and one
after it.

The model fixed three choices in the specification.

* On reset release the core loads its last-seen flag and its acknowledge from
  the synchronized request, so a toggle that arrived before the reset is never
  run again.
* A request whose toggle is seen on release but differs from that
  copy was in flight and is reported through the sticky ``request_failed``
  bit, not run.
* The core reset sets a flag on the ``qspi_sck`` side asynchronously, which
  needs no SCK edge, and a transaction that saw it reports ``failed`` in its
  status byte even if the acknowledge then matches. Without the flag a read
  whose request was lost in the reset returns ``ready`` with stale data.

A request that the core did run before a reset can still be reported as
failed, because its acknowledge was lost. A host that retries a failed write
must therefore read ``STATUS`` first when the write was ``COMMIT`` or a
read-and-clear, since running either twice changes the result.

The model leaves out the data words, the address and the command decode,
which are held stable under the toggle, and the qspi_sck side reset by chip
select.

Capture ring
------------

The model follows capture records of both lanes from the verdict to the host.
Each lane has its staged verdict, a job queue and a capture FIFO. The core
side holds the committed and the reservation pointers of both FIFOs, of the
sequence number and of the ring position, the published FIFO pointers, and
the synchronized copies of the read pointers, ``initialized`` and
``RING_WRITE``. The sdram_clk side holds the ring writer, the ring and the
host read buffer, which is reduced to one held word. A reset of either domain
can assert at any step.

The decision stage of ``capture_core`` is modelled cycle by cycle. One rule is
one core cycle, in which either lane can stage a capture verdict, at most one
every three cycles per lane. The stage valid and fresh flags, the turn, the
registered ring and FIFO room, the room flags, ``open``, the restore cycle and
the flush count all take their next values from the values before the cycle,
as in the RTL. Copies, commits, synchronizers, the ring writer and the host
run as free rules between cycles, so each of them can take any number of
cycles, and a job can wait in its queue as long as a lane waits for an older
record of the other lane. The cycle rule is enabled only while the stage has
work, so that a stuck path is still reported as a deadlock. A register that no
decision can read in the next cycle is left undefined, and the checker stops
on any read of an undefined value, so every decision uses room figures that
were computed for it.

The model checks the following.

* At each acceptance the ring has the record's words free against the current
  ``RING_READ``, and the lane's FIFO has its entries free against the read
  pointer seen in core_clk. No reservation pointer is ever more than a FIFO
  ahead of the read pointer seen.
* No record enters a full job queue, and no staged verdict is overwritten.
* No FIFO entry is written before the sdram_clk side has read it, and no ring
  word before the host has moved ``RING_READ`` past it.
* Records are committed, written and read by the host in the order of
  acceptance, each once, never from their middle, and ``RING_WRITE`` lies at a
  record boundary.
* Every record ends written, dropped and counted (at the decision, as a
  stale job when it leaves the queue, or in a core reset before its commit),
  or flushed by an SDRAM reset after it. No record is counted twice or counted
  and written.
* The path does not deadlock.

==============  =====  =============================================================
Constant        Value  Reason
==============  =====  =============================================================
``RECORDS``     3      capture verdicts offered in all
``WORDS``       2      FIFO entries and ring words per record, so that a record has a
                       middle
``FIFO``        4      entries per lane, the smallest that holds two records of a lane
``RING``        5      two records and the empty word
``JOBS``        2      job queue entries per lane
``RESETS``      1      resets of each domain
==============  =====  =============================================================

At these sizes a lane cannot reserve FIFO room for a third record, so the job
limit binds only on stale jobs that an SDRAM reset left in the queue. With
``JOBS`` at 1 and ``RING`` at 7 it binds in normal operation, and a run by
hand at those sizes, and one with ``RECORDS`` at 4, find no error either.
Records cut by a core reset are marked dropped rather than lost, so states
that differ only there count once.

Each rule below has a faulty variant that the checker rejects.

==============================  ============================================================
Variant                         What goes wrong without the rule
==============================  ============================================================
``capture_unordered``           Records committed out of acceptance order. A core reset loses
                                an earlier record of one lane while a later one of the other
                                is committed, and the writer waits for the lost number for
                                ever.
``capture_unmatched``           Writer takes any committed head. The two Gray pointers reach
                                sdram_clk with different delays, and a later record is
                                written first.
``capture_stale_word``          No restart epoch on the read buffer's words. A word fetched
                                before a ``RING_READ`` write reaches core_clk after it and is
                                taken as the word at the new position.
``capture_word_published``      ``RING_WRITE`` moved per word. A reset in the middle of a
                                record leaves it inside the record.
``capture_jobs_one_more``       Job queue full at one job more than it holds. Two jobs of a
                                lane go stale in an SDRAM reset, the pointers restart at zero
                                and show room, and a third record of that lane overflows the
                                queue.
``capture_room_uncompensated``  Ring flag that ignores a record of the other lane accepted in
                                the cycle before. Lanes decided in consecutive cycles both
                                take the last free record of the ring.
``capture_unrestored``          Reservation pointers kept across a core reset. The sequence
                                numbers of the lost records are not given again, no head
                                matches the committed number, and the path deadlocks.
``capture_binary_read``         FIFO room taken from the binary read pointer sampled as it
                                changes. From 1 to 2 the core can see 3, a pointer past the
                                reservation.
==============================  ============================================================

Three further results bear on the RTL.

* A record of the other lane accepted in the cycle before must be counted in
  the ring flag, because the flag compares room registered before that
  acceptance. The FIFO flags need no such term, because a lane decided in one
  cycle is not ready in the next.
* For the same reason the job flag needs no term for a job queued in the cycle
  before, and the RTL has none. The model explores the same states with and
  without such a term (``nearly_full``).
* Stale jobs count toward the job limit until the copy reaches them, after the
  pointers and the sequence number have restarted at zero. A core reset before
  then drops and counts them, like every job that is not committed.

The model leaves out the window contents, record sizes (every record has the
same length, so the ring flag's sum of both staged records is two records),
the burst grouping of ring words, the read bursts of the buffer, and the SDRAM
controller, whose requests it takes as served in order. It carries sequence
numbers whole rather than the six bits that the commit compares, which is
exact while at most ``2 * JOBS`` records lie between acceptance and commit.
The host writes ``RING_READ`` only with positions it has read and learns of a
flush at the ``ring_flushed`` pulse, so a host write of an older position
after a flush is not explored.

Early gather
------------

Fields that no rule reads are cleared. A released ring slot that waits for
its beats in flight keeps no beat count, stale flag or owner, because the next
open sets all three, and an open window keeps no table bank unless the frame
takes its bank at the open (``BANK_AT_START`` false). States that differ only
in those fields count once, which leaves out no run.

The whole model comes close to the 300 s limit on a shared machine, so
``make model`` checks the correct model in three parts, each under its own
limit. ``scripts/model_variants.py --parts`` writes them from the model by
changing one constant each.

=======================  ======================  =============  =============  ==========
Part                     Change                  Port 0 frames  Port 1 frames  Clock loss
=======================  ======================  =============  =============  ==========
``early_gather_loss``    ``OTHER_FRAMES`` 1      3              1              yes
``early_gather_short``   ``FRAMES`` 2            2              2              yes
``early_gather_steady``  ``CLOCK_LOSS`` false    3              2              no
=======================  ======================  =============  =============  ==========

A run of the whole model is a run of one of the parts unless port 0 loses its
clock, port 0's third frame writes a word and port 1's second frame writes a
word, all in the same run. Those runs are not checked by ``make model``. In
them, port 0 shows a frame taken before the loss, the cut frame and a frame
after the rejoin, or a full verdict queue around the loss, while the frame that
follows port 1's short frame is in the lane. Every shared resource of the lane
(the two ring slots, the two parser slots, the mark register and the
extractor) holds at most two frames, and ``early_gather_short`` already fills
each of them with frames of both ports around a loss. What is missing is the
longer port 0 history in combination with port 1's second frame, and this is a
gap. The whole model, which covers it, found no error when run by hand, but
``make model`` does not repeat that run.

The nine faulty variants are written from the whole model and stop at their
first error, so the split does not weaken them. Run against each part, every
variant is also rejected by ``early_gather_short`` and by at least one other
part.

==================================  ================================================  =====================
Variant                             Check that fails                                  Parts that reject it
==================================  ================================================  =====================
``early_gather_stale_beat``         window holds a beat of another frame              all three
``early_gather_open_bank``          no frame of the shadow bank outside a swap        all three
``early_gather_lost_void``          void entry releases another frame                 loss, short
``early_gather_behind_published``   beat read before its word was written             short, steady
``early_gather_early_handoff``      extractor reads a beat not yet written            all three
``early_gather_free_before_reads``  window holds a beat of another frame              all three
``early_gather_open_meets_beat``    window holds a beat of another frame              all three
``early_gather_mark_overwrite``     deadlock                                          all three
``early_gather_open_in_drain``      window or entry of the port at the clear          loss, short
==================================  ================================================  =====================

Faulty variants
---------------

=========================  ==========================================================
Variant                    Rejected by
=========================  ==========================================================
``bank_swap_ungathered``   gather token left out of ``bank_busy``
``bank_swap_unsettled``    swap closed without the settle count
``host_replay``            last-seen flag cleared by the core reset, request runs twice
``host_unflagged``         no reset flag on the ``qspi_sck`` side, lost read looks complete
=========================  ==========================================================
