QSPI pad probe
==============

``make review-qspi-probe`` synthesizes ``qspi_slave`` alone with its four
``BB`` cells (``tests/cases/review/qspi_pin_probe.v``), places and routes it on
the QSPI balls of the pin plan with ``nextpnr-ecp5 --85k --package CABGA756
--speed 7``, runs ``flow/qspi_io_delays.py`` after routing and judges the delay
file with ``scripts/check_qspi_io_routes.py``. Up to 8d07cc7 the target ran
seed 1 with nextpnr's default placer and no floorplan, and seeds 2 and 3 were
routed by hand with the same command. From e8ea39e it places with the static
placer and ``flow/floorplan.py``, as the full routes do, and routes the seed
given in ``SEED``. The core side of the probe sits on unconstrained balls, so
the run has ``--lpf-allow-unconstrained``.

The check also compares the hook's paths with the timer's own worst paths from
the pads into ``qspi_sck`` and from ``qspi_sck`` to the pads, the only
unclocked paths of ``qspi_sck`` in this design. They agree within 0.005 ns on
every run below. On f724142 the timer reports only the first of these, because
it takes the registers in the I/O logic on the rising edge and times nothing
from them to the pads. Seed 1 on f807381::

    qspi timer <async> -> posedge: 5.71 ns, the hook's paths give 5.707 ns
    qspi timer <async> -> negedge: 1.76 ns, the hook's paths give 1.756 ns
    qspi timer negedge -> <async>: 3.32 ns, the hook's paths give 3.322 ns

Outputs from fabric registers
-----------------------------

On f807381, whose RTL is that of 56610c5, the data and the enable
leave negative-edge flip-flops in the fabric, and the enable passes an inverter
in ``ipf_top``. Seed 1, figures at the pins with the pad buffers::

    qspi input setup: worst 5.556 ns (qspi_io[2] to u_qspi.kind_TRELLIS_FF_Q_CE_LUT4_C_1_Z_LUT4_Z_2_B_TRELLIS_FF_Q DI), bound 3.7 ns
    qspi output data: 4.265 to 5.362 ns from the sck pin (qspi_io[0] data from u_qspi.io_out_TRELLIS_FF_Q), window 3.0 to 7.0 ns, host margin 2.04 ns
    qspi output enable: 6.331 to 7.410 ns from the sck pin (qspi_io[0] enable from u_qspi.drive_TRELLIS_FF_DI), window 3.0 to 7.0 ns, host margin -0.01 ns
    qspi io routes: FAIL, 29 errors

Outputs from the I/O logic
--------------------------

On f724142 the data and a release register per line are marked
``syn_useioff``, and nextpnr packs all eight into the output and tristate
registers of the four SIOLOGIC cells of the pads, with the clock inverted::

    Info: IOLOGIC component u_qspi.lines[0].release_out_TRELLIS_FF_Q connected to PIO Bel X58/Y0/PIOB
    qspi_pads[0].u_pad$IOL SIOLOGIC X58/Y0/SIOLOGICB OUTREG.OUTREGMODE=FF OUTREG.REGSET=RESET
        TSREG.OUTREGMODE=FF TSREG.REGSET=SET SRMODE=ASYNC CLKOMUX=INV

The timer reports the paths into these registers (``TXDATA0``, ``TSDATA0`` and
``LSR``) as rising-edge endpoints, whatever the clock multiplexer, and no path
from them to the pads. The hook takes their clock-to-output from the Trellis
database of the grade (1.109 ns for data, 0.898 ns for the release) and the
check holds the paths into them to half a period. The packing of the whole
design (``make synth pack`` on f724142) places all four the same way, with 25
SIOLOGIC cells in use. Seed 1::

    qspi input setup: worst 4.444 ns (qspi_io[2] to u_qspi.next_address_CCU2C_S1_1_B0_LUT4_B_Z_LUT4_Z_1_D_LUT4_C_Z_LUT4_Z_3_B_TRELLIS_FF_Q DI), bound 3.7 ns
    qspi output register feed: worst 2.435 ns (qspi_io[2] enable from qspi_pads[2].u_pad$IOL from u_qspi.lines[2].release_out_TRELLIS_FF_Q_DI_LUT4_Z_D_TRELLIS_FF_Q), bound 10.0 ns
    qspi output data: 4.318 to 4.947 ns from the sck pin (qspi_io[0] data from qspi_pads[0].u_pad$IOL), window 3.0 to 7.0 ns, host margin 2.45 ns
    qspi output enable: 4.312 to 5.036 ns from the sck pin (qspi_io[0] enable from qspi_pads[0].u_pad$IOL), window 3.0 to 7.0 ns, host margin 2.36 ns
    qspi io routes: FAIL, 6 errors

Inputs through one LUT
----------------------

On f724142 each ``qspi_io`` bit passed two to four LUTs on its way to a
flip-flop: the command decode into ``kind`` and its clock enable, and the
multiplexers of ``address`` and of the held request, whose cones also decoded
phase, count, kind and the held clear. The timer's worst pad path of seed 1
on f724142 (rerun on 5ef8e0e, whose RTL is the same)::

    routing  1.73  1.73 Net qspi_in[2] (56,0) -> (47,3)
    logic    0.21  1.94 Source u_qspi.kind_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z.F
    logic    0.21  2.85 Source u_qspi.kind_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_Z.F
    logic    0.21  3.50 Source u_qspi.next_address_CCU2C_S1_1_B0_LUT4_B_Z_LUT4_Z_1_D_LUT4_C_Z_LUT4_Z_3_C_LUT4_Z.F
    logic    0.21  4.47 Source u_qspi.next_address_CCU2C_S1_1_B0_LUT4_B_Z_LUT4_Z_1_D_LUT4_C_Z_LUT4_Z_3.F
    setup    0.00  4.59 Source u_qspi.next_address_CCU2C_S1_1_B0_LUT4_B_Z_LUT4_Z_1_D_LUT4_C_Z_LUT4_Z_3_B_TRELLIS_FF_Q.DI

In 8d07cc7 every decision taken at the clock of a pin nibble comes from
flip-flops. ``address_end`` and ``write_end`` are set one clock ahead of the
last address nibble and the last nibble of a write word, the held request
takes the pins only when no clear is held, and the command is decoded from the
shift register at edge 3. The choice and the other contents of the held
request are kept as nets of their own, so each bit now feeds its ``shift_in``
flip-flop directly and the low nibbles of ``address``, ``request_address`` and
``request_data`` through one LUT each. ``make unit-qspi-inputs`` shows that
shape in the netlist and fails all four bits on the RTL of 5ef8e0e. With the
default placer of the earlier runs the worst input then needed 2.00 to 2.14
ns on seeds 1 to 3.

The static placer of the full routes, with the floorplan but no region for
these cells, left some of the LUTs farther out and needed 2.59 to 2.93 ns on
the same seeds. e8ea39e holds the cells that a ``qspi_io`` pad feeds within
six tiles of the four pads (region ``qspi_pads``, from (48, 0) to (64, 6)),
and the probe then needs 1.78 to 1.98 ns on seeds 1 to 5. Seed 1 on e8ea39e,
with the floorplan's line from the same command run by hand::

    floorplan: 28 cells in qspi_pads
    qspi timer <async> -> posedge: 1.99 ns, the hook's paths give 1.986 ns
    qspi input setup: worst 1.824 ns (qspi_io[0] to u_qspi.other_address_LUT4_Z_5_C_TRELLIS_FF_Q DI), bound 3.7 ns
    qspi select recovery: worst 1.835 ns (qspi_cs_n to u_qspi.reset_flag_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI LSR), bound 9.7 ns
    qspi io routes: pass

In a placement of the whole design (``make place-1``, the RTL of 8d07cc7 and
the floorplan of e8ea39e) the region holds the same 28 cells, and they sit at
``x`` = 58 to 61 and ``y`` = 4 to 6, while the rest of ``qspi_slave`` has its
median at (63, 38). The same placement with the floorplan of 5ef8e0e put them
at ``x`` = 52 to 58 and ``y`` = 38 to 44, about 40 rows from their pads. The
placement took about 8 minutes either way.

The timer's worst unclocked path into ``qspi_sck`` is now chip select into the
reset pin of a flip-flop. Chip select reaches 85 fabric flip-flops and the
four I/O logic cells, all on their reset pins.

Behaviour at the ports is unchanged. ``make formal-qspi-equiv`` proves the
``qspi_slave`` of 8d07cc7 equal to that of 5ef8e0e at every port, with both SCK
edges and the asynchronous resets modelled and every flip-flop starting at
zero, in 105 s (``abc pdr``), and rejects the copy that
``tests/cases/qspi_io/equiv_fault.sed`` makes with a counterexample at step 83.
``make unit-host`` prints the same 25 lines, 838,912 checks, on the old and the
new RTL, ``make unit-host-planted`` catches all 44 faults, three of them new
(the decode clock, a held clear overtaken by the pins at the last address clock
and at the last clock of a write word), and ``make sim``, ``make lint`` and
``make four-state-top`` pass. ``make unit-sizes`` counts 1,299 LUTs and 1,342
flip-flops for the host row against limits of 1,424 and 1,470, and ``make
pack`` places all four QSPI output registers in the I/O logic as before, with
25 SIOLOGIC cells in use. Out of context at grade 7 (``make ooc-host``, default
seed) ``qspi_slave`` reaches 178.2 MHz against 67 MHz with 343 LUTs and 249
flip-flops, where the RTL of 5ef8e0e, placed by hand with the same command,
reaches 174.0 MHz with 390 LUTs and 247 flip-flops.

Results
-------

Figures in ns at the pins, with the LVCMOS33 pad buffers of the QSPI budget.

=====  ========  =========  ==============  ==============  ===========  =============  ============
Seed   Commit    Placement  Data            Enable          Input setup  Inputs over    Check
                                                                         3.7 ns
=====  ========  =========  ==============  ==============  ===========  =============  ============
1      f807381   default    4.265 to 5.362  6.331 to 7.410  5.556        25             29 errors
2      f807381   default    4.397 to 5.226  5.426 to 6.544  5.080        19             19 errors
3      f807381   default    4.265 to 5.217  5.915 to 7.014  5.035        25             26 errors
1      f724142   default    4.318 to 4.947  4.312 to 5.036  4.444        6              6 errors
2      f724142   default    4.318 to 4.947  4.312 to 5.036  4.820        16             16 errors
3      f724142   default    4.318 to 4.947  4.312 to 5.036  4.362        16             16 errors
1      8d07cc7   default    4.318 to 4.947  4.312 to 5.036  2.143        0              pass
2      8d07cc7   default    4.318 to 4.947  4.312 to 5.036  2.063        0              pass
3      8d07cc7   default    4.318 to 4.947  4.312 to 5.036  2.003        0              pass
1      8d07cc7   static     4.318 to 4.947  4.312 to 5.036  2.914        0              pass
2      8d07cc7   static     4.318 to 4.947  4.312 to 5.036  2.586        0              pass
3      8d07cc7   static     4.318 to 4.947  4.312 to 5.036  2.926        0              pass
1      e8ea39e   region     4.318 to 4.947  4.312 to 5.036  1.824        0              pass
2      e8ea39e   region     4.318 to 4.947  4.312 to 5.036  1.983        0              pass
3      e8ea39e   region     4.318 to 4.947  4.312 to 5.036  1.840        0              pass
4      e8ea39e   region     4.318 to 4.947  4.312 to 5.036  1.780        0              pass
5      e8ea39e   region     4.318 to 4.947  4.312 to 5.036  1.972        0              pass
=====  ========  =========  ==============  ==============  ===========  =============  ============

"Default" is nextpnr's default placer without the floorplan, "static" the
static placer with the floorplan of 5ef8e0e, and "region" the static placer
with the floorplan and its ``qspi_pads`` region. The f724142 rows were routed
again on 5ef8e0e, whose RTL and probe are the same, and gave the same figures.

From the I/O logic the outputs no longer depend on placement and sit inside
the assumed 3.0 to 7.0 ns with 2.0 ns to spare, where the fabric enable
reached 7.410 ns on seed 1 and 7.014 ns on seed 3. Up to f724142 the inputs
missed on every seed, each miss a ``qspi_io`` path through the decode and
multiplexer LUTs, while a pad that feeds its shift register flip-flop directly
needs about 1.6 ns. With one LUT behind each pin and the region, the inputs
keep 1.72 to 1.92 ns of the 3.7 ns. Chip select recovery stays below 2.4 ns
with the region (below 3.0 ns without it) and removal below zero, against
9.7 ns.

Not run or not checked
----------------------

No full-device route has run with the hook or with the ``qspi_pads`` region,
so the figures of the whole design are not known. Its placement alone was run
once, on seed 1. The router's
model gives the global clock network no delay, so the real SCK insertion delay
is in none of the figures, and the pad buffer figures are the Trellis
database's, not measured ones. The equivalence proof starts both copies with
every flip-flop at zero, which covers every state reached after a power-on
reset and chip select but not the first clocks after the device's own
power-up.
