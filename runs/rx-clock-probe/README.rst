Receive clock probe
===================

``make rx-clock-probe`` synthesizes the receive capture of the eight ports
alone (``tests/cases/rx_clock/rx_probe.v``), places and routes it with the
committed pin plan (``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer
static --router router2 --seed 1``) and runs
``scripts/check_rx_clock_routes.py`` on the routed delay from every RXC pad to
its clock buffer. A second build with the clock and data balls of port 0
swapped must fail the check.

Result
------

The committed flow fails for port 7, so DR-14 stays open. The two other columns
are changes tried by hand on the probe and not yet in the flow. In every
swapped build port 0 routes in 1.422 ns against 0.30 ns allowed. The target
stops at the failing check of the committed flow, so its swapped build was
checked by hand from the target's outputs.

=======  ====  ================  ================  =================
Port     Ball  Committed flow    Buffers locked    Buffers and paths
                                                   locked
=======  ====  ================  ================  =================
0        P6    LDCC2 0.250 ns    LDCC2 0.250 ns    LDCC2 0.250 ns
1        N6    LDCC3 0.250 ns    LDCC3 0.250 ns    LDCC3 0.250 ns
2        R7    LDCC0 0.250 ns    LDCC0 0.250 ns    LDCC0 0.250 ns
3        P5    LDCC1 0.250 ns    LDCC1 0.250 ns    LDCC1 0.250 ns
4        P27   RDCC10 0.250 ns   RDCC0 0.250 ns    RDCC10 0.250 ns
5        N27   RDCC1 0.250 ns    RDCC1 0.250 ns    RDCC1 0.250 ns
6        L26   RDCC2 0.575 ns    RDCC9 1.145 ns    RDCC9 0.575 ns
7        N30   RDCC0 1.145 ns    RDCC8 0.575 ns    RDCC8 0.575 ns
Check          fails, port 7     fails, port 6     passes
Swapped        port 0 caught     port 0 caught     port 0 caught
=======  ====  ================  ================  =================

::

    port 6  rxc pad to buffer X123/Y46/RDCC2 through URQPCLKCIB0 0.575 ns  allowed 0.45 to 1.05  ok
    port 7  rxc pad to buffer X123/Y46/RDCC0 through LRQPCLKCIB0 1.145 ns  allowed 0.45 to 1.05  OUTSIDE
    error: port 7: rxc pad to buffer 1.145 ns outside 0.45 to 1.05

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

A nextpnr pre-route script that moves the two buffers to RDCC9 and RDCC8 and
binds, with locked strength, the pad wire and the pips from each pin to its
buffer gave 0.575 ns on both ports, and the swapped case was still caught. The
pips from each pin to its entry:

::

    port 6  X126/Y41/0_0_JPADDIC_PIO->0_0_JDIC  X126/Y41/0_0_JDIC->-1_2_JF5
            X125/Y43/0_0_JF5->0_0_H00R0100      X125/Y43/0_0_H00R0100->0_0_JD7
            X123/Y46/2_-3_JD7->-123_-46_G_JURQPCLKCIB0
    port 7  X126/Y41/0_0_JPADDIA_PIO->0_0_JDIA  X126/Y41/0_0_JDIA->-1_0_JF5
            X125/Y41/0_0_JF5->0_0_H00R0100      X125/Y41/0_0_H00R0100->0_0_JD7
            X123/Y46/2_-5_JD7->-123_-46_G_JURQPCLKCIB1

Two more pips per port join the entry to the buffer input. This step is not
in the flow. DR-14 stays open until the probe and the place-and-route rule run
it before routing and the probe passes.

Not checked
-----------

The whole design was not packed, placed or routed for this record. Its last
pack log promotes core_clk, tx_clk, rxc 0 to 7 and qspi_sck in that order, so
its buffers for ports 6 and 7 need not match the probe's. The pin plan is
unchanged and ``make pincheck`` passes (168 pins, 0 errors, 10 of 10 bad plans
rejected).
