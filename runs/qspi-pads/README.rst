QSPI pad probe
==============

``make review-qspi-probe`` synthesizes ``qspi_slave`` alone with its four
``BB`` cells (``tests/cases/review/qspi_pin_probe.v``), places and routes it on
the QSPI balls of the pin plan with ``nextpnr-ecp5 --85k --package CABGA756
--speed 7``, runs ``flow/qspi_io_delays.py`` after routing and judges the delay
file with ``scripts/check_qspi_io_routes.py``. The target runs seed 1, and
seeds 2 and 3 were routed by hand with the same command. The core side of the
probe sits on unconstrained balls, so the run has ``--lpf-allow-unconstrained``.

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

Results
-------

Figures in ns at the pins, with the LVCMOS33 pad buffers of the QSPI budget.

=====  ========  ==============  ==============  ===========  =============  ============
Seed   Commit    Data            Enable          Input setup  Inputs over    Check
                                                              3.7 ns
=====  ========  ==============  ==============  ===========  =============  ============
1      f807381   4.265 to 5.362  6.331 to 7.410  5.556        25             29 errors
2      f807381   4.397 to 5.226  5.426 to 6.544  5.080        19             19 errors
3      f807381   4.265 to 5.217  5.915 to 7.014  5.035        25             26 errors
1      f724142   4.318 to 4.947  4.312 to 5.036  4.444        6              6 errors
2      f724142   4.318 to 4.947  4.312 to 5.036  4.820        16             16 errors
3      f724142   4.318 to 4.947  4.312 to 5.036  4.362        16             16 errors
=====  ========  ==============  ==============  ===========  =============  ============

From the I/O logic the outputs no longer depend on placement and sit inside
the assumed 3.0 to 7.0 ns with 2.0 ns to spare, where the fabric enable
reached 7.410 ns on seed 1 and 7.014 ns on seed 3. The inputs miss on every
seed with either RTL. The input side is unchanged between the two commits,
and its worst path moves with the placement from the command decode into
``kind`` to the request address. Every miss is a ``qspi_io`` path through the
decode and multiplexer LUTs, while a pad that feeds its shift register
flip-flop directly needs about 1.6 ns. Chip select recovery stays below 2.4 ns and removal below
zero, against 9.7 ns.

Not run or not checked
----------------------

No full-device route has run with the hook, so the figures of the whole design
are not known. The router's model gives the global clock network no delay, so
the real SCK insertion delay is in none of the figures, and the pad buffer
figures are the Trellis database's, not measured ones.
