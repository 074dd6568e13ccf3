Capture writer timed out of context
===================================

``make ooc-capture`` synthesizes each side of the capture path alone with
``synth_ecp5 -nowidelut`` and places and routes it on the LFE5U-85F, CABGA756,
at the flow's speed grade, with ``--out-of-context --placer static`` and the
default seed. ``capture_core`` is timed a third above the core clock and
``capture_sdram`` at 134 MHz, a third above sdram_clk rounded up. The check
reads each report and fails on a missing report or a missed target.

Grade 7
-------

The run on 56610c5 (core side at 106.7 MHz) passes both sides::

    capture_core clk: 111.5 MHz against 106.7 MHz, 2664 LUTs, 1360 FFs
    capture_sdram clk: 147.8 MHz against 134 MHz, 1321 LUTs, 654 FFs

=================  =======  =======  ==========  ============  ==========  ===========  =======================================
Side               Target   Seed     Fmax (MHz)  TRELLIS_COMB  TRELLIS_FF  RAMW         Worst path
=================  =======  =======  ==========  ============  ==========  ===========  =======================================
``capture_core``   106.7    default  111.50      2,664         1,360       74           a copy's ``head`` through the choice
                                                                                        after the job LUT RAM, ``head_pop``
                                                                                        and a carry chain into ``held``,
                                                                                        8.97 ns (6.20 ns routing)
``capture_sdram``  134      default  147.80      1,321         654         26           read pointer through the carry chain
                                                                                        of the write decode into
                                                                                        ``stream_quiet``, 6.77 ns
=================  =======  =======  ==========  ============  ==========  ===========  =======================================

The core side has the thinnest margin of the units that the release times
alone after the parser lane and the port MAC, 4.5%. Its path has seven LUT
levels and a carry chain, and routing is 6.20 of its 8.97 ns. The release 1.0
runs on grade 8 reached 129.1 and 141.7 MHz against 120 and 134 MHz. The RTL
was not changed, and ``make -B ooc-capture`` on c1bcd4e gave the same figures.

Not checked
-----------

Only the default seed was run. The crossing between the two sides (the
capture FIFO) is not timed here, and hold is not reported out of context.
