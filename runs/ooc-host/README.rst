Host interface out of context
=============================

``make ooc-host`` synthesizes ``qspi_slave`` and ``host_core`` (with its
``table_loader``) alone with ``synth_ecp5 -nowidelut`` and places and routes
each with nextpnr-ecp5 0.11.1 for the LFE5U-85F, grade 8, CABGA756, with
``--out-of-context --placer static`` and the default seed. The targets are a
third above the unit's clock, 67 MHz for ``qspi_sck`` and 120 MHz for
``core_clk``. The check fails unless the report names the unit's clock, meets
it after routing and keeps the unit within its share of the 1,500-LUT budget
(400 for ``qspi_slave``, 1,100 for ``host_core``).

Results
-------

==============  ========  =========  ==========  ====  ====
Unit            Clock     Target     Reached     LUTs  FFs
==============  ========  =========  ==========  ====  ====
``qspi_slave``  sck       67 MHz     210.7 MHz   345   258
``host_core``   clk       120 MHz    169.1 MHz   766   852
==============  ========  =========  ==========  ====  ====

These figures are from the RTL after the held read-and-clear subtraction
(2d9d09d). The log lines below and the table of changes are from the run
before it.

Lines from the routed logs::

    qspi_slave: Info: Max frequency for clock 'sck': 218.91 MHz (PASS at 67.00 MHz)
    host_core:  Info: Max frequency for clock 'clk': 179.66 MHz (PASS at 120.00 MHz)
    host_core:  Info:           TRELLIS_COMB:     785/  83640     0%

The slowest ``host_core`` path runs from ``command_address`` through the
register decode and the read multiplexer into ``response_data``. In
``qspi_slave`` it runs from the command register through the acknowledge
compare into the clock enables of the held request. The falling-edge output
flops are fed straight from the shift register and keep about 6.5 ns of slack
in the half period. The two units use 1,062 LUTs together, no EBR and no
multipliers.

Changes between runs
--------------------

The first run was taken before the core reset rule was completed. The reset
flag on the ``qspi_sck`` side, set asynchronously by ``core_running``, the swap
that ends during a core reset and the ``RING_READ`` clear cost 78 LUTs, and
placement noise moved the reached frequencies by a few percent.

==============  ==================  ==================
Unit            First run           This run
==============  ==================  ==================
``qspi_slave``  219.2 MHz, 271 LUT  218.9 MHz, 277 LUT
``host_core``   175.7 MHz, 713 LUT  179.7 MHz, 785 LUT
==============  ==================  ==================

Checks seen to fail
-------------------

With ``OOC_FREQ_host_core=200`` nextpnr stopped with
``ERROR: Max frequency for clock 'clk': 175.72 MHz (FAIL at 200.00 MHz)`` and
the target failed. With ``OOC_CLOCK_host_core=core_clk`` the report check
failed on the missing clock, and with ``OOC_LUTS_qspi_slave=200`` it failed on
the LUT share.

Not covered
-----------

Only the default seed was run. Paths that cross between ``qspi_sck`` and
``core_clk`` are not timed here, because each unit is placed alone. The
bound on them (held buses within one destination period of their toggle) has
to be checked in the routed full design.

Grade 7
-------

``make ooc-host`` on 56610c5 runs at the grade 7 default of the flow
(``--speed 7``) with the same targets for ``qspi_sck`` (67 MHz) and 106.7 MHz
for ``core_clk``, a third above 80 MHz, on the default seed. Both units pass::

    qspi_slave sck: 160.2 MHz against 67 MHz, 396 LUTs, 244 FFs
    host_core clk: 147.4 MHz against 106.7 MHz, 922 LUTs, 1093 FFs

==============  ========  ==========  ==========  ====  =====  ===========================================
Unit            Clock     Target      Reached     LUTs  FFs    Worst path
==============  ========  ==========  ==========  ====  =====  ===========================================
``qspi_slave``  sck       67 MHz      160.2 MHz   396   244    ``reset_flag`` through the ``ready`` logic
                                                               into the enable of ``request_address``,
                                                               6.24 ns
``host_core``   clk       106.7 MHz   147.4 MHz   922   1,093  ``clear_address`` through the
                                                               ``select_counter`` logic into an enable of
                                                               ``request_clear``, 6.78 ns
==============  ========  ==========  ==========  ====  =====  ===========================================

Both worst paths are five LUT levels with about three quarters of their delay
in routing (4.74 and 5.28 ns). The two units use 1,318 LUTs of the 1,500 of the
budget. The RTL was not changed, and ``make -B ooc-host`` on c1bcd4e gave the
same figures.
