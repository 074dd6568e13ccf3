Capture path timing and throughput
==================================

These runs shaped the capture writer (``capture_core``, ``capture_sdram``) and
the SDRAM controller's command choice. The SDRAM and capture chapter
describes the result. ``make ooc-capture`` and ``make ooc-sdram`` place and
route each side alone, and ``make unit-capture`` runs the unit bench with an
SDRAM stand-in or with the real controller.

First closure
-------------

The core side had reached 103.7 MHz with its path from a job queue head
through a 32-bit sequence compare into the count of written entries. Three
changes closed it: the room figures come from reservation pointers that a
commit does not touch, the commit compares six bits, and the room flags of a
staged record are registered, so a decision only selects a flag. The SDRAM
side had reached 125.2 MHz, and its last path ran from ``RING_WRITE`` through
the read buffer's fill compare into the choice between a read and a write,
which then looked at a registered copy of that compare.

==================  ==========  ==========  ==========
Side                Before      After       Target
==================  ==========  ==========  ==========
``capture_core``    103.7 MHz   125.1 MHz   120 MHz
``capture_sdram``   125.2 MHz   135.0 MHz   134 MHz
==================  ==========  ==========  ==========

Twenty-four runs of the version before the job limit, on other seeds, with
stand-in waits of 1 to 13 clocks, ready withheld up to every other clock and
floods of 64 to 1,526-byte frames, showed no wrong data in mid-record. The
only failures were drops in the normal phase when the stand-in was slower than
the controller. A job queue overflow, which the small-record phases of the
bench show, is a cause of wrong data in mid-record that an acceptance-order
queue of the same depth would share.

``capture_core`` out of context at grade 8 against 120 MHz:

==========================================  =========  =====  ==========
``capture_core``                            Fmax       LUTs   Flip-flops
==========================================  =========  =====  ==========
875ed79                                     132.4 MHz  2,600  1,323
1466219, core reset losses counted          130.0 MHz  2,687  1,342
c11cee2, ``nearly_full`` removed            129.5 MHz  2,666  1,342
==========================================  =========  =====  ==========

Record heads of both lanes (DR-34)
----------------------------------

The ``capture_sdram`` of ec923f6 read the head of one lane at a time and,
after a record, checked the lane of that record first. The records of a
two-lane flood alternate between the lanes, so every record cost one failed
check of four clocks. 0f0975a keeps a copy of each lane's next head. The
table gives the share of clocks with a capture write word on the bus, from
``make unit-capture`` with the real controller (seed 4, 15,000 clocks), both
lanes flooded by records of one length and the host not reading. The "before"
column is the bench of 0f0975a run with the ``capture_sdram`` of ec923f6.

============  ===============  ==============  ==============
Record words  ``SNAP_LENGTH``  Writes, before  Writes, after
============  ===============  ==============  ==============
4             0                40.00%          98.40%
5             4                45.47%          98.40%
8             16               66.67%          98.40%
12            32               84.53%          98.40%
20            64               94.03%          98.40%
============  ===============  ==============  ==============

With the host reading one 4-word record every 164 clocks and writing
``RING_READ`` after each, ec923f6 gave 39.99% of the clocks to capture writes
and an efficiency of 52.15%, and 0f0975a 78.32% and 90.43%. Every run of
ec923f6 falls below the floor of ``unit-capture``. A flood on one lane alone,
run by hand with lane 1 idle, gave 4-word records 66.67% and 5-word records
71.45% on ec923f6, and 80.00% and 89.97% on 0f0975a, with longer records at
98.40%.

Out of context, ``make ooc-capture`` places ``capture_sdram`` at 141.5 MHz
against 134 MHz with 1,420 LUTs and 674 flip-flops on 0f0975a, whose head
copies added 125 LUTs and 129 flip-flops to the 1,295 and 545 of ec923f6
(144.1 MHz), on nextpnr's default seed. Run by hand with the target's options
on seeds 1, 2 and 3, ``capture_sdram`` reaches 142.1, 139.6 and 143.8 MHz on
0f0975a and 135.4, 146.2 and 145.2 MHz on ec923f6.

Record end flags and lane mask (d3cce5e)
----------------------------------------

In the full-size routes of run 37 of the Full-size place and route record,
sdram_clk missed 100 MHz on three seeds of four, on two of them on paths of
eight LUTs into the clock enable of ``RING_WRITE``, through the select of a
beat's lane mask by burst and slot and of the word's record end flag by queue
position. d3cce5e makes the end flag a 33rd bit of the word queue's LUT RAM,
read with the word, and the beat's enable bit 0 of a copy of the burst's lane
mask that shifts at each beat and is loaded from the next burst's mask at the
eighth. ``unit-capture`` and the flush bench pass, and the flush bench fails
with the mask of the finished burst loaded in place of the next one (``make
unit-capture`` on d3cce5e, and the release on 6fbbfde). Out of context
``capture_sdram`` then reaches 141.7 MHz with 1,298 LUTs and 650 flip-flops
(``make ooc-capture``, default seed), where the worst path is the write
request's lane mask.

Registered read request and command flags
-----------------------------------------

With the read request on the registered read condition (3da24ef)
``capture_sdram`` reaches 149.1 MHz with 1,297 LUTs and 651 flip-flops, and
the controller with its registered choice flags (7f69edf) 179.5 MHz with 325
LUTs and 272 flip-flops (``make ooc-capture`` and ``make ooc-sdram`` on
f4ca1bc). Before 7f69edf the controller's choice took eight LUTs and two bank
selects of counters, for the sdram_clk paths of run 39. With a read request
that waits one clock after the last word of a read, the host read run of
``unit-capture`` gives 11,708 write words, 228 read bursts, writes on 78.05%
of the clocks (2.50 Gb/s) and an efficiency of 90.21% (``make unit-capture``
on 3da24ef). These changes were taken back after runs 43 and 44 and brought
back in 460e41e (Full-size place and route record).

Grade 7 rewrite of the SDRAM side (8b4908f)
-------------------------------------------

At grade 7 ``capture_sdram`` reached 130.9 MHz against 134 MHz on 460e41e. Its
worst path ran from ``unclaimed`` through the room left in the row of eight,
the ``write_full`` compare, the burst length and its sum with the ring position
into the lane mask of the write request (7.64 ns, 4.71 ns of it routing).
8b4908f removes the carry chains of that path and of the read compares (SDRAM
and capture chapter, Timing structure). Its behaviour at the ports is
unchanged. A Yosys equivalence check against the module of 460e41e
(``equiv_make`` with flip-flops matched by name, then ``equiv_simple -seq 2``
and ``equiv_induct -seq 2``) proves all 2,624 equivalence points, and the
``unit-capture`` logs of both are the same line for line. The figures below
are from ``make ooc-capture`` at each grade on the default seed, and by hand
with the target's options on seeds 2 and 3. LUTs and flip-flops are nextpnr's
counts.

==========  =========  ===================  =========  =====  ==========
Commit      Grade 7    Grade 7, seeds 2, 3  Grade 8    LUTs   Flip-flops
==========  =========  ===================  =========  =====  ==========
460e41e     130.9 MHz  123.3, 124.6 MHz     149.1 MHz  1,297  651
8b4908f     147.8 MHz  142.0, 147.8 MHz     168.1 MHz  1,321  654
==========  =========  ===================  =========  =====  ==========

The worst paths of 8b4908f at grade 7 are the next-value compare of
``readable`` on the default seed (6.77 ns, 4.33 ns of it routing) and, on
seed 2, the lane mask through ``write_full`` and ``raise_write`` into a
flip-flop enable of the request (7.04 ns, 5.13 ns of it routing).
``capture_core`` is unchanged at 111.5 MHz against 106.7 MHz at grade 7 and
129.1 MHz against 120 MHz at grade 8.

Not checked
-----------

The grade 7 figures are of the units alone. No full-size route of the
committed seed with 8b4908f has finished.
