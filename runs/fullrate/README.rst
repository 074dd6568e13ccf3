Full-rate runs of ipf_top
=========================

``make fullrate`` runs the Verilator testbench on the whole of ``ipf_top`` with
the behavioural PLL, so core_clk is 90 MHz as on grade 8. All eight ports
receive back to back at line rate with 12-byte gaps, each PHY at its own
random offset within 100 ppm. Each port first sends 1 ms of 64-byte frames that
the reference tables forward, then 1 ms of every frame of the reference and
small sets, half of them stretched to a random length up to 1526 bytes. The
reference image is loaded in full over QSPI at 50 MHz before the traffic
starts. Every frame is compared with the model for its field vector, exception
and verdict, and every forwarded frame for order, content and latency.

Latency is taken from the last byte of a frame on RXD to the first preamble
byte on TXD, less the time the egress port spends on the frames ahead of it.
A frame is counted as ready on the egress port no earlier than 12 byte times
after the previous frame there has ended.

The drift runs of DR-1 use the ``drift`` scenario with ``+duration_us=1000``.
Every PHY runs 200 ppm faster than the reference clock, first with 12-byte
gaps and then with 8-byte gaps, which is about 5% more than the transmit side
can send with its normal gap, so the transmit MAC must shorten its gaps to keep
up.

Runs
----

=====  ==========  ===========  =======  =========  =====  ==========  ======
Run    Scenario    Tree         Frames   Forwarded  Lost   Worst (us)  Failed
=====  ==========  ===========  =======  =========  =====  ==========  ======
1      fullrate    see below    13,609   380        6,983  1.787       35,995
2      fullrate    see below    13,609   12,587     8      1.733       87
3      fullrate    590a6ac      13,609   12,595     0      1.945       0
4      drift       590a6ac      24,296   24,296     0      1.085       0
5      fullrate    642e524      13,609   12,595     0      1.945       0
6      fullrate    f48f4c5      13,609   12,595     0      2.001       0
7      drift       f48f4c5      24,296   24,296     0      1.133       0
8      fullrate    f8f484b      13,609   12,595     0      2.001       0
9      drift       f8f484b      24,296   24,296     0      1.349       0
10     fullrate    57c58e3      13,609   12,595     0      2.009       0
11     lane_253    57c58e3      3,656    3,656      0      2.842       0
12     lane_deep   57c58e3      3,784    1,892      0      2.778       0
13     lane_prof.  57c58e3      11,852   11,852     0      1.351       0
14     drift_lev.  57c58e3      10,968   10,968     0      1.415       0
15     fullrate    d72646b      13,609   12,595     0      1.898       0
16     lane_253    d72646b      3,656    3,656      0      2.746       0
17     lane_deep   d72646b      3,784    1,892      0      2.746       0
18     lane_prof.  d72646b      11,852   11,852     0      1.458       0
19     drift_lev.  d72646b      10,968   10,968     0      1.331       0
20     drift_lev.  see below    19,246   19,246     0      1.339       8
21     drift_lev.  see below    19,328   19,328     0      1.339       0
22     fullrate    c52feee      13,661   12,647     0      1.898       0
23     lane_253    c52feee      3,656    3,656      0      2.746       0
24     lane_deep   c52feee      3,784    1,892      0      2.746       0
25     lane_prof.  c52feee      11,904   11,904     0      1.458       0
26     drift_lev.  c52feee      10,968   10,968     0      1.331       0
27     drift_64    c52feee      24,160   24,160     0      1.450       0
28     drift       c52feee      9,872    9,872      0      1.445       0
29     fullrate    9a9d749      13,661   12,647     0      1.850       0
30     lane_253    9a9d749      3,656    3,656      0      2.746       0
31     lane_deep   9a9d749      3,784    1,892      0      2.746       0
32     lane_prof.  9a9d749      11,904   11,904     0      1.322       0
33     drift_lev.  9a9d749      10,968   10,968     0      1.195       0
34     drift_64    9a9d749      24,160   24,160     0      1.315       0
=====  ==========  ===========  =======  =========  =====  ==========  ======

Runs 1 and 2 used working trees of the RTL from before 64daefe that had
uncommitted lane edits, so they have no commit of their own. The tree of runs
3 and 4 had one edit of ``rtl/lane/parser_unit.v`` beyond 590a6ac. Run 3
simulated 3.71 ms in 65 s of wall time.

In run 1 the field vectors of almost every frame without an exception differed
from the model, the wrong keys missed, and the 64-byte frames that should have
been forwarded were dropped. The same frames left the filter bit-exact when
forwarded, so the fault lay between the receive FIFO and the extractor output.
It was gone on the tree of run 2.

Run 2 passed the 64-byte phase and failed in the mix. The lanes gave 24
exceptions and 12 field vectors that differ from the model, for example::

    FAIL exception 2, model 0, at 2648.344 us for port 6 frame 11970 (L 367, in at 2647.967 us)
    FAIL exception 3, model 0, at 2901.744 us for port 7 frame 12410 (L 1522, in at 2901.148 us)
    FAIL lost port 7 frame 12410 (L 1522, in at 2901.148 us), a later frame left first

The eight lost frames are the frames that these wrong verdicts dropped, not
losses in the FIFOs. The same scenario and seed pass on the later tree, after
the lane and RAM changes committed between the two runs. Which of those
changes removed the mismatches was not isolated.

Run 5 repeats run 3 on the RTL with the local reset synchronizers and the
register stage on the table write port, and gave the same figures.

Runs 6 and 7 repeat runs 3 and 4 on f48f4c5, after the timing and congestion
changes of the full-size runs: parser windows in block RAM, results handed
out oldest first, a result register in front of the extractor, registered
counter subtraction and forwarder free count, and two cycles per classifier
profile. The worst latency rose by 56 ns and 48 ns, and nothing was lost::

    simulated 3714.388 us, frames in 13609, forwarded 12595, lost 0, tolerated losses 0
    worst latency beyond store-and-forward 2.001 us (limit 4.000 us), shortest transmit gap 12 bytes, gaps under 12 0
    279819 passed, 0 failed

    simulated 3506.956 us, frames in 24296, forwarded 24296, lost 0, tolerated losses 0
    worst latency beyond store-and-forward 1.133 us (limit 4.000 us), shortest transmit gap 8 bytes, gaps under 12 7600
    510331 passed, 0 failed

Both were repeated on 51ee965, which returns the parser windows to 64-bit
RAMs, with the same frames, losses, worst latencies and check counts. Run 8
repeats run 6 on f8f484b, where the classifier reads the field vector in the
extractor's output register, and again gives the same figures. In run 9, the
drift run on f8f484b, the worst latency rose from 1.133 to 1.349 us, with
7,602 gaps shortened and nothing lost. The in-place read can add such a wait,
since a field vector now stays in the extractor while the lookups of the frame
before it finish, but the rise was not traced frame by frame.

Run 3::

    loaded build/image/reference.img into bank 1: 9260 words in 1513.720 us
    simulated 3714.332 us, frames in 13609, forwarded 12595, lost 0, tolerated losses 0
    worst latency beyond store-and-forward 1.945 us (limit 4.000 us), shortest transmit gap 12 bytes, gaps under 12 0
    279819 passed, 0 failed

Run 4::

    simulated 3506.804 us, frames in 24296, forwarded 24296, lost 0, tolerated losses 0
    worst latency beyond store-and-forward 1.085 us (limit 4.000 us), shortest transmit gap 8 bytes, gaps under 12 7599

Runs 10 to 14 are ``make fullrate`` on 57c58e3, the first tree with the rule
statistics, the SDRAM controller, the capture path and the MDIO master in
``ipf_top`` and the SDRAM model on its pins. Runs 11 to 13 are the worst cases
of the Lane load section, each on all eight ports at line rate: 253-byte frames
(``lane_253``), the deepest parse at the shortest frame that holds it, 244
bytes and 24 headers (``lane_deep``), and four profiles per frame at 64 bytes
(``lane_profiles``). Run 14 (``drift_level``) runs every PHY 15,000 ppm fast
with 128-byte frames for 1.6 ms, so that the transmit FIFOs reach the
192-word threshold of the Specification chapter inside the run. Every port
reached 176 words at 0.77 to 0.81 ms against 0.868 ms from the arithmetic of
the testbench chapter, and then held a mean of 186.5 to 186.9 words, at most
198, with 2,709 gaps shortened to 8 bytes::

    port 7 transmit FIFO: 176 words at 0.784 ms, mean 186.5 words and at most 193 over the last 400 us, 343 short gaps

With 64-byte frames at that offset the transmit FIFOs of ports 0 to 3 stayed
below the threshold, which was taken for lane 1 falling behind. Runs 20 and 21
show that it did not (Lane margin at 64 bytes, below). The offset is 75 times
the 200 ppm that the Specification chapter allows, and the 200 ppm ``drift``
scenario passes.

Runs 15 to 19 repeat runs 10 to 14 on d72646b, where the header window is
gathered while the frame arrives. The worst latencies of the long windows fell
from 2.842 and 2.778 us to 2.746 us, the 64-byte mix rose from 1.351 to 1.458
us, and every port's transmit FIFO again reached 176 words at 0.79 to 0.82 ms
and held a mean of 186.9 to 187.1 words, at most 198, with 2,706 gaps shortened.

Lane margin at 64 bytes
-----------------------

Runs 20 and 21 repeat the 64-byte case on 57c58e3 with the testbench of that
commit, its ``drift_level`` frame length set to 64 and a tap added on the
receive FIFO levels. Run 21 also leaves out frames with a bad FCS. Run 27 is
``drift_64`` on c52feee, which has the RTL of 6de53fc, and counts the busy and
stall cycles of every stage of both lanes (Top-level testbench, Stage
probes).

Lane 1 never fell behind. In run 20 the receive FIFOs of ports 4 to 7 held
12.5 to 17.9 words on average in every 200 us, at most 23, as did those of
lane 0. What fell short were the transmit FIFOs of ports 0 to 3, which carry
lane 1's frames and never reached 184 words in 1.6 ms::

    port 0 transmit FIFO: 184 words at 1.600 ms, mean 118.0 words and at most 143 over the last 400 us, 0 short gaps
    port 4 transmit FIFO: 184 words at 0.991 ms, mean 189.6 words and at most 192 over the last 400 us, 265 short gaps

``forwarded_at_length`` took a set frame unchanged when it already had the
asked length, and two 64-byte frames of the sets (the bad FCS cases of the
illegal and mixed sets) are written with a bad FCS. The model forwards them
from ports 4 to 7, where they are 2 of about 240 frames, and the MAC discards
them, so each of those ports delivered about 2,395 frames against 2,416 on
ports 0 to 3, 0.86% fewer. Their partners then gained only 74 words per ms over
the 12-byte gap instead of 179, which is 118 words at 1.6 ms. With the bad
frames left out (run 21) the same RTL passes, and every port reaches 184 words
at 0.966 to 0.994 ms and holds a mean of 189.3 to 190.1 words.
``forwarded_at_length`` now leaves out frames with a bad FCS. This adds 52
accepted frames, which the MAC used to discard, to each of ``fullrate`` and
``lane_profiles``, and the other figures of runs 22 to 26 equal those of runs
15 to 19. Run 28 is the ``drift`` scenario of ``make sim-review`` on c52feee.

=====  ===========================  ====================  ====================  ======
Run    Frames on ports 4 to 7       Receive FIFOs,        Transmit FIFOs,       Failed
                                    ports 4 to 7          ports 0 to 3
=====  ===========================  ====================  ====================  ======
20     bad FCS kept, 0.86% fewer    12.5 to 17.9 words    117.4 to 118.5 words  8
21     bad FCS left out             12.4 to 18.2 words    189.3 to 190.1 words  0
27     bad FCS left out, 2 ms       14.6 to 19.5 words    189 to 190 words      0
=====  ===========================  ====================  ====================  ======

In run 27 both lanes give one verdict per 14.895 core cycles, the arrival
rate, in every 100 us of the traffic. Every receive FIFO holds a mean of 14.6
to 19.5 words over the last quarter, with no rise from the second quarter, at
most 24 words and 3 descriptors. The two lanes' stages match::

    unit            measure                                                           lane 0   lane 1
    parser          cycles a result waits for the extractor, per frame                 6.844    6.771
    extractor       cycles the last beat waits for the output register, per frame      4.005    4.042
    extractor       cycles a field vector waits in the output register, per frame      7.999    7.999
    classifier      hold cycles per frame                                              7.999    7.999
    forwarders      cycles waiting for transmit room, per frame                        0.000    0.000
    window ring     mean slots in use of 16                                            5.711    5.633
    lane            share of verdicts within 13 cycles of the one before               0.752    0.779
    lane            shortest verdict spacing over the run, cycles                         13       13

The loop of the extractor and the classifier sets the lane margin at 64 bytes.
The classifier reads the field vector in the extractor's output register and
takes it in the last of its ``2 P`` hold cycles for ``P`` profiles, and the
extractor reads a frame's last beat only once that register is free, and the
beat reaches the register four cycles later. Frames therefore leave the
classifier at least ``2 P + 5`` cycles apart, 13 with the four profiles of the
reference image, which is the shortest verdict spacing measured in both lanes.
With every PHY at the same offset the four ports of a lane start their frames
nearly together, so three of four verdicts come at that spacing. Four ports of
64-byte frames at line rate then need ``13 * 5.952e6``, or 77.4 MHz, where the
classifier row of the Specification chapter's Lane load section counts 9 cycles
and 53.6 MHz. The margin is 1.16 at 90 MHz, 1.15 with every PHY 15,000 ppm
fast, and 1.03 at the 80 MHz of grade 7. No open, start or copy waited in run
27, and the parser's results waited only on the extractor.

Runs 29 to 34 are ``make fullrate`` on 9a9d749, the RTL of the timing work on
the gatherer, parser, counters and host core and of the classifier's
``fv_release``, which lets the extractor read the next frame's last beat three
cycles before the classifier takes the frame (DR-30). In run 34 the shortest
verdict spacing falls from 13 to 9 cycles in both lanes and the wait of the
last beat from 4.0 to 1.0 cycles a frame, so four ports of 64-byte frames with
four profiles need ``9 * 5.952e6``, 53.6 MHz, a margin of 1.68 at 90 MHz and
1.49 at 80 MHz::

    extractor       cycles the last beat waits for the output register, per frame      1.006    1.013
    parser          cycles a result waits for the extractor, per frame                 4.844    4.743
    lane            shortest verdict spacing over the run, cycles                          9        9

The worst latencies of the 64-byte mixes fell with it (1.458 to 1.322 us in
``lane_profiles``, 1.450 to 1.315 us in ``drift_64``), and in run 33 every
port again reached 176 words at 0.785 to 0.806 ms and held a mean of 186.9 to
187.1 words. ``sim-review`` passes 30 of 30 on the same tree, with
``worst_case`` at 2.741 us against the 272-cycle bound of 3.046 us.

The checks of ``drift_64`` were seen to fail on a copy of the RTL whose
classifier accepts a field vector only once its lookup pipeline is empty,
which spaces verdicts 15 cycles apart. Every receive FIFO rose from 75.9 to
83.9 words over the second quarter to 159.2 to 167.3 over the last, the
parser slots (8.87 of 9) and the ring slots (15.78 of 16) filled, and the run
failed with 8 checks::

    FAIL port 0 receive FIFO mean 167.2 words over the last quarter, 83.9 over the second, at most 64 and 8 more allowed, 23 descriptors of 32

Release 1.0 and the 80 MHz core clock
-------------------------------------

The testbench now takes its core clock from the core PLL of
``rtl/ipf_clocks.v`` and measures it at power-up, so ``make fullrate`` in the
release of 726a391 ran at 81.25 MHz.

==============  =======  ====  ==========  ==================================================
Phase           Frames   Lost  Worst (us)  Further figures
==============  =======  ====  ==========  ==================================================
fullrate        13,661   0     2.043       282,969 checks passed
lane_253        3,656    0     3.034
lane_deep       3,784    0     3.042
lane_profiles   11,904   0     1.442
drift_level     10,968   0     1.346       every transmit FIFO reaches 176 words at 0.778 to
                                           0.806 ms and holds a mean of 187.0 to 187.3 words
                                           against the 192-word level
drift_64        24,160   0     1.426       verdicts at least 9 cycles apart in both lanes,
                                           receive FIFOs at a mean of 15.8 to 19.5 words
==============  =======  ====  ==========  ==================================================

Run by hand on f8ba530 with the core PLL at 80 MHz, the six phases lose no
frame, with worst latencies of 2.075, 3.049, 3.105, 1.449, 1.376 and 1.481 us,
and ``worst_case`` reaches 3.045 us. f8ba530 still has the ``parser_directory``
LUT reduction that aebd4a2 takes back and lacks the transmit FIFO's output
register of c6888d9, so these phases are to be run again on the release 2.0
RTL.

Not checked
-----------

* Grade 7. The PLL model gives the grade 8 core clock only, and no grade 7
  core clock has been chosen.
* The transmit FIFO level at 200 ppm itself, which needs 0.24 s; run 14
  shows the level at 15,000 ppm instead.
* Rule statistics and capture records are compared in runs 10 to 14 only
  where the scenarios read them; ``capture_flood`` of ``make sim-review``
  floods the capture path at line rate.
* Only seed 1 was run.
* The lane at 64 bytes with its margin used up. The clock monitors refuse a
  receive clock about 2% off, so ``drift_64`` cannot load a lane beyond 1.5%
  over line rate, and the 80 MHz margins of the Lane load section (1.28 at
  the least, since the classifier's spacing fix) are computed, not simulated.
