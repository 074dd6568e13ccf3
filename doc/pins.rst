Pin and bank plan
=================

The design uses 168 of the 365 user pins of the LFE5U-85F in the CABGA756
package. The RGMII PHYs and their management pins run at 2.5 V, and the SDRAM,
the host QSPI, the reference clock and the board reset at 3.3 V. Ports 0 to 3
are on the left edge and ports 4 to 7 on the right, so the two ports of every
segment (``k`` and ``k + 4``) are on opposite sides. The plan is held in
``constraints/pins.lpf``.

Banks
-----

====  ======  ====  ====  =====  ==========================================
Bank  Edge    Pins  Used  VCCIO  Contents
====  ======  ====  ====  =====  ==========================================
0     top     56    9     3.3 V  reference clock, board reset, host QSPI
1     top     48    0     3.3 V  unused
2     right   48    48    2.5 V  RGMII ports 4 to 7
3     right   64    36    3.3 V  SDRAM data and data masks
4     bottom  24    21    3.3 V  SDRAM clock, address and command
6     left    64    30    2.5 V  RGMII ports 2 and 3, PHY management
7     left    48    24    2.5 V  RGMII ports 0 and 1
8     bottom  13    0            left to the configuration flash
====  ======  ====  ====  =====  ==========================================

The image sets the VCCIO of banks 0, 2, 3, 4, 6 and 7 as listed. Banks 1 and 8
carry no pin of the design and the image sets no VCCIO for them. Bank 1 can
therefore share the 3.3 V supply of bank 0. The VCCIO of bank 8 is set by the
I/O voltage of the configuration flash.

The bank plan follows from these figures of the device database.

* The bottom edge has only the 24 user pins of bank 4 and the 13 pins of the
  configuration bank 8. The SDRAM needs 57 pins, so its clock, address and
  command (21 pins) take bank 4 and its data and masks (36 pins) take the
  lowest 36 pins of bank 3, next to the bottom right corner. Bank 3 therefore
  runs at 3.3 V.
* Every left and right bank has two PCLKT pins, their two PCLKC complements
  and two GR_PCLK pins. Only a PCLKT pin reaches the primary clock network on a
  dedicated path, 0.25 ns from pad to clock buffer in the nextpnr speed grade 8
  model. From any other pin the clock reaches its buffer through general
  routing, so a PCLKC pin does not count as a clock pin. A GR_PCLK pin is the
  one next to a fabric entry of the clock network (see Clock inputs).
* With bank 3 at 3.3 V the right edge keeps one 2.5 V bank, bank 2, of exactly
  48 pins, which the four right ports fill. Its two PCLKT pins take RXC of
  ports 4 and 5, and ports 6 and 7 can only get its two GR_PCLK pins. Bank 2
  has no spare pin.
* The left edge has two 2.5 V banks, so ports 0 to 3 all take RXC on PCLKT
  pins, two in each bank.

Clock inputs
------------

=================  ====  =============  =========================================
Clock              Ball  Pin function   Path to the clock network
=================  ====  =============  =========================================
``rgmii_rxc[0]``   P6    PCLKT7_0       dedicated
``rgmii_rxc[1]``   N6    PCLKT7_1       dedicated
``rgmii_rxc[2]``   R7    PCLKT6_0       dedicated
``rgmii_rxc[3]``   P5    PCLKT6_1       dedicated
``rgmii_rxc[4]``   P27   PCLKT2_0       dedicated
``rgmii_rxc[5]``   N27   PCLKT2_1       dedicated
``rgmii_rxc[6]``   L26   GR_PCLK2_0     fabric, locked, bounded after routing
``rgmii_rxc[7]``   N30   GR_PCLK2_1     fabric, locked, bounded after routing
``qspi_sck``       C17   PCLKT0_0       dedicated
``ref_clk``        B3    ULC_GPLL1T_IN  dedicated input of the upper left PLL
=================  ====  =============  =========================================

The I/O PLL, which gives tx_clk and sdram_clk, is placed in the upper left
corner (Clocks and resets chapter). That PLL has two dedicated inputs, C5
(ULC_GPLL0T_IN) in the 2.5 V bank 7 and B3 (ULC_GPLL1T_IN) in bank 0, and the
3.3 V oscillator takes B3. The core PLL takes the reference from the same pin
through fabric routing. ``qspi_sck`` takes PCLKT0_0 because the QSPI budget of the
Specification chapter assumes SCK on a PCLKT pin. The other clock pins of bank
0 (A17 PCLKT0_1, A16 and B16 GR_PCLK0) are left free. The PCLKC pins P7, N7,
T7 and P4 on the left edge and P26 and N26 on the right carry RGMII data and
control inputs, and no clock is taken from them.

A clock from general routing enters the 14 buffers of the right edge (RDCC0 to
RDCC13) through fabric entries, of which four sit at the edge, two for its
upper and two for its lower half. Each buffer takes at most one of them. The
input of each GR_PCLK pin of bank 2 connects straight to the switch box of one
upper entry, so its clock reaches a buffer fed by that entry over three fabric
wires in 0.575 ns. Through the other edge entries the shortest path in the
model is 0.58 to 1.07 ns from N30 and 0.77 to 0.95 ns from L26, and the router
may take a longer one.

================  ====  ============  ===================  ========
Clock             Ball  Entry         Buffers fed by it    Path
================  ====  ============  ===================  ========
``rgmii_rxc[6]``  L26   URQPCLKCIB0   RDCC2, RDCC5, RDCC9  0.575 ns
``rgmii_rxc[7]``  N30   URQPCLKCIB1   RDCC3, RDCC4, RDCC8  0.575 ns
================  ====  ============  ===================  ========

nextpnr places the buffer of a clock from general routing at the first free
buffer in its own order that has a free entry, whichever entry that is. It
takes no buffer placement from the LPF and does not time the path from the pin.
The pre-route step ``flow/rx_clock_buffers.py`` therefore moves the buffer of
each of ports 6 and 7 to the first free one of its row above, in the order
given, and locks the pad wire and the three wires to that buffer before
routing. It stops the run when no listed buffer is free or a wire of the path
is already used. The receive budget of these ports and the bound on their clock
route are given in the RGMII receive section of the Specification chapter.
With the step, both ports route in 0.575 ns at grade 8, in the receive capture
alone and in the routes of release 1.0.

Electrical settings
-------------------

Every pin has the I/O standard of its bank's VCCIO. The table gives the
settings that the image applies. They were read from the configuration that
nextpnr-ecp5 0.11 writes (``--textcfg``) for the committed LPF and a top level
with the ports of ``ipf_top``, and decoded with the Trellis database. Settings
marked (d) are the database defaults, which apply because the LPF sets nothing.

==================  ===  ========  ============  ========  ========
Port                Dir  Standard  Drive         Slew      Pull
==================  ===  ========  ============  ========  ========
``ref_clk``         in   LVCMOS33                          down (d)
``reset_n``         in   LVCMOS33                          up
``rgmii_rxc``       in   LVCMOS25                          down (d)
``rgmii_rxd``       in   LVCMOS25                          down (d)
``rgmii_rx_ctl``    in   LVCMOS25                          down (d)
``rgmii_txc``       out  LVCMOS25  default (d)   fast
``rgmii_txd``       out  LVCMOS25  default (d)   fast
``rgmii_tx_ctl``    out  LVCMOS25  default (d)   fast
``phy_mdc``         out  LVCMOS25  default (d)   slow (d)
``phy_mdio``        io   LVCMOS25  default (d)   slow (d)  up
``phy_reset_n``     out  LVCMOS25  default (d)   slow (d)
``phy_int_n``       in   LVCMOS25                          up
``sdram_clk``       out  LVCMOS33  8 mA          fast
``sdram_cke``       out  LVCMOS33  8 mA          fast
``sdram_cs_n``      out  LVCMOS33  8 mA          fast
``sdram_ras_n``     out  LVCMOS33  8 mA          fast
``sdram_cas_n``     out  LVCMOS33  8 mA          fast
``sdram_we_n``      out  LVCMOS33  8 mA          fast
``sdram_ba``        out  LVCMOS33  8 mA          fast
``sdram_a``         out  LVCMOS33  8 mA          fast
``sdram_dqm``       out  LVCMOS33  8 mA          fast
``sdram_dq``        io   LVCMOS33  8 mA          fast      down (d)
``qspi_sck``        in   LVCMOS33                          down (d)
``qspi_cs_n``       in   LVCMOS33                          up
``qspi_io``         io   LVCMOS33  8 mA (d)      fast      down (d)
``host_irq_n``      out  LVCMOS33  8 mA (d)      slow (d)
==================  ===  ========  ============  ========  ========

Every input has hysteresis on, which is the nextpnr default. An output drives
at all times once the device is configured, so its pull setting has no effect
and is not listed. The pull-ups
make an absent host or PHY read as idle. The weak pull-downs hold ``qspi_io``
and ``sdram_dq`` low while they are released.

Every output that an external timing budget covers has fast slew: the RGMII
transmit pins, every SDRAM pin and ``qspi_io``. The QSPI budget leaves 0.4 ns
of setup margin at the host, and its assumed SCK-to-IO figure of 3.0 to 7.0 ns
is for ``qspi_io`` at fast slew. The configuration written for the LPF with
slow ``qspi_io`` and with fast ``qspi_io`` differs only in the four
``SLEWRATE FAST`` settings of those pins.

The LPF sets a drive strength on 3.3 V pins only. nextpnr ignores ``DRIVE`` on
other pins and reports ``Trellis limitation: DRIVE can only be set on 3V3 IO
pins``. The RGMII transmit pins, ``phy_mdc``, ``phy_mdio`` and ``phy_reset_n``
therefore have the device's default drive for LVCMOS25, which the Trellis
database does not name, and the signal integrity of these lines must be
checked against that default. On 3.3 V outputs the default that the base type
implies is 8 mA.

The state of the pins before and during configuration is set by the device and
not by the image, and it was not checked here. ``phy_reset_n`` and
``sdram_cke`` therefore need a pull-down on the board if the PHYs and the
SDRAM must stay idle until the image runs.

Unused pins
-----------

The 197 pins that the LPF does not name are left unconfigured. The image sets
no bit for them, which the Trellis database decodes as base type NONE, with the
input and output buffers off, and the weak pull-down on. They can be left open
on the board. The unused pins of each bank are the difference of the Pins and
Used columns of the bank table.

Pins
----

Reference clock and reset
~~~~~~~~~~~~~~~~~~~~~~~~~

===========  ====  ====  =====  ============  =============
Port         Ball  Bank  VCCIO  I/O standard  Clock pin
===========  ====  ====  =====  ============  =============
``ref_clk``  B3    0     3.3 V  LVCMOS33      ULC_GPLL1T_IN
``reset_n``  A2    0     3.3 V  LVCMOS33
===========  ====  ====  =====  ============  =============

RGMII ports 0 to 3, left
~~~~~~~~~~~~~~~~~~~~~~~~

===================  ====  ====  =====  ============  =========
Port                 Ball  Bank  VCCIO  I/O standard  Clock pin
===================  ====  ====  =====  ============  =========
``rgmii_rxc[0]``     P6    7     2.5 V  LVCMOS25      PCLKT7_0
``rgmii_rx_ctl[0]``  N7    7     2.5 V  LVCMOS25
``rgmii_rxd[0]``     P7    7     2.5 V  LVCMOS25
``rgmii_rxd[1]``     N4    7     2.5 V  LVCMOS25
``rgmii_rxd[2]``     L6    7     2.5 V  LVCMOS25
``rgmii_rxd[3]``     K6    7     2.5 V  LVCMOS25
``rgmii_txc[0]``     K7    7     2.5 V  LVCMOS25
``rgmii_tx_ctl[0]``  K5    7     2.5 V  LVCMOS25
``rgmii_txd[0]``     L4    7     2.5 V  LVCMOS25
``rgmii_txd[1]``     H6    7     2.5 V  LVCMOS25
``rgmii_txd[2]``     H5    7     2.5 V  LVCMOS25
``rgmii_txd[3]``     J7    7     2.5 V  LVCMOS25
``rgmii_rxc[1]``     N6    7     2.5 V  LVCMOS25      PCLKT7_1
``rgmii_rx_ctl[1]``  J6    7     2.5 V  LVCMOS25
``rgmii_rxd[4]``     L2    7     2.5 V  LVCMOS25
``rgmii_rxd[5]``     L3    7     2.5 V  LVCMOS25
``rgmii_rxd[6]``     J4    7     2.5 V  LVCMOS25
``rgmii_rxd[7]``     K4    7     2.5 V  LVCMOS25
``rgmii_txc[1]``     K2    7     2.5 V  LVCMOS25
``rgmii_tx_ctl[1]``  J1    7     2.5 V  LVCMOS25
``rgmii_txd[4]``     K1    7     2.5 V  LVCMOS25
``rgmii_txd[5]``     L1    7     2.5 V  LVCMOS25
``rgmii_txd[6]``     H2    7     2.5 V  LVCMOS25
``rgmii_txd[7]``     H3    7     2.5 V  LVCMOS25
``rgmii_rxc[2]``     R7    6     2.5 V  LVCMOS25      PCLKT6_0
``rgmii_rx_ctl[2]``  P4    6     2.5 V  LVCMOS25
``rgmii_rxd[8]``     T7    6     2.5 V  LVCMOS25
``rgmii_rxd[9]``     T6    6     2.5 V  LVCMOS25
``rgmii_rxd[10]``    U7    6     2.5 V  LVCMOS25
``rgmii_rxd[11]``    R4    6     2.5 V  LVCMOS25
``rgmii_txc[2]``     T5    6     2.5 V  LVCMOS25
``rgmii_tx_ctl[2]``  T4    6     2.5 V  LVCMOS25
``rgmii_txd[8]``     U5    6     2.5 V  LVCMOS25
``rgmii_txd[9]``     U4    6     2.5 V  LVCMOS25
``rgmii_txd[10]``    V4    6     2.5 V  LVCMOS25
``rgmii_txd[11]``    V6    6     2.5 V  LVCMOS25
``rgmii_rxc[3]``     P5    6     2.5 V  LVCMOS25      PCLKT6_1
``rgmii_rx_ctl[3]``  V7    6     2.5 V  LVCMOS25
``rgmii_rxd[12]``    P2    6     2.5 V  LVCMOS25
``rgmii_rxd[13]``    P3    6     2.5 V  LVCMOS25
``rgmii_rxd[14]``    R3    6     2.5 V  LVCMOS25
``rgmii_rxd[15]``    T3    6     2.5 V  LVCMOS25
``rgmii_txc[3]``     N1    6     2.5 V  LVCMOS25
``rgmii_tx_ctl[3]``  P1    6     2.5 V  LVCMOS25
``rgmii_txd[12]``    U2    6     2.5 V  LVCMOS25
``rgmii_txd[13]``    U3    6     2.5 V  LVCMOS25
``rgmii_txd[14]``    R1    6     2.5 V  LVCMOS25
``rgmii_txd[15]``    T2    6     2.5 V  LVCMOS25
===================  ====  ====  =====  ============  =========

RGMII ports 4 to 7, right
~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ====  ====  =====  ============  ==========
Port                 Ball  Bank  VCCIO  I/O standard  Clock pin
===================  ====  ====  =====  ============  ==========
``rgmii_rxc[4]``     P27   2     2.5 V  LVCMOS25      PCLKT2_0
``rgmii_rx_ctl[4]``  N26   2     2.5 V  LVCMOS25
``rgmii_rxd[16]``    P26   2     2.5 V  LVCMOS25
``rgmii_rxd[17]``    N29   2     2.5 V  LVCMOS25
``rgmii_rxd[18]``    L27   2     2.5 V  LVCMOS25
``rgmii_rxd[19]``    K27   2     2.5 V  LVCMOS25
``rgmii_txc[4]``     K26   2     2.5 V  LVCMOS25
``rgmii_tx_ctl[4]``  K28   2     2.5 V  LVCMOS25
``rgmii_txd[16]``    L29   2     2.5 V  LVCMOS25
``rgmii_txd[17]``    H27   2     2.5 V  LVCMOS25
``rgmii_txd[18]``    H28   2     2.5 V  LVCMOS25
``rgmii_txd[19]``    J26   2     2.5 V  LVCMOS25
``rgmii_rxc[5]``     N27   2     2.5 V  LVCMOS25      PCLKT2_1
``rgmii_rx_ctl[5]``  J27   2     2.5 V  LVCMOS25
``rgmii_rxd[20]``    L31   2     2.5 V  LVCMOS25
``rgmii_rxd[21]``    L30   2     2.5 V  LVCMOS25
``rgmii_rxd[22]``    J29   2     2.5 V  LVCMOS25
``rgmii_rxd[23]``    K29   2     2.5 V  LVCMOS25
``rgmii_txc[5]``     K31   2     2.5 V  LVCMOS25
``rgmii_tx_ctl[5]``  J32   2     2.5 V  LVCMOS25
``rgmii_txd[20]``    K32   2     2.5 V  LVCMOS25
``rgmii_txd[21]``    L32   2     2.5 V  LVCMOS25
``rgmii_txd[22]``    H31   2     2.5 V  LVCMOS25
``rgmii_txd[23]``    H30   2     2.5 V  LVCMOS25
``rgmii_rxc[6]``     L26   2     2.5 V  LVCMOS25      GR_PCLK2_0
``rgmii_rx_ctl[6]``  J30   2     2.5 V  LVCMOS25
``rgmii_rxd[24]``    K30   2     2.5 V  LVCMOS25
``rgmii_rxd[25]``    F31   2     2.5 V  LVCMOS25
``rgmii_rxd[26]``    E32   2     2.5 V  LVCMOS25
``rgmii_rxd[27]``    F32   2     2.5 V  LVCMOS25
``rgmii_txc[6]``     H32   2     2.5 V  LVCMOS25
``rgmii_tx_ctl[6]``  F30   2     2.5 V  LVCMOS25
``rgmii_txd[24]``    E30   2     2.5 V  LVCMOS25
``rgmii_txd[25]``    C32   2     2.5 V  LVCMOS25
``rgmii_txd[26]``    D32   2     2.5 V  LVCMOS25
``rgmii_txd[27]``    B32   2     2.5 V  LVCMOS25
``rgmii_rxc[7]``     N30   2     2.5 V  LVCMOS25      GR_PCLK2_1
``rgmii_rx_ctl[7]``  C31   2     2.5 V  LVCMOS25
``rgmii_rxd[28]``    D30   2     2.5 V  LVCMOS25
``rgmii_rxd[29]``    D31   2     2.5 V  LVCMOS25
``rgmii_rxd[30]``    D29   2     2.5 V  LVCMOS25
``rgmii_rxd[31]``    E29   2     2.5 V  LVCMOS25
``rgmii_txc[7]``     F29   2     2.5 V  LVCMOS25
``rgmii_tx_ctl[7]``  F28   2     2.5 V  LVCMOS25
``rgmii_txd[28]``    C28   2     2.5 V  LVCMOS25
``rgmii_txd[29]``    D28   2     2.5 V  LVCMOS25
``rgmii_txd[30]``    C29   2     2.5 V  LVCMOS25
``rgmii_txd[31]``    C30   2     2.5 V  LVCMOS25
===================  ====  ====  =====  ============  ==========

PHY management
~~~~~~~~~~~~~~

``phy_reset_n[0]`` and ``phy_int_n[0]`` belong to the PHYs of ports 0 to 3,
index 1 to those of ports 4 to 7.

==================  ====  ====  =====  ============  =========
Port                Ball  Bank  VCCIO  I/O standard  Clock pin
==================  ====  ====  =====  ============  =========
``phy_mdc``         W3    6     2.5 V  LVCMOS25
``phy_mdio``        Y3    6     2.5 V  LVCMOS25
``phy_reset_n[0]``  T1    6     2.5 V  LVCMOS25
``phy_reset_n[1]``  U1    6     2.5 V  LVCMOS25
``phy_int_n[0]``    V1    6     2.5 V  LVCMOS25
``phy_int_n[1]``    W1    6     2.5 V  LVCMOS25
==================  ====  ====  =====  ============  =========

SDRAM
~~~~~

================  ====  ====  =====  ============  =========
Port              Ball  Bank  VCCIO  I/O standard  Clock pin
================  ====  ====  =====  ============  =========
``sdram_dq[0]``   AB32  3     3.3 V  LVCMOS33
``sdram_dq[1]``   AC32  3     3.3 V  LVCMOS33
``sdram_dq[2]``   AD32  3     3.3 V  LVCMOS33
``sdram_dq[3]``   AE32  3     3.3 V  LVCMOS33
``sdram_dq[4]``   AC30  3     3.3 V  LVCMOS33
``sdram_dq[5]``   AB31  3     3.3 V  LVCMOS33
``sdram_dq[6]``   AC31  3     3.3 V  LVCMOS33
``sdram_dq[7]``   AE31  3     3.3 V  LVCMOS33
``sdram_dq[8]``   W31   3     3.3 V  LVCMOS33
``sdram_dq[9]``   Y32   3     3.3 V  LVCMOS33
``sdram_dq[10]``  AD30  3     3.3 V  LVCMOS33
``sdram_dq[11]``  AE30  3     3.3 V  LVCMOS33
``sdram_dq[12]``  AB30  3     3.3 V  LVCMOS33
``sdram_dq[13]``  AB29  3     3.3 V  LVCMOS33
``sdram_dq[14]``  AC28  3     3.3 V  LVCMOS33
``sdram_dq[15]``  AD29  3     3.3 V  LVCMOS33
``sdram_dq[16]``  AD27  3     3.3 V  LVCMOS33
``sdram_dq[17]``  AE27  3     3.3 V  LVCMOS33
``sdram_dq[18]``  AE28  3     3.3 V  LVCMOS33
``sdram_dq[19]``  AE29  3     3.3 V  LVCMOS33
``sdram_dq[20]``  AB28  3     3.3 V  LVCMOS33
``sdram_dq[21]``  AB27  3     3.3 V  LVCMOS33
``sdram_dq[22]``  AC26  3     3.3 V  LVCMOS33
``sdram_dq[23]``  AD26  3     3.3 V  LVCMOS33
``sdram_dq[24]``  Y29   3     3.3 V  LVCMOS33
``sdram_dq[25]``  W29   3     3.3 V  LVCMOS33
``sdram_dq[26]``  AB26  3     3.3 V  LVCMOS33
``sdram_dq[27]``  AC27  3     3.3 V  LVCMOS33
``sdram_dq[28]``  Y26   3     3.3 V  LVCMOS33
``sdram_dq[29]``  Y27   3     3.3 V  LVCMOS33
``sdram_dq[30]``  Y28   3     3.3 V  LVCMOS33
``sdram_dq[31]``  W28   3     3.3 V  LVCMOS33
``sdram_dqm[0]``  T32   3     3.3 V  LVCMOS33
``sdram_dqm[1]``  U32   3     3.3 V  LVCMOS33
``sdram_dqm[2]``  V32   3     3.3 V  LVCMOS33
``sdram_dqm[3]``  W32   3     3.3 V  LVCMOS33
``sdram_clk``     AM28  4     3.3 V  LVCMOS33
``sdram_cke``     AM29  4     3.3 V  LVCMOS33
``sdram_cs_n``    AL28  4     3.3 V  LVCMOS33
``sdram_ras_n``   AK28  4     3.3 V  LVCMOS33
``sdram_cas_n``   AK32  4     3.3 V  LVCMOS33
``sdram_we_n``    AJ32  4     3.3 V  LVCMOS33
``sdram_ba[0]``   AM30  4     3.3 V  LVCMOS33
``sdram_ba[1]``   AL30  4     3.3 V  LVCMOS33
``sdram_a[0]``    AK31  4     3.3 V  LVCMOS33
``sdram_a[1]``    AJ31  4     3.3 V  LVCMOS33
``sdram_a[2]``    AM31  4     3.3 V  LVCMOS33
``sdram_a[3]``    AL32  4     3.3 V  LVCMOS33
``sdram_a[4]``    AG28  4     3.3 V  LVCMOS33
``sdram_a[5]``    AG29  4     3.3 V  LVCMOS33
``sdram_a[6]``    AJ28  4     3.3 V  LVCMOS33
``sdram_a[7]``    AH28  4     3.3 V  LVCMOS33
``sdram_a[8]``    AH30  4     3.3 V  LVCMOS33
``sdram_a[9]``    AG30  4     3.3 V  LVCMOS33
``sdram_a[10]``   AK29  4     3.3 V  LVCMOS33
``sdram_a[11]``   AK30  4     3.3 V  LVCMOS33
``sdram_a[12]``   AH32  4     3.3 V  LVCMOS33
================  ====  ====  =====  ============  =========

Host
~~~~

==============  ====  ====  =====  ============  =========
Port            Ball  Bank  VCCIO  I/O standard  Clock pin
==============  ====  ====  =====  ============  =========
``qspi_sck``    C17   0     3.3 V  LVCMOS33      PCLKT0_0
``qspi_cs_n``   D16   0     3.3 V  LVCMOS33
``qspi_io[0]``  C16   0     3.3 V  LVCMOS33
``qspi_io[1]``  F16   0     3.3 V  LVCMOS33
``qspi_io[2]``  E16   0     3.3 V  LVCMOS33
``qspi_io[3]``  C15   0     3.3 V  LVCMOS33
``host_irq_n``  A15   0     3.3 V  LVCMOS33
==============  ====  ====  =====  ============  =========

Checks
------

``make pincheck`` runs ``scripts/check_pins.py``, which reads the LPF and the
Trellis database of the device and fails on any of the following:

* a top-level port bit without a pin or without an I/O standard, or a pin for
  a name that is not a top-level port bit
* a ball that is not in the package, or a ball used twice
* a bank with more than one VCCIO, or a port with another standard than the
  plan's
* a pin in bank 8
* an RGMII RXC, ``qspi_sck`` or ``ref_clk`` on a pin that is not a clock input
  (PCLKT or GR_PCLK, and a PLL input for ``ref_clk``)
* a port with pins on two sides, a port on the wrong side, or a segment whose
  two ports are on the same side
* a port list that differs from the Top level section of the Microarchitecture
  chapter, or a pin table in this chapter that differs from the LPF
* ``DRIVE`` on a pin that is not LVCMOS33
* an output of the RGMII transmit, SDRAM or QSPI interface without
  ``SLEWRATE=FAST``

It then runs every LPF in ``tests/cases/pins_bad`` and fails unless each one is
rejected with the error named in its first line. The drive and pull of the
Electrical settings section are not part of this check, and neither is the
slew of ``phy_mdc``, ``phy_mdio``, ``phy_reset_n`` and ``host_irq_n``.
