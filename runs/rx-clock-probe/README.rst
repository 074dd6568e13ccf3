Receive clock probe
===================

``make rx-clock-probe`` synthesizes the receive capture of the eight ports
alone (``tests/cases/rx_clock/rx_probe.v``), places it with the committed pin
plan (``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static
--router router2 --seed 1``), locks the clock buffers and pad paths of ports 6
and 7 with ``flow/rx_clock_buffers.py`` before routing, and runs
``scripts/check_rx_clock_routes.py`` on the routed delay from every RXC pad to
its clock buffer. A second build with the clock and data balls of port 0
swapped must fail the check.

Result
------

With the pre-route step of 56e91ad the target passes, so DR-14 is covered on
the probe. Ports 6 and 7 route from their GR_PCLK pins in 0.575 ns, inside the
0.45 to 1.05 ns of the receive budget, and the swapped build is still rejected,
port 0 routing in 1.422 ns against 0.30 ns. Before the step (ef3e467) port 7
took 1.145 ns and the target stopped at the check of the good build, so its
swapped build was checked by hand from the target's outputs. The two middle
columns are changes tried by hand on the probe before the step was written.

=======  ====  ================  ================  =================  ================
Port     Ball  Before            BEL attributes    Pre-route script   After
                                 by hand           by hand
=======  ====  ================  ================  =================  ================
0        P6    LDCC2 0.250 ns    LDCC2 0.250 ns    LDCC2 0.250 ns     LDCC2 0.250 ns
1        N6    LDCC3 0.250 ns    LDCC3 0.250 ns    LDCC3 0.250 ns     LDCC3 0.250 ns
2        R7    LDCC0 0.250 ns    LDCC0 0.250 ns    LDCC0 0.250 ns     LDCC0 0.250 ns
3        P5    LDCC1 0.250 ns    LDCC1 0.250 ns    LDCC1 0.250 ns     LDCC1 0.250 ns
4        P27   RDCC10 0.250 ns   RDCC0 0.250 ns    RDCC10 0.250 ns    RDCC10 0.250 ns
5        N27   RDCC1 0.250 ns    RDCC1 0.250 ns    RDCC1 0.250 ns     RDCC1 0.250 ns
6        L26   RDCC2 0.575 ns    RDCC9 1.145 ns    RDCC9 0.575 ns     RDCC2 0.575 ns
7        N30   RDCC0 1.145 ns    RDCC8 0.575 ns    RDCC8 0.575 ns     RDCC3 0.575 ns
Check          fails, port 7     fails, port 6     passes             passes
Swapped        port 0 caught     port 0 caught     port 0 caught      port 0 caught
=======  ====  ================  ================  =================  ================

Before the step:

::

    port 6  rxc pad to buffer X123/Y46/RDCC2 through URQPCLKCIB0 0.575 ns  allowed 0.45 to 1.05  ok
    port 7  rxc pad to buffer X123/Y46/RDCC0 through LRQPCLKCIB0 1.145 ns  allowed 0.45 to 1.05  OUTSIDE
    error: port 7: rxc pad to buffer 1.145 ns outside 0.45 to 1.05

With the step, on 56e91ad:

::

    rx clock buffers: rgmii_rxc[6] on X123/Y46/RDCC2, pad wire and 7 pips locked
    rx clock buffers: rgmii_rxc[7] on X123/Y46/RDCC3, pad wire and 7 pips locked
    port 6  rxc pad to buffer X123/Y46/RDCC2 through URQPCLKCIB0 0.575 ns  allowed 0.45 to 1.05  ok
    port 7  rxc pad to buffer X123/Y46/RDCC3 through URQPCLKCIB1 0.575 ns  allowed 0.45 to 1.05  ok
    rx clock route check: 0 errors

Cause
-----

A clock from a GR_PCLK pin enters the right edge's buffers through a fabric
entry, and each buffer takes at most one of the four edge entries. The input
of L26 connects straight to the switch box of URQPCLKCIB0 (X125/Y43) and that
of N30 to URQPCLKCIB1 (X125/Y41). All 14 right buffers share the site
X123/Y46, so the packer, which places a buffer by its distance from the pin,
takes the first free one in its own order that still has a free entry. The
eight probe clocks have equal load counts and were promoted in the order 0, 1,
2, 7, 3, 4, 5, 6, so port 7 got RDCC0, whose only edge entry (LRQPCLKCIB0,
X125/Y50) lies nine rows below the pin. Port 6 came last and got RDCC2, which
takes the entry next to its own pin by chance. From ``nextpnr-ecp5 --pack-only
--verbose`` on the probe netlist:

::

    Info:     promoting clock net rgmii_rxc[7]$TRELLIS_IO_IN to global network
    Info:         preliminary allocation of PCLKCIB 'X0/Y0/G_JLRQPCLKCIB0' to DCC '$gbuf$rgmii_rxc[7]$TRELLIS_IO_IN' at 'X123/Y46/RDCC0'
    Info:     promoting clock net rgmii_rxc[6]$TRELLIS_IO_IN to global network
    Info:         preliminary allocation of PCLKCIB 'X0/Y0/G_JURQPCLKCIB0' to DCC '$gbuf$rgmii_rxc[6]$TRELLIS_IO_IN' at 'X123/Y46/RDCC2'

The router does not time this net. Through RDCC0 it took 1.145 ns where the
shortest path is 0.945 ns. The shortest paths below sum the pip delays of the
speed grade 8 model over the chip database, searched by a script run by hand.

=============  ====================  ========  ========
Entry          Buffers               From N30  From L26
=============  ====================  ========  ========
URQPCLKCIB1    RDCC3, RDCC4, RDCC8   0.575 ns  0.815 ns
URQPCLKCIB0    RDCC2, RDCC5, RDCC9   0.579 ns  0.575 ns
LRQPCLKCIB0    RDCC0, RDCC7, RDCC12  0.945 ns  0.765 ns
LRQPCLKCIB1    RDCC1, RDCC6, RDCC10  1.070 ns  0.945 ns
=============  ====================  ========  ========

Fixes ruled out
---------------

Bank 2 is full and bank 3 runs at 3.3 V for the SDRAM data, so port 7 keeps
its balls in bank 2. The packer takes a buffer as dedicated to a pin when fewer
than seven switches join them, and in bank 2 only the two PCLKT balls of ports
4 and 5 qualify, with five. The GR_PCLK balls need seven and every other ball seven
to eleven, none faster than 0.575 ns, so no ball move takes the choice away
from the promotion order.

nextpnr-ecp5 0.11 applies LOCATE COMP to I/O only. On a two-clock test design a
DCCA instance stayed at RDCC0 under ``LOCATE COMP ... SITE "X123/Y46/RDCC5"``,
and the buffer that nextpnr inserts does not exist when the LPF is read.

A fixed input delay centres the sampling window for one route delay, with 0.30
ns either side. The routes seen range from 0.575 to 1.145 ns on the probe and
reached 1.606 ns from L26 through RDCC0 on the test design, so the tap count
would have to follow the promotion order.

Fix
---

A copy of the probe with a DCCA for ports 6 and 7 under the BEL attributes
``X123/Y46/RDCC9`` and ``X123/Y46/RDCC8`` routed port 7 in 0.575 ns, but port 6
in 1.145 ns through the right entry, after a detour over four vertical wires.
The packer also does not count a buffer fixed by BEL as taken. On the test
design it placed a second clock's buffer on RDCC0, where the first was fixed,
and the static placer stopped at an assertion.

A nextpnr pre-route script that moved the two buffers to RDCC9 and RDCC8 and
bound, with locked strength, the pad wire and the pips from each pin to its
buffer gave 0.575 ns on both ports, and the swapped case was still caught.

``flow/rx_clock_buffers.py`` does this in the flow, in the probe target and
ahead of ``flow/placement_report.py`` in the place-and-route rule. It finds
each clock from its top-level port (``rgmii_rxc[6]``, ``rgmii_rxc[7]``),
because the whole design promotes more clocks and in another order, and takes
the packer's buffers of both ports off their sites first, so either port can
reuse the other's. Each port then gets the first free buffer behind the entry
next to its pin, in the order RDCC2, RDCC5, RDCC9 for L26 and RDCC3, RDCC4,
RDCC8 for N30. On the probe port 6 keeps RDCC2 and port 7 moves to RDCC3. The
pad wire, the five pips from the pin to its entry and the two from the entry
to the buffer are bound with locked strength, and router2 keeps them as bound.
The pips from each pin to its entry:

::

    port 6  X126/Y41/0_0_JPADDIC_PIO->0_0_JDIC  X126/Y41/0_0_JDIC->-1_2_JF5
            X125/Y43/0_0_JF5->0_0_H00R0100      X125/Y43/0_0_H00R0100->0_0_JD7
            X123/Y46/2_-3_JD7->-123_-46_G_JURQPCLKCIB0
    port 7  X126/Y41/0_0_JPADDIA_PIO->0_0_JDIA  X126/Y41/0_0_JDIA->-1_0_JF5
            X125/Y41/0_0_JF5->0_0_H00R0100      X125/Y41/0_0_H00R0100->0_0_JD7
            X123/Y46/2_-5_JD7->-123_-46_G_JURQPCLKCIB1

The step stops nextpnr with an error when a port, a listed buffer or a pip is
missing, when the pad is not at its ball, when every listed buffer is taken,
or when a wire or pip of the path is already used. It was seen to fail on the
probe with the committed pin plan, each bad input made by hand with a small
pre-route script run ahead of it or a changed copy of it. These inputs are not
part of the target.

=================  ====================================================================
Case               Input and result
=================  ====================================================================
Buffers taken      The buffers of ports 4, 5 and 0 moved to RDCC3, RDCC4 and RDCC8
                   first. Exit 125, ``port 7: every buffer behind
                   X0/Y0/G_JURQPCLKCIB1 is taken (RDCC3, RDCC4, RDCC8)``.
Pip taken          ``X125/Y41/0_0_JF5->0_0_H00R0100`` bound to ``rgmii_rxc[4]`` first.
                   Exit 125, ``port 7: pip X125/Y41/0_0_JF5->0_0_H00R0100 is already
                   used by rgmii_rxc[4]$TRELLIS_IO_IN``.
Wrong port name    A copy of the step that looks for ``rgmii_rx_clk[6]``. Exit 125,
                   ``no top-level port rgmii_rx_clk[6]``.
Missing buffer     A copy of the step that lists RDCC14 for port 7. Exit 125, ``clock
                   buffer X123/Y46/RDCC14 is not in the chip database``.
One buffer taken   The buffer of port 4 moved to RDCC3 first. Port 7 passes over RDCC3
                   and routes through RDCC4 in 0.575 ns. The check then fails on port
                   4 (2.116 ns), whose buffer the test had moved.
=================  ====================================================================

Not checked
-----------

The step and the check have not run on the whole design, which has not routed,
and no place-and-route of the whole design was started for this record. Its
last pack log promotes core_clk, tx_clk, rxc 0 to 7 and qspi_sck in that order,
so its packer's buffers for ports 6 and 7 need not match the probe's. The step
does not depend on that order, but whether a listed buffer is free and the path
unused there will only be seen when the place-and-route rule runs. The pin
plan is unchanged and ``make pincheck`` passes (168 pins, 0 errors, 10 of 10
bad plans rejected).
