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

With 64-byte frames at that offset lane 1 fell behind and the surplus of ports
4 to 7 collected in their receive FIFOs, so at 64 bytes lane 1 keeps up with
less than 1.5% of excess load. The Lane load table gives each unit's own
margin (1.49 for the gatherer), and this run shows that the lane as a whole
has much less at 64 bytes. The cause was not traced. The offset is 75 times the 200 ppm that the Specification
chapter allows, and the 200 ppm ``drift`` scenario passes.

Runs 15 to 19 repeat runs 10 to 14 on d72646b, where the header window is
gathered while the frame arrives. The worst latencies of the long windows fell
from 2.842 and 2.778 us to 2.746 us, the 64-byte mix rose from 1.351 to 1.458
us, and every port's transmit FIFO again reached 176 words at 0.79 to 0.82 ms
and held a mean of 186.9 to 187.1 words, at most 198, with 2,706 gaps shortened.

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
