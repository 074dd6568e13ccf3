Lane units timed out of context
===============================

``make ooc-lane`` synthesizes the gatherer, the window ring, the extractor and
four verdict queues and forwarders under the top ``ooc_lane`` with
``synth_ecp5 -nowidelut``, then places and routes them on the LFE5U-85F,
grade 8, CABGA756, with ``--out-of-context --placer static --freq 120`` on
seeds 1 and 2. The parser lane and the classifier are left out. Every input of
``ooc_lane`` is registered, so a path that enters a unit starts at a
flip-flop. The target fails when either seed misses 120 MHz or leaves no
report.

Results
-------

=====  ==============================  ============  ============  ============
Run    Change                          Seed 1 (MHz)  Seed 2 (MHz)  TRELLIS_COMB
=====  ==============================  ============  ============  ============
1      first build                     89.57         not run       6,762
2      registered more-beats flag      92.23         92.64         6,869
3      registered gather choice        127.45        120.58        6,874
4      first beat check without adder  123.84        130.60        6,952
5      second beat counter             146.07        138.62        6,951
6      beat turned by four lanes       140.69        154.87        6,116
7      ring slot net declared          147.34        154.89        6,124
8      directory order, frame_start    150.78        154.27        6,151
=====  ==============================  ============  ============  ============

Figures are those of the final timing pass. Run 8 is the current design.
Runs 3 to 6 are not valid netlists. In them the wrapper connected the gatherer's ring allocation slot
through an undeclared net, which yosys accepted as one bit wide. Run 7
declares it, and ``ooc-lane`` now lints the wrapper with Verilator before
synthesis, which rejects such a net.

Run 8 uses the following cells (nextpnr, seed 1)::

    Info:               DP16KD:       2/    208     0%
    Info:           TRELLIS_FF:    3989/  83640     4%
    Info:         TRELLIS_COMB:    6151/  83640     7%
    Info:         TRELLIS_RAMW:       8/  10455     0%

About 800 of the flip-flops are the input registers of the wrapper. Each unit
synthesized alone gives:

================  ======  =====  ===========  ======  =========
Unit              LUT4    CCU2C  TRELLIS_FF   DP16KD  DPR16X4
================  ======  =====  ===========  ======  =========
gatherer          365     23     232          0       0
window_ring       152     0      155          2       0
extractor         4,310   150    2,276        0       0
verdict_queue     68      6      26           0       5
forwarder         41      18     108          0       0
================  ======  =====  ===========  ======  =========

A lane has one gatherer, ring and extractor and four verdict queues and
forwarders.

Causes and fixes
----------------

Run 1 failed in the extractor::

    Info: Max frequency for clock 'core_clk': 84.39 MHz (FAIL at 120.00 MHz)
    ERROR: Max frequency for clock 'core_clk': 89.57 MHz (FAIL at 120.00 MHz)

The beat counter fed 24 end-beat comparisons, their OR decided whether the
read was the last one, and that drove the ring read enable and the address
multiplexer of the block RAM. The flag that another beat is needed is now
registered, computed from the next beat while the current one is read.

Run 2 failed in the gatherer. The verdict queue pointers gave ``vq_full``,
which fed the round robin, the descriptor multiplexer and the word count
into one path. The round-robin choice, the descriptor and the word count are
now registered a cycle ahead of the select, and port eligibility a cycle
before that. The choice stays valid because only the gatherer takes frames,
reserves verdict entries and uses up parser and ring slots. No choice is made
in the two cycles after a select, which costs nothing at the one cycle per
frame of the gather budget because a parsed frame is read over at least eight
cycles. A drop before the tables are loaded now takes three cycles.

Runs 3 and 4 were limited by the first more-beats flag, taken through the end
address adder of every directory entry, and then by the adder of the next
beat number. The first flag now tests the start beat and a carry table of the
low address bits, and a second counter holds the next beat number.

Run 6 reduced the extractor from 5,106 to 4,279 LUT4. Each field byte was an
8:1 multiplexer over the beat, about 5.2 LUT4 per bit without wide LUTs. The
beat is now turned by four lanes on bit 2 of the entry's end lane and each
field byte is a 4:1 choice, 4 LUT4 per bit.

Run 8 follows two fixes found by the lane test against the reference model.
The extractor now reads directory entries as ``{valid, address, width - 1}``
from bit 10 down, and the gatherer sends ``frame_start`` in the cycle before
the first beat. The worst paths are the next-beat comparison into the
more-beats flag (seed 1) and the byte hit comparison into the clear of a
field register (seed 2)::

    Info:   clk-to-q  0.40  0.40 Source u_extractor.next_beat_TRELLIS_FF_Q_2.Q
    Info:      setup  0.00  6.63 Source u_extractor.more_TRELLIS_FF_Q.DI
    Info: 2.21 ns logic, 4.42 ns routing

    Info:   clk-to-q  0.40  0.40 Source u_extractor.stage2_next_beat_TRELLIS_FF_Q_2.Q
    Info:      setup  0.29  6.48 Source u_extractor.fields_TRELLIS_FF_Q_421.LSR
    Info: 1.76 ns logic, 4.72 ns routing

Not checked
-----------

Hold was not examined. The wrapper registers cut the paths that run between
the lane units and their neighbours in the full design: the parser lane's
result multiplexer into the extractor's directory registers, ``fv_ready``
from the classifier into the extractor's output register, and
``gather_take`` and ``forward_grant`` between the gatherer, the forwarders and
the receive buffers. The window ring's 155 flip-flops and 152 LUT4 include
the read-during-write bypass that yosys builds for ``ram_sdp``, which the ring
does not need because it never reads and writes one address in a cycle.

Grade 7
-------

Run 9 is ``make ooc-lane`` on 56610c5 at the grade 7 default of the flow
(``--speed 7 --freq 106.7``, a third above the 80 MHz core clock).
``flow/ooc/check_fmax.py`` judges seed 1 and reports seed 2, and both meet the
target:

=====  ============  ============  ============  ==========
Run    Seed 1 (MHz)  Seed 2 (MHz)  TRELLIS_COMB  TRELLIS_FF
=====  ============  ============  ============  ==========
9      116.33        116.32        7,036         4,887
=====  ============  ============  ============  ==========

::

    build/lane/ooc/report_1.json: core_clk 116.33 MHz against 106.70, met
    build/lane/ooc/report_2.json: core_clk 116.32 MHz against 106.70, met
    committed seed met, 1 of 1 others met

On both seeds the worst path is the gatherer's read choice, from a verdict
queue's full flag through ``read_fire``, ``read_port`` and ``read_here`` into
the enable of a port's read address, nine and eight LUT levels in 8.60 ns
(6.26 and 6.47 ns of routing). The RTL was not changed, and the target gave
the same figures again on c1bcd4e.
