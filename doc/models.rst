Protocol models
===============

Four protocols carry ordering and replay rules that the rest of the design
depends on: the bank swap and the host handshake, the capture ring under resets
of either domain, and the early window gather with its cancel paths. Each has a
small Murphi model that is checked with Rumur before its RTL is trusted.
``make model`` builds and runs them, compiled with ``-O2 -mcx16``, and then
builds seventeen faulty variants (``scripts/model_variants.py``) and fails unless
the checker rejects every variant. The models are not run in CI. The capture
ring model is described in the SDRAM and capture chapter and the early gather
model in the Window gather protocol section of the Specification chapter.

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
``models/capture_ring.m``    1.20 M  5.50 M  records land once, whole and in
                                             acceptance order, ``RING_WRITE`` only at
                                             record boundaries, host words from the
                                             right position, no deadlock
``models/early_gather.m``    80.8 M  n/a     per-port verdict order, no verdict on
                                             the wrong frame, no cancelled frame sent,
                                             every slot and entry released, no
                                             deadlock
===========================  ======  ======  ========================================

The figures of the first three models are from ``make model`` on a5bb20f. The
early gather model was extended for review findings DR-17 to DR-21 afterwards,
and ``make model`` on f1d41df explored 80.8 M states in 214 s on 15 threads,
with all seventeen variants rejected. That run did not record its rule count.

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
last-seen copy under power-on reset only). Synchronizer delays are free, the
host may end a transaction before the acknowledge arrives, and up to two core
resets assert and release at any point. Three requests are the smallest number
at which a request can be outstanding across a reset with one before and one
after it.

The model fixed three choices in the specification.

* On reset release the core loads its last-seen flag and its acknowledge from
  the synchronized request, so a toggle that arrived before the reset is never
  run again.
* A request whose toggle is seen on release but differs from the power-on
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
