MDIO master timed out of context
================================

``make ooc-mdio`` synthesizes ``mdio_master`` alone with ``synth_ecp5
-nowidelut`` and places and routes it on the LFE5U-85F, CABGA756, at the flow's
speed grade, with ``--out-of-context --placer static`` and the default seed,
a third above the core clock.

Grade 7
-------

The run on 56610c5 (``--speed 7 --freq 106.7``) passes::

    mdio_master clk: 231.3 MHz against 106.7 MHz, 121 LUTs, 85 FFs

======  =======  =======  ==========  ============  ==========
Grade   Commit   Seed     Fmax (MHz)  TRELLIS_COMB  TRELLIS_FF
======  =======  =======  ==========  ============  ==========
7       56610c5  default  231.32      121           85
======  =======  =======  ==========  ============  ==========

The worst path runs from the ``start`` register through a carry chain and two
LUTs into the enable of ``shift_in``, 4.32 ns with 2.54 ns of routing. The release 1.0 run on grade 8 reached 254.9 MHz against 120
MHz. The RTL was not changed, and the target gave the same figures again on
c1bcd4e.

Not checked
-----------

Only the default seed was run. Hold is not reported out of context.
