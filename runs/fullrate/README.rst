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

Not checked
-----------

* Grade 7. The PLL model gives the grade 8 core clock only, and no grade 7
  core clock has been chosen.
* The transmit FIFO level is not observed. Zero loss and the 7,599 shortened
  gaps of run 4 are the evidence that it stays bounded. A 1 ms run at 5%
  excess cannot show the level after the 0.24 s that a 200 ppm offset alone
  needs to fill the FIFOs.
* Capture and the SDRAM, since the testbench has no SDRAM model, and the rule
  statistics.
* Only seed 1 was run.
