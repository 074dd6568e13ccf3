Rule statistics
===============

``rule_stats`` runs on core_clk and keeps a packet count and a byte count for
each of the 2,048 rules. Both counts of rule ``r`` sit in word ``r`` of one RAM
of 2,048 words of 72 bits, packets in ``[31:0]`` and bytes in ``[63:32]``. Bits
71 to 64 are written as zero. The RAM is eight DP16KD of 2,048 x 9, one per
byte of the word, and ``make stats-ram`` checks that synthesis builds exactly
these and no LUT RAM. Counts are 32 bits and wrap at ``2^32``, in both
directions.

Every change and every host read goes through one read-modify-write pipeline,
one request per cycle. A lane update adds 1 to the packets and ``L`` to the
bytes of its rule. A subtraction subtracts ``subtract_amount`` from the word
that ``subtract_word`` names, unless its ``subtract_tag`` marks it as a clear
already applied (Reset behaviour). A read returns the word that ``read_word``
names. The ports are given in the Microarchitecture chapter (Rule statistics),
with ``clk`` and ``reset`` added, and ``reset`` is the core reset taken on
clock edges.

Request order
-------------

All requests presented in one cycle are taken together as one bundle, and
bundles are served in the order taken. Inside a bundle the order is
subtraction, lane 0, lane 1, read. A read therefore returns the count that
includes every lane update and every subtraction presented in the same cycle
as the read request or earlier, and none presented later.

The subtraction goes ahead of the lane updates of its cycle because of the
way ``host_core`` presents a rule clear. It drives the read of the request in
cycle ``x`` and the subtraction in cycle ``x + 1``, and it answers the request
at the edge that ends the cycle in which ``read_valid`` is high. The
subtraction issues in the cycle after that read issues, whatever lane updates
come with either, so it is written back at that same edge. A core reset
asserted after the edge finds both done. One asserted before it stops the
answer, and what becomes of the subtraction is given in Reset behaviour.

Pipeline
--------

A bundle taken at the edge that ends cycle ``t`` can issue its first request in
cycle ``t + 1``. The head bundle issues one request per cycle, and a bundle
with ``n`` requests leaves the queue in the cycle in which its last one issues.
The table gives the cycles of a request issued in cycle ``i``.

=========  ========  =============================================================
Cycle      Stage     Action
=========  ========  =============================================================
``i``      issue     rule to the RAM read address, change taken from the bundle
``i + 1``  s1        RAM output, rule compared with the two requests ahead
``i + 2``  s2        count chosen from the RAM or the bypass, change added, RAM
                     written at the edge that ends the cycle, read value
                     registered
``i + 3``  s3        ``read_valid`` high for a read, the result kept for bypass
``i + 4``  s4        the result kept for bypass
=========  ========  =============================================================

With no wait in the queue a read answers 4 cycles after its request, and a
change is written back at the third edge after it is presented.

Rates and queue depth
---------------------

The classifier holds its input for ``2n + 1`` cycles for a frame with ``n``
profiles, and at least 3, so each lane gives at most one verdict in any three
consecutive cycles. ``host_core`` drives a statistics read in the execute cycle
of a host request and a subtraction in the cycle after it. It takes the next
request only once the read has answered and the acknowledge has crossed to the
SCK side and a new request has crossed back, and a read word of a burst takes
ten SCK periods, 200 ns at 50 MHz or about 16 core cycles at 78.125 MHz. The
unit is sized for at most one read and one subtraction in any eight cycles,
which leaves room for a faster host.

These rates ask for ``2/3 + 2/8 = 11/12`` of the issue slots, so the queue is
bounded. Its worst case comes from a search over every arrival pattern that the
rates allow (``sim/unit/stats/queue_bound.py``, 1,786 states).

=========================================================  ===========
Figure                                                      Worst case
=========================================================  ===========
bundles waiting after a take                                2
cycles from a read request to ``read_valid``                7
cycles from a change to the edge that writes it back        5
changes presented but not yet written back                  4
=========================================================  ===========

The queue holds two bundles, and a read answers within the 8 cycles that
``host_core`` waits. The two worst cases are a read presented with both lane
updates and a subtraction, which issues fourth, and two bundles taken in
consecutive cycles. A request beyond these rates can overwrite a waiting
bundle, so the rates are a requirement on the inputs.

Hazards and bypass
------------------

The RAM read is registered in the DP16KD and its output is registered again in
s1, so a count is read two cycles before it is written. A request in s2 may
therefore find its rule changed by either of the two requests ahead of it. The
one just ahead writes at the edge after this request's read, and the one
before it at the same edge, where the DP16KD gives no defined read data. Both
results are kept in s3 and s4, the rule is compared in s1, and s2 takes the
newest matching result, s3 before s4, ahead of the RAM output. A read passes
through s3 and s4 with its unchanged count, so it can serve as the source. No
request ever stalls.

Requests that meet on one rule
------------------------------

The outcomes below follow from the request order, and "old" is the count
before the requests named.

==============================================================  ===================================================
Case                                                            Outcome
==============================================================  ===================================================
both lanes, one cycle                                           packets ``old + 2``, bytes ``old + L0 + L1``
lane updates in consecutive or nearby cycles                    every update counted
subtraction and lane update, one cycle                          both take effect, ``old + increment - returned``
increment between the read of a read-and-clear and its          kept, the count ends at
subtraction                                                     ``old + increments - returned``
read and lane update or subtraction, one cycle                  the read includes the change
read, then a change in a later cycle                            the read does not include the change
read of a rule with changes still in the pipeline               the read includes every change presented up to
                                                                its own cycle
subtraction larger than the count                               the count wraps below zero, modulo ``2^32``
increment past ``2^32 - 1``                                     the count wraps, modulo ``2^32``
==============================================================  ===================================================

Reset behaviour
---------------

The counts are never cleared by logic. They are zero after configuration and
keep their values through every reset, the power-on reset included. So does
``written_tag``, the tag of the last subtraction written back, which is 0
after configuration.

The unit has no asynchronous reset. It takes the core reset through
``u_host_write_reset`` of ``ipf_core``, a ``reset_sync_clocked`` on core_clk,
so its reset is asserted two or three core cycles after the core reset and
released at the same edge as ``host_reset``. A cycle in which the reset is
asserted runs as usual, so the write-back and a read answer at the edge that
ends it still happen. That edge clears the queue, the valid bits of s1 to s3,
the bypass matches and ``read_valid``. Requests presented in a cycle in which
the reset is asserted are not taken, and requests in the first cycle after its
release are served normally. Changes presented while the rest of the core is
already in reset and the unit is not yet are still taken and served like any
other.

A reset loses the changes that are presented but not written back by the edge
that ends the first cycle in which it is asserted, and no other. Changes are
written back in request order, so the lost changes are always the newest ones,
at most four, and presented in the five cycles up to that edge. A change
presented in cycle ``t`` is safe once the edge that ends cycle ``t + 3`` has
passed with no wait in the queue, and that of ``t + 5`` in the worst case. A
read still in the pipeline gives no ``read_valid``. The write-back comes at the
earliest edge that the two read registers allow at this clock, so no smaller
set of changes is exposed. Every control, address and data input of the RAM
changes only at a clock edge, so a write-back is always whole and at its own
rule.

``host_core`` takes the core reset at once and the unit two or three cycles
later, so a rule clear can be written back after its request has been stopped
and answered failed. The host interface sends a clear again whenever its
request was answered failed, whether or not the subtraction was written back.
To apply each clear exactly once, every subtraction carries a 4-bit tag
(``subtract_tag``). ``qspi_slave`` increments it with every new request
that carries a rule clear and keeps it when it sends a request again, and
``host_core`` presents it with the subtraction. The queue keeps the tag with
its subtraction. A subtraction whose tag equals ``written_tag`` passes the
pipeline with no change to the count, and every other one sets
``written_tag`` to its tag at its write-back. A clear sent again therefore
takes effect only if the first one never reached the counts.

Verification
------------

``make unit-stats`` runs the queue search, the RAM check and a Verilator
testbench (``sim/unit/stats``). The testbench keeps a reference of every count
and predicts each request's issue cycle from the order and timing above. It
checks every ``read_valid`` cycle and value, the queue level against its own
prediction and the depth of 2, and after each reset the counts with exactly the
unwritten changes removed. It drives a new tag with every subtraction. It
asserts the reset in a cycle and lets that cycle run, so the write-back at the
edge that ends it still happens, as with the unit's reset on clock edges. It
replays the worst patterns of the search and requires them to reach the
searched figures. The random traffic runs both lanes and the host at up to
their full rates on four rules and on all 2,048, with read-and-clear
subtractions of returned values, core resets of 1 to 4 cycles with requests of
every kind in the first cycle after, and a sweep of every count. A subtraction
larger than the count takes two rules just below ``2^32`` before their
increments wrap them, and a run of 2,814,592 frames of 1,526 bytes on one rule
carries its byte count past ``2^32`` by increments alone.

The clear scenario builds the rule clear of ``host_core`` cycle by cycle. A
rule word is set near 100,000 and read, a read is presented in cycle ``x`` and
the subtraction of the returned value in cycle ``x + 1``. Each lane hits the
cleared rule or another one in none, one or two of the cycles ``x - 2`` to
``x + 1``, at its rate, and a core reset of 1 or 2 cycles is asserted in each
cycle from two before to three after the cycle of the read's ``read_valid``.
The word is read in the first cycle after the release. When ``read_valid`` was
high before the reset or in the cycle in which it was asserted, the word must
hold at most the case's hits on that rule, and otherwise the returned value
plus at most those hits. This check does not depend on the reference, which
still checks the hits exactly. With the subtraction issued after the lane
updates of its cycle, as in d820471, 96 of the 864 cases lose an answered
subtraction, 80 with the reset one cycle after the answer and 16 two cycles
after.

``make ooc-stats`` places and routes the unit alone a third above the grade's
core clock target (Floorplan chapter, Speed grade). The figures below were
made on the RTL of de82eca at grade 8, against 120 MHz.

=================  ==============================================================
Run                Result
=================  ==============================================================
``unit-stats``     5,151,605 cycles, 3,329,348 updates, 1,177 core resets losing
                   1,377 updates, 264,405 reads checked, 864 clear cases (432
                   answered before the reset), 0 failed
``stats-ram``      8 DP16KD, no LUT RAM, 427 LUT4, 48 CCU2C, 613 flip-flops
``ooc-stats``      168.7 MHz against 120 MHz, 537 LUTs, seed 1
=================  ==============================================================
