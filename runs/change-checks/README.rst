Checks of single changes
========================

The checks below were run by hand, or by CI, on one change each before
release 1.0, and the release does not repeat them in that form. Each names the
commit it ran on. The release figures are in the Release runs record, and the
review findings that several of them cover are in the Design review chapter.

Top-level testbench in CI
-------------------------

``make sim`` in CI on 48623f8 ran ``short``, ``mdio`` and ``statistics`` at
81.25 MHz with the SDRAM model and a PHY management model on the pins.

==============  ======  ====  ==============  ==============
Scenario        Frames  Lost  Checks passed   Worst latency
==============  ======  ====  ==============  ==============
``short``       903     0     16,146          1.986 us
``mdio``        464     0     12,461
``statistics``  690     0     15,839
==============  ======  ====  ==============  ==============

``make test`` in CI on the same commit passed every unit test. It runs the
testbench of every unit, among them rule statistics, the SDRAM controller
against the SDRAM model, the capture path against the real controller with 4-
to 20-word records, host reads and the flush bench, the gatherer with the real
receive MAC and buffer (``unit-lane-cancel``), the MDIO master at 90, 81.25
and 80 MHz, the host interface with ``rule_stats`` in the bench and reads
during the power-on reset, and the classifier. It also runs the crossing
check, the merged register search, the unit size count and the release
summary on faulty inputs.

Compiler and model
------------------

``make unit-compiler unit-model`` on 4210b01, whose compiler, model and tests
are those of 3380b27, passed 99 and 44 tests. ``test_capacity_2048`` and the
refusal message of ``ipfc`` run by hand on 3380b27 give 1,832 of 2,048 rules
placed before the refusal, and 1,800 of 1,800 placed for the reference set
(DR-10).

Key select in slot groups (0736e27)
-----------------------------------

The select reads the field vector in four groups of six slots, each with its
own picks and a kept 64-bit partial, with the cycle behaviour unchanged. On
the RTL of 0736e27 the following passed by hand: ``unit-classify``,
``test-key-slots``, ``four-state-classify``, ``sim``, ``unit-lane-model``,
``merged-registers`` (107 groups, none that must stay apart), ``ooc-classify``
(160.95 MHz), the six ``fullrate`` phases with the figures of 3380b27 (1.850,
2.746, 2.746, 1.322, 1.195 and 1.315 us, 0 lost), ``sim-review`` (31 of 31,
worst 3.688 us), ``tb-coverage`` (97.6% of 2,786 lines), ``four-state-top``
and ``netlist-smoke`` (823 frames, 0 lost, 1,669 checks). ``make unit-sizes``
counted 53,101 LUTs and 36,371 flip-flops. The routes are runs 35 and 35b of
the Full-size place and route record.

SDRAM controller flag from its state (2388688)
----------------------------------------------

``initialized`` follows the controller's state, one cycle after the mode
command. On 2388688 ``unit-sdram`` and ``unit-sdram-power-up`` (23,258
checks, 0 failures, 0 model violations), ``unit-sdram-planted``,
``unit-capture`` with the flush bench and ``ooc-sdram`` (141.3 MHz against
134 MHz) passed, and so did the top-level ``short``, ``sdram_reset``,
``capture_flood`` (1,064 flagged, 455 records, 609 drops), ``capture_reset``
(96 flagged, 88 records, 8 drops), ``worst_case`` (3.034 us) and
``core_reset``.

Capture path findings
---------------------

``RING_READ`` writes around a capture flush (DR-32). A write at every core
cycle from two before to four after the ``ring_flushed`` pulse is either
cleared by the flush or restarts the read buffer at its value, and every
capture word after it is the ring word at the host's position
(``make unit-capture-flush``, in ``make test``, on 875ed79 and 03e9e7e).

Capture losses in a core reset (DR-33). ``capture_reset`` cuts flagged
260-byte frames with a core reset and requires exact drops. It failed on
5964fb0 (96 flagged, 90 records, ``CAPTURE_DROPS`` 0) and passes on 1466219
and c11cee2 with ``CAPTURE_DROPS`` 6, with ``make unit-capture`` passing as
well.

Resets without a clock (DR-35). ``make review-reset-data`` found 12 edge
detectors (5 on the capture hold, 7 on the core reset's restore flag) and 106
bits deciding on the hold on e18e1e8, and none on 03e9e7e, where the hold and
restore flag reach ``capture_core`` logic through ``sync_bit`` copies. On
3380b27 after the release it reports 593 nets set by a reset, 68 of them
resets, and 0 edge detectors, and passes. ``unit-capture``,
``unit-capture-flush``, ``sdram_reset``, ``capture_flood`` and
``capture_reset`` pass.

Early window gather
-------------------

Before the gatherer read windows while their frames arrive, the latency sum
of the Specification chapter held a round robin behind whole windows, an own
window read after the commit and a forwarder that waited for a whole window
on its read port, three terms that took 165 of its 383 cycles. With the early
gather the extractor carries the serialization of four frames that commit
together, in the 102 cycles of the other three ports.

Host reads during the power-on reset (2b67d7a)
----------------------------------------------

Every word reports ``in_reset`` (0x04) with zero data. The ``power_on_reset``
scenario of ``unit-host`` failed with 10 checks before the change and passes
on 2b67d7a.

Merged registers
----------------

``make merged-registers`` (ab20a19) lists the registers that synthesis merges
into one flip-flop. It reported none of the registers that must stay apart on
f67cccf. Run by hand on the release netlist of 3380b27 it lists 101 merged
groups and on c93e47b 107, in both cases none of the registers that must stay
apart. It runs in neither CI nor the release.
