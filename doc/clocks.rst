Clocks and resets
=================

The eight receive clocks and ``qspi_sck`` come from pins, and two PLLs derive
tx_clk, sdram_clk, the SDRAM capture clock and core_clk from the 25 MHz
reference. Every domain has its own reset, asserted without a clock and
released by a ``reset_sync`` of three flops in the domain, except in the QSPI
domain, where the falling edge of chip select releases it. Logic that writes a
memory whose contents must outlast the reset takes the reset on clock edges
instead, through a ``reset_sync_clocked`` of three flops (Resets).
The frequencies, the PLL dividers and the rules for a reset of one domain
alone are derived in the Clocks and resets section of the Specification
chapter, and the pins are given in the Pin and bank plan chapter.

Clocks
------

=====================  ========================  ============  ==================  ==============================================
Clock (net)            Source                    Frequency     Constraint          Units in the domain
=====================  ========================  ============  ==================  ==============================================
``rgmii_rxc[q]``       ball of RXC q, PCLKT or   125 MHz       ``FREQUENCY PORT``  ``rgmii_rx`` (IDDRX1F), ``mac_rx``, write side
                       GR_PCLK                                                     of ``rx_buffer``, activity divider, sources of
                                                                                   the discard toggles
``tx_clk``             I/O PLL ``u_io_pll``,     125 MHz       derived             ``mac_tx`` and its ODDRX1F, read side of
                       CLKOP                                                       ``tx_buffer``, sent-frame request of
                                                                                   ``port_mac``, all eight ports
``sdram_pll_clk``      I/O PLL, CLKOS            100 MHz       derived             ``sdram_controller``, output and transfer
                                                                                   flops of ``sdram_io``, ``capture_sdram``, the
                                                                                   forwarded ``sdram_clk`` pin
``sdram_capture_clk``  I/O PLL, CLKOS2, 324      100 MHz       derived             the 32 DQ capture registers of ``sdram_io``
                       degrees after CLKOS
``core_clk``           core PLL ``u_core_pll``,  78.125 MHz    derived             ``ipf_core`` (lanes, verdict queues,
                       CLKOP                                                       forwarders, ``rule_stats``, ``host_core``,
                                                                                   ``table_loader``, ``mdio_master``), read side
                                                                                   of ``rx_buffer``, write side of ``tx_buffer``,
                                                                                   ``clock_monitor``, ``port_counters``,
                                                                                   ``capture_core``, ``capture_copy``
``qspi_sck``           ball C17, PCLKT0_0        up to 50 MHz  ``FREQUENCY PORT``  ``qspi_slave``, rising edge for inputs and
                                                                                   state, falling edge for ``qspi_io``
``ref_clk``            ball B3, oscillator       25 MHz        ``FREQUENCY PORT``  no logic, the two PLL inputs
=====================  ========================  ============  ==================  ==============================================

The PLL outputs carry no line in ``timing.lpf``. nextpnr derives their targets
from the 25 MHz on ``ref_clk`` and the dividers of each EHXPLLL and reports
them as ``Derived frequency constraint of 125.0 MHz for net ...``. It does not
read the ``FREQUENCY_PIN_*`` attributes in ``rtl/ipf_clocks.v``, so a changed
divider changes the target even where those attributes are left as they are.
``timing.lpf`` holds no ``BLOCK`` line. nextpnr 0.11 accepts ``BLOCK
RESETPATHS`` and ``BLOCK ASYNCPATHS`` without a message but excludes nothing
with them (``make review-block-probe``, DR-38), and ``make flowcheck`` rejects
any line of the file other than a ``FREQUENCY PORT``.

==============  ========  =========  ======  ==========  ==============  ==========
PLL             CLKI_DIV  CLKFB_DIV  Output  Output DIV  CPHASE, FPHASE  VCO
==============  ========  =========  ======  ==========  ==============  ==========
``u_io_pll``    1         5          CLKOP   4           3, 0            500 MHz
``u_io_pll``                         CLKOS   5           4, 0
``u_io_pll``                         CLKOS2  5           8, 4
``u_core_pll``  8         25         CLKOP   8           7, 0            625 MHz
==============  ========  =========  ======  ==========  ==============  ==========

Both PLLs feed back from CLKOP, have ``PLLRST_ENA`` disabled and their ``RST``
input tied low, so neither the board reset nor any domain reset restarts them.
A CPHASE equal to the divider less one is zero phase. CLKOS2 is four coarse
steps of 72 degrees and four fine steps of 9 degrees later, 324 degrees. The
I/O PLL carries ``LOC = "EHXPLL_UL"`` because ref_clk enters on that PLL's
dedicated input. The core PLL is placed by nextpnr and takes ref_clk through
fabric routing.

Port ``q`` of ``ipf_top`` runs its receive logic directly on ``rgmii_rxc[q]``
(``rx_clk`` inside ``port_mac``). The clock is not buffered by a PLL, so it
stops when the PHY stops it, and the clock monitor of the port handles that as
the Receive clock loss and rejoin section of the Specification chapter
describes. No logic runs on a divided clock. MDC is a data output of
``mdio_master`` on core_clk, and the forwarded ``sdram_clk`` pin is an ODDRX1F
with constant data on ``sdram_pll_clk``.

Clock crossings
---------------

Every crossing of the Clock crossings section of the Specification chapter is
listed below with the instances that make it. Instance names are relative to
``port_mac`` (``ports[q].u_port`` in ``ipf_top``), ``tx_buffer``,
``rx_buffer``, ``host_core``, ``qspi_slave``, ``capture_core``,
``capture_sdram`` and ``sdram_io``. The bound is the one that
``scripts/check_crossings.py`` applies to the worst routed path between the
two clocks, which is the only figure of a clock pair that nextpnr reports. The
descriptor reads are the exception, held per capturing flip-flop as described
at the end of this section.

===================================  ==============================================  =========================  =====
Crossing                             Synchronizer instances                          Style                      Bound
===================================  ==============================================  =========================  =====
rx_clk to core_clk, descriptors      ``rx_buffer`` ``commit_crossing[*].u_sync``, 6  ``sync_bit``, Gray         8.0
                                     bits
rx_clk to core_clk, written words    ``rx_buffer`` ``publish_crossing[*].u_sync``,   ``sync_bit``, Gray         8.0
                                     10 bits
rx_clk to core_clk, descriptor       ``rx_buffer`` ``descriptors`` (LUT RAM), read   qualified by the           38.4
reads                                at ``gather_pointer``, ``forward_pointer`` and  synchronized tail
                                     ``counted``
core_clk to rx_clk, releases         ``rx_buffer`` ``release_crossing[*].u_sync``,   ``sync_bit``, Gray         8.0
                                     6 bits
rx_clk to core_clk, activity         ``u_activity``                                  ``toggle_sync``            8.0
rx_clk to core_clk, discards         ``u_fcs_error``, ``u_runt``, ``u_oversize``,    ``toggle_sync``            8.0
                                     ``u_overflow``
core_clk to rx_clk, reset            ``u_rx_reset``, ``u_rx_base_reset``             ``reset_sync``             none
core_clk to rx_clk, write reset      ``u_rx_write_reset``                            ``reset_sync_clocked``     none
core_clk to tx_clk, frames           write pointer and frame count ``u_sync`` of     ``sync_bit``, Gray         8.0
                                     ``tx_buffer``
tx_clk to core_clk, frames           read pointer ``u_sync`` of ``tx_buffer``        ``sync_bit``, Gray         8.0
tx_clk and core_clk, counters        ``u_count_request``, ``u_count_acknowledge``    toggles, held length       8.0
core_clk and tx_clk, FIFO clear      ``u_tx_side_reset``, ``u_core_side_reset``,     ``reset_sync`` each way,   8.0
                                     ``u_tx_reset_seen`` of ``tx_buffer``            ``sync_bit`` level
qspi_sck to core_clk                 ``u_request_sync`` of ``host_core``             toggle without reset,      11.1
                                                                                     held request and tag
core_clk to qspi_sck                 ``u_acknowledge_sync``, ``u_reset_flag_sync``,  toggle without reset,      20.0
                                     ``u_core_up_sync`` of ``qspi_slave``            held response, reset flag
                                                                                     set without a clock
power_on to qspi_sck                 ``u_reset_flag_sync``, ``u_power_on_sync`` of   ``sync_bit`` set by the    none
                                     ``qspi_slave``                                  reset
core_clk to sdram_clk, capture FIFO  ``write_sync_1``, ``write_sync_2`` of           inline flop pair, Gray     10.0
                                     ``capture_sdram``
sdram_clk to core_clk, capture FIFO  ``read_sync_1``, ``read_sync_2`` of             inline flop pair, Gray     10.0
                                     ``capture_core``
sdram_clk to core_clk, RING_WRITE    ``capture_core.u_ring_write``,                  toggles, held 24-bit word  10.0
                                     ``capture_sdram.u_ring_acknowledge``
core_clk to sdram_clk, RING_READ     ``capture_sdram.u_restart``                     toggle, held 24-bit word   10.0
sdram_clk to core_clk, host reads    ``capture_core.u_word``,                        toggles, held word and     10.0
                                     ``capture_sdram.u_acknowledge``                 epoch
sdram_clk reset to core_clk          ``capture_core.u_hold``                         ``reset_sync``             none
sdram_clk reset to core_clk, logic   ``capture_core.u_hold_level``                   ``sync_bit`` level of the  none
                                                                                     hold
sdram_clk to core_clk, initialized   ``capture_core.u_initialized``                  ``sync_bit`` level         10.0
capture clock to sdram_clk           ``capture`` to ``transfer`` of ``sdram_io``,    related clocks of one PLL  5.5
                                     falling edge of sdram_clk
pins to core_clk                     ``phy_int_meta`` and ``phy_int_sampled`` of     inline flop pair,          none
                                     ``host_core``, ``mdio_master.u_mdio_sync``      ``sync_bit``
===================================  ==============================================  =========================  =====

Bounds are in ns. The check fails when a routed clock pair has no bound, when a
pair of the list has no routed path, when any path is over its bound, and when
a ``Max delay`` line of the log cannot be read. nextpnr reports one figure per
clock pair, the worst path of all its crossings, so a pair is held to the
smallest bound among them. For rx_clk to core_clk that is the 8.0 ns of the
Gray pointers, although the specification allows the activity and discard
toggles 11.1 ns. A bound of 11.1 ns on the pair would let a Gray pointer path
between 8.0 and 11.1 ns pass.
The reset crossings through ``reset_sync`` are asserted without a clock and
released through three flops of the destination. ``reset_sync_clocked`` takes
its input as data into the first of its three flops, so it is asserted and
released on destination edges. The check gives neither path a bound of its
own. Logic that decides on the capture hold, or on the core reset in
the capture drop count, reads a level copy through a ``sync_bit`` of core_clk
(``u_hold_level`` and ``u_restore`` of ``capture_core``), so that every flop
sees the change at the same edge.
The PHY interrupt and MDIO inputs come from pins, which nextpnr does not time.

The check also bounds every hop between two flops of a synchronizer to 1.0 ns,
using the detailed net timings of the report. A flop is known by its net name
and by the source file that nextpnr records for the net.

==========================  =================================  ======================  =====
Synchronizer                Source file                        Net of a flop           Flops
==========================  =================================  ======================  =====
``sync_bit``                ``rtl/lib/sync_bit.v``             ``chain[n]``            2
``reset_sync``              ``rtl/lib/reset_sync.v``           ``chain[n]``            3
``reset_sync_clocked``      ``rtl/lib/reset_sync_clocked.v``   ``chain[n]``            3
capture FIFO read pointer   ``rtl/capture/capture_core.v``     ``read_sync_1[l][b]``   2
capture FIFO write pointer  ``rtl/capture/capture_sdram.v``    ``write_sync_1[l][b]``  2
PHY interrupts              ``rtl/host/host_core.v``           ``phy_int_meta[b]``     2
==========================  =================================  ======================  =====

Every flop but the last of a synchronizer must drive exactly one load, the data
input of the next flop, and that net is the hop. The next flop itself is not
looked up by name, because synthesis often names it after the signal that the
instance drives (``synced`` of ``toggle_sync``, the output of a ``reset_sync``).
The check fails when a hop is over 1.0 ns, when a flop reaches logic or more
than one load, when a synchronizer shows a later flop but no hop from an
earlier one, as after a merge in synthesis, and when any kind of the table has
no hop at all. ``make unit-crossings`` runs it on a log and report written by
``tests/cases/crossings/make_cases.py`` with the names of a full route, once as
routed and once for each of nineteen faults, and fails unless the first passes
and every other is rejected with its own error. Eight of the faults are in the
LUT RAM reads: a descriptor read over its bound, an unlisted LUT RAM read into
another clock, a capture with no arrival, no descriptor RAM, no routed
netlist, a read address on the write clock, no period for core_clk and an
unreadable frequency line. The target also fails when an instance overrides
the flop count of ``sync_bit`` or ``reset_sync``.

nextpnr 0.11.1 has no timing arc from the write clock of a LUT RAM to its read
data, so a LUT RAM written on one clock and read without a clock by logic of
another makes no path in its report. The check finds these reads in the
routed netlist (``routed.json``). From every LUT RAM cell it follows the read
data through logic to each register input that takes it, and a register on
another clock than the write clock makes a crossing. Each such crossing must
be listed below with the read clock periods that the Clock crossings section
of the Specification chapter derives for it, from the write to the first
capture that uses the entry.

=====================  =========================================  =======  ========  =======
LUT RAM                Cell names                                 Written  Read      Periods
=====================  =========================================  =======  ========  =======
rx_buffer descriptors  ``u_rx_buffer.descriptors.*$DPRAM_COMB*``  rx_clk   core_clk  3
=====================  =========================================  =======  ========  =======

nextpnr times each read from its address, so its arrival at a capturing
register, from the register's own clock, covers the read address flip-flop,
the read port of the RAM and the logic after it. The check adds the write
clock to output delay of a LUT RAM, which the Trellis timing database of the
grade gives (0.82 ns at grade 7, 0.72 ns at grade 8) and nextpnr leaves out,
and the register's setup, and holds the sum to the listed periods of the read
clock, whose period it takes from the log. The sum overstates the delay from
the write by the clock-to-out and address route of the read address
flip-flop, and the skew between the two clock trees, which nextpnr does not
report either, is left to that margin. The check fails on a crossing that is
not listed, a read address that comes from no flip-flop of the read clock, a
register with no arrival in the report, a read clock with no constrained
period in the log, a sum over its bound, and a listed LUT RAM that the routed
netlist does not hold. LUT RAMs read on their own write clock, such as the
verdict queue entries, the port counters and ``frame_starts`` of
``rx_buffer``, are not part of the check and stay timed from their read
address only. The check bounds time alone. The logic that reads a descriptor
also sees it change while the entry is written and not yet valid, and the
bound takes for granted that this logic masks the read then without a glitch
at any capturing flip-flop, which is not checked. In the synthesized netlist
of 56610c5 the descriptors are the only LUT RAM read on another clock, 240 of
its 970 ``TRELLIS_DPR16X4`` cells (30 per port), and ``tx_buffer`` and the
capture path hold none that crosses.

Resets
------

``power_on`` in ``ipf_top`` is ``~reset_n | ~locked``, where ``locked`` is the
AND of the two PLL lock outputs. It is the only reset source of the image. The
wires ``core_reset_hold``, ``tx_reset_hold`` and ``sdram_reset_hold`` are
constant zero, and the testbench forces them to reset one domain alone. So in
the image a loss of lock of either PLL resets every domain as the power-on
reset does. The PLL models of the testbench never lose lock, so only a
power-on reset from ``reset_n`` is simulated.

=======================  ==========================  =======================  ==================================================
Reset (net)              Asserted by                 Released by              Reaches
=======================  ==========================  =======================  ==================================================
``power_on``             ``reset_n`` low or a PLL    no synchronizer          every reset below, and directly
                         unlocked                                             ``u_reset_flag_sync`` and ``u_power_on_sync`` of
                                                                              ``qspi_slave``
``core_power_on_reset``  ``power_on``                ``u_core_power_on``      sticky bits and settings of ``host_core``, bank
                                                                              state of ``table_loader``, capture drop count and
                                                                              held capture words, ``phy_reset_n``
``core_reset``           ``power_on``,               ``u_core_reset``         ``ipf_core`` through ``u_host_reset``,
                         ``core_reset_hold``                                  ``u_host_write_reset`` and one ``u_reset`` per
                                                                              lane, core side of ``capture_path``, every
                                                                              ``port_mac``
``host_write_reset``     ``core_reset``, on          ``u_host_write_reset``   ``rule_stats``
                         core_clk edges
``port_reset``           ``core_reset``              ``u_port_reset``         core side of ``rx_buffer`` and ``tx_buffer``,
                                                                              ``clock_monitor``, ``port_counters``, toggle
                                                                              destinations
``rx_reset``             ``core_reset`` through      ``u_rx_reset``           discard toggle sources
                         ``u_port_reset_rx``, or
                         ``receive_hold_rx`` of the
                         clock monitor
``rx_write_reset``       ``receive_hold_rx``, which  ``u_rx_write_reset``     ``mac_rx``, write side of ``rx_buffer``
                         every port reset also
                         sets, on rx_clk edges
``rx_base_reset``        ``core_reset`` through      ``u_rx_base_reset``      activity divider and its toggle source
                         ``u_port_reset_rx``
``tx_reset``             ``power_on``,               ``u_tx_reset``           ``tx_buffer`` of every port
                         ``tx_reset_hold``
``tx_side_reset``        ``tx_reset`` or             ``u_tx_side_reset``      read side of ``tx_buffer``, ``mac_tx``, sent-frame
                         ``core_reset``                                       request
``core_side_reset``      ``core_reset`` or           ``u_core_side_reset``    write side of ``tx_buffer``, ``tx_ready``,
                         ``tx_side_reset``                                    sent-frame count
``sdram_reset``          ``power_on``,               ``u_sdram_reset``        ``sdram_controller``, ``sdram_io``, SDRAM side of
                         ``sdram_reset_hold``                                 ``capture_path``
``hold`` (capture)       ``sdram_reset``             ``capture_core.u_hold``  capture FIFO write side, ring pointers,
                                                                              ``RING_WRITE``, core side of the host read buffer
transaction state        ``qspi_cs_n`` high          falling edge of          phase, count, address and output enable of
                                                     ``qspi_cs_n``            ``qspi_slave``
``core_running`` low     ``core_reset``              with ``core_reset``      reset flag and ``core_up`` of ``qspi_slave``
=======================  ==========================  =======================  ==================================================

Every reset but ``rx_write_reset`` and ``host_write_reset`` clears its flops
asynchronously and needs no clock to assert. Those two act on clock edges
only, because the logic they reset writes a memory whose contents outlast the
reset, and a reset without a clock could cut a write at a partly cleared
address or enable. ``rx_write_reset`` resets the MAC and the write side of the
receive FIFO, whose packet RAM and descriptor LUT RAM still hold the frames
that the drain reads after a clock loss. It asserts at the third rx_clk edge
after the hold and is released with ``rx_reset``. A receive clock that has
stopped leaves the MAC and the write side as they were until RXC runs again,
and the hold outlasts that, because it ends only after the clock monitor has
found two good check windows. ``host_write_reset`` resets ``rule_stats``, whose
counts outlast every reset. It asserts two or three core cycles after the core
reset and is released at the same edge as ``host_reset``.

The transaction state of ``qspi_slave`` is released by the falling edge of chip
select without a synchronizer, and the host's select-to-clock setup is its
recovery time. ``power_on`` reaches only ``u_reset_flag_sync`` and
``u_power_on_sync`` of ``qspi_slave``, also without a synchronizer, so SCK must
be idle while ``reset_n`` rises and the PLLs lock. The request toggle, the held
request and clear and the acknowledge synchronizer of ``qspi_slave``, and the
request synchronizer and the response of ``host_core``, have no reset at all,
so a host request in flight at a power-on reset is answered after it (Host
interface chapter).

Reset recovery and removal are timed by nextpnr on every route. It times the
LSR input of a flip-flop as a register input of that flip-flop's clock, with
the LSR setup and hold of the device's timing data, whether the reset is
synchronous or not, so every release from a reset synchronizer into its own
domain is checked against that domain's clock. A path into an LSR input from
a flip-flop of another clock is a crossing and is held to its clock pair's
bound by ``scripts/check_crossings.py`` (Checks). Only two releases are left
untimed by design: ``power_on`` into ``qspi_slave``, which is released while
SCK is idle, and the falling edge of ``qspi_cs_n``, whose
recovery time is the host's select-to-clock setup.

What each reset does to its domain and what the neighbouring domains see are
given in the Resets section of the Specification chapter.

Power-up order
--------------

The board must hold ``reset_n`` low while the supplies and ``ref_clk`` settle,
and at least for the reset pulse that the PHYs ask for, because
``phy_reset_n`` follows it and adds at most the PLL lock time and three core
cycles. After configuration the image goes through the following steps.

1. ``power_on`` is asserted while ``reset_n`` is low or either PLL is unlocked.
   Every domain is held in reset, ``phy_reset_n`` is low, ``sdram_cke`` is low
   with the SDRAM deselected, ``qspi_io`` is released outside a transaction
   and ``host_irq_n`` is high.
2. When ``reset_n`` is high and both PLLs have locked, ``power_on`` falls. The
   core, transmit and SDRAM resets are released three edges of their own clocks
   later, and ``phy_reset_n`` rises with the core reset.
3. Each receive side stays in reset until its clock monitor finds the receive
   clock good, two check windows of 4,096 core cycles (105 us at 78.125 MHz)
   after the core reset ends if RXC is already running. The port then takes the
   first frame that starts after an idle gap.
4. The SDRAM controller waits at least 100 us with CKE high, then precharges,
   refreshes twice and loads the mode register. Capture records are dropped and
   counted until ``initialized`` has crossed into core_clk.
5. The host can access registers once the core reset has ended. The slave
   sends no request before the second SCK edge after ``power_on`` falls, and a
   request that was in flight at the reset is answered failed and sets
   ``request_failed``. Frames are dropped with ``kind`` 3 until the first
   commit of a table image completes.

The order of steps 3 and 4 is free. A PLL that loses lock later sends the whole
image back to step 1, which clears the tables and restarts the PHYs.

Checks
------

``make pnr-check-N`` runs ``scripts/check_crossings.py`` on the routed design
with the bounds above, and ``scripts/check_rx_clock_routes.py`` on the receive
clock paths of ports 6 and 7, and ``make release`` runs both on every seed.
Their figures for each release are in the status section of the README.
The LUT RAM read bound has run on ``make lutram-probe`` (``runs/lutram-probe``),
two port MACs routed out of context at grade 7, and on the grade 7 full route
of 56610c5 on seed 5, where the worst of 488 captures takes 11.20 ns of its
37.5 ns at 80 MHz.

``make test-memory-resets``, part of CI, runs
``scripts/check_memory_resets.py`` on the Yosys netlist of ``ipf_top`` before
mapping, with the hold wires taken as inputs so that a reset of each domain
alone is seen. It traces the write enable, address and data of every memory
back to the flip-flops that drive them. A write port that a flip-flop with an
asynchronous reset reaches is a fault when a reader of the memory runs on
through that reset, or when the memory is declared to keep its contents
through every reset, as the rule statistics counts are. The cases that are
safe for another reason (registers that change only on a commit, capture jobs
dropped while the SDRAM side is held, and capture FIFO words written past the
committed entries) are declared in ``mk/memory_resets.mk`` with their reasons.
The target first runs the check on two small designs in
``tests/cases/memory_resets`` and fails unless ``pointer_bad`` is rejected on
its queue address and its counts enable and ``pointer_good`` passes.
