Rule statistics timed out of context
====================================

``make ooc-stats`` places and routes ``rule_stats`` alone, from the netlist
that ``stats-ram`` synthesizes with ``synth_ecp5 -nowidelut``, on the
LFE5U-85F, CABGA756, at the flow's speed grade, with ``--out-of-context
--placer static --seed 1``. The target is a third above the core clock, and the
check also fails the unit above its estimate of 1,500 LUTs.

Grade 7
-------

The run on 56610c5 (``--speed 7 --freq 106.7``) passes::

    rule_stats clk: 154.7 MHz against 106.7 MHz, 537 LUTs, 8 DP16KD

======  =======  ====  ==========  ============  ==========  ======
Grade   Commit   Seed  Fmax (MHz)  TRELLIS_COMB  TRELLIS_FF  DP16KD
======  =======  ====  ==========  ============  ==========  ======
7       56610c5  1     154.68      537           613         8
======  =======  ====  ==========  ============  ==========  ======

The worst path is the block RAM read of the counts into ``s2_stored``,
6.47 ns, of which 5.05 ns is the clock to output
of the DP16KD read port without its output register and 1.42 ns routing::

    Info:   clk-to-q  5.05  5.05 Source counts.memory.0.7.DOB0
    Info:      setup  0.00  6.47 Source s2_stored_TRELLIS_FF_Q.M

The release 1.0 run on grade 8 reached 168.7 MHz against 120 MHz. The RTL was
not changed, and the target gave the same figures again on c1bcd4e.

Not checked
-----------

Hold is not reported out of context, and the paths into the unit's ports are
not timed.
