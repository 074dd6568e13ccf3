SDRAM controller timed out of context
=====================================

``make ooc-sdram`` synthesizes ``sdram_controller`` alone with ``synth_ecp5
-nowidelut`` and places and routes it on the LFE5U-85F, CABGA756, at the flow's
speed grade, with ``--out-of-context --placer static`` and the default seed, at
134 MHz, a third above sdram_clk rounded up. The check also fails the unit above
700 LUTs. The pin stage is timed on the pin plan by ``pins-sdram``.

Grade 7
-------

The run on 56610c5 (``--speed 7``) passes::

    sdram_controller clk: 162.8 MHz against 134 MHz, 325 LUTs, 272 FFs

======  =======  =======  ==========  ============  ==========
Grade   Commit   Seed     Fmax (MHz)  TRELLIS_COMB  TRELLIS_FF
======  =======  =======  ==========  ============  ==========
7       56610c5  default  162.81      325           272
======  =======  =======  ==========  ============  ==========

The worst path runs from ``all_precharge_ready`` through ``rrd_done`` and the
command choice, five LUT levels, into a flip-flop of the bank timers, 6.14 ns
with 4.64 ns of routing. The release 1.0 run on grade 8 reached 141.3 MHz against 134 MHz,
before the changes of 460e41e. The RTL was not changed, and the target gave
the same figures again on c1bcd4e.

Not checked
-----------

Only the default seed was run. Hold is not reported out of context.
