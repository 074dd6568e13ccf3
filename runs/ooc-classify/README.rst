Classifier timed out of context
===============================

The classifier is placed and routed alone by ``make ooc-classify`` on the
LFE5U-85F, grade 8, CABGA756, with the static placer, seed 1 and a 120 MHz
target on ``clk``. The target is a third above the 90 MHz core clock, and the
target fails if nextpnr misses it or if its report names no clock.

Pipeline
--------

A lookup passes one register stage per step. From run 7 a profile takes two
cycles in the hold and key stages, key slots 0 and 1 and then 2 and 3. From
run 8 the classifier reads the field vector in place, starts a frame in the
first cycle in which it is presented to an idle classifier and takes it in
the second half of its last profile, so a frame with ``n`` enabled profiles
(one for a frame with none or with an exception) is taken ``2n`` cycles after
it is presented. No frame is started while 128 or more ``ecc_corrected`` or
``ecc_double`` pulses wait to be paced out, which only a table full of errors
brings about. Up to run 6 a lookup issued every cycle.

=========  ==================================================================
Stage      Work
=========  ==================================================================
hold       token held, profile record read from LUT RAM
key        two 24-to-1 field selects and masks per cycle, 17-byte key after two
hash       CRC-64 XOR network
read       block RAM address ``{bank, h1}`` and ``{bank, h2}``
entry      block RAM output registered in the fabric
syndrome   syndrome and overall parity of the four entries
match      correction, tag and profile compare, fallback action read
verdict    first hit of the lookup, first hit of the frame
=========  ==================================================================

``verdict_valid`` rose 8 cycles after the handshake for a frame with one
lookup and 11 cycles after it with four up to run 6, as measured by
``unit-classify``. On f48f4c5 the same bench measures 9 to 15 cycles.

Runs
----

=====  =======  ====  ==========  ============  ==========  ======  ==========
Run    Commit   Seed  Fmax (MHz)  TRELLIS_COMB  TRELLIS_FF  DP16KD  LUT RAM
=====  =======  ====  ==========  ============  ==========  ======  ==========
1      e67b1b4  1     110.34      5,372         2,402       16      59 DPR16X4
2      0b61180  1     147.47      5,401         2,410       16      59 DPR16X4
3      30fac68  1     152.14      5,180         2,458       16      59 DPR16X4
4      30fac68  2     151.81      5,180         2,458       16      59 DPR16X4
5      55cb774  1     154.27      5,196         2,458       16      59 DPR16X4
6      64daefe  1     148.85      5,130         2,459       16      59 DPR16X4
7      f48f4c5  1     141.74      3,865         2,370       16      59 DPR16X4
8      f8f484b  1     152.74      3,867         1,594       16      59 DPR16X4
9      0736e27  1     160.95      3,931         1,643       16      59 DPR16X4
=====  =======  ====  ==========  ============  ==========  ======  ==========

Run 9 builds the key select as four slot groups of six field slots, each with
its own copy of its slots' picks and a kept 64-bit partial result that the
key ORs together, so that the full floorplan can place the groups apart. The
cycle behaviour is unchanged. Its critical path is the CRC network again,
6.21 ns with 4.56 ns of routing.

Run 8 reads the field vector in place, without the 768-bit hold register. Its
critical path is again the CRC network, 6.55 ns with 5.07 ns of routing.

Run 7 selects two key slots per cycle. Its critical path runs from the half
register through the profile advance and the pending-set update into
``hold_last``, 7.05 ns, and it packs to 1,265 fewer TRELLIS_COMB than run 6.

Run 1 failed::

    ERROR: Max frequency for clock 'clk': 110.34 MHz (FAIL at 120.00 MHz)
    Info: 1.65 ns logic, 7.41 ns routing

Its critical path ran from the pending-profile register through the
``hold_last`` compare, ``fv_ready``, ``accept`` and a three-LUT priority
encoder into the read address of the profile LUT RAM, seven LUT levels in
9.06 ns. The fix registers a last-profile flag beside the pending set, the
first enabled profile of each bank and the next record address of the held
frame, so ``accept`` and one address multiplexer are all that remain in front
of the LUT RAM.

Run 6 is the current design. Runs 3 and 4 (seeds 1 and 2,
``CLASSIFY_SEED=2`` for run 4) lack the power-up value of the profile enables,
and run 5 lacks the hold on ``fv_ready`` while an error pulse queue holds 128
or more. In all four the critical path is the CRC network, which ABC maps
seven or more LUTs deep while sharing terms between result bits::

    Info: Max frequency for clock 'clk': 148.85 MHz (PASS at 120.00 MHz)
    Source hash.key_TRELLIS_FF_Q_116.Q -> Sink hash_value_TRELLIS_FF_Q_61.DI
    Info: 1.65 ns logic, 5.06 ns routing

Resources
---------

Run 6 uses 5,130 LUT4 sites (of them 236 in the 59 LUT RAMs of the profile
and action tables) and 59 RAMW slices, against a budget of about 3,500 LUTs
per classifier. Synthesis alone gives 4,750 LUT4 cells, of which the parts
synthesized separately account for these:

==========================================  ======
Part                                        LUT4
==========================================  ======
field select, 4 x 32 bits of 24-to-1        2,104
CRC-64 over 136 bits                        1,160
SECDED check of four entries                916
read-first logic around the block RAM       328
profile write decode, control, verdict      242
==========================================  ======

The field select alone is 16.4 LUT4 per bit, which is close to the least a
24-to-1 multiplexer takes in LUT4 cells without wide multiplexers. The budget
can only be met by selecting fewer fields per cycle. Two key slots per cycle
take a frame with four profiles in 8 cycles, against the 15 cycles between
frames of the worst case. That was done in run 7, after the full-size runs
showed the four-slot select as the most congested part of the die.

Block RAM is as budgeted, 16 DP16KD for the 4,096 entries of both banks,
as four 1,024 x 72 memories (one per entry place of a lookup). The shared
``ram_sdp`` wrapper returns old data when a read and a write meet on one
address, and Yosys keeps that behaviour with a registered copy of the write
and an address compare beside each memory, 82 LUT4 and 156 FF for each
1,024 x 72. The classifier never reads the bank that is being written, and a
copy of the wrapper with the ``no_rw_check`` attribute on its memory maps to
the four DP16KD alone.

Shorter pipelines
-----------------

The classifier adds 8 to 11 cycles to the latency of a frame. Removing
registers from the hash and block RAM stages was tried in the working tree
and dropped:

=====================================================  =======  ==========  ================================
Variant                                                Cycles   Fmax (MHz)  Limiting path
=====================================================  =======  ==========  ================================
no hash register and no block RAM output register      6 to 9   106.28      DP16KD output, 4.26 ns, into
                                                                            the syndrome XOR
no hash register                                       7 to 10  126.69      CRC into the DP16KD address,
                                                                            7.89 ns
no hash register, bucket bits of the CRC kept apart    7 to 10  110.10      CRC through the read-first
                                                                            address compare
overall parity finished in the compare stage           8 to 11  139.22      CRC, with 40 more LUT4 and
                                                                            68 more FF
=====================================================  =======  ==========  ================================

Only the variant without the hash register meets 120 MHz, and its margin of
5 percent was judged too thin to carry into the placement of the whole
design, so the hash register stays. The whole design was not placed with it.

Not checked
-----------

Hold time is not analysed by the out-of-context run.
The 120 MHz figure covers paths inside the unit. Its inputs and outputs are
unregistered boundary ports here, and ``fv_valid`` and ``fv_token`` reach the
profile LUT RAM address through the accept logic and the address multiplexer,
so the extractor must drive them from registers, as it does now.

Grade 7
-------

Run 10 is ``make ooc-classify`` on 56610c5 at the grade 7 default of the flow
(``--speed 7 --freq 106.7``, a third above the 80 MHz core clock), seed 1, with
the classifier RTL of run 9. It passes::

    clk: 138.3 MHz, target 106.7 MHz
    DP16KD: 16 of 208
    TRELLIS_COMB: 3931 of 83640
    TRELLIS_FF: 1643 of 83640
    TRELLIS_RAMW: 59 of 10455

=====  =======  ====  ==========  ============  ==========  ======  ==========
Run    Commit   Seed  Fmax (MHz)  TRELLIS_COMB  TRELLIS_FF  DP16KD  LUT RAM
=====  =======  ====  ==========  ============  ==========  ======  ==========
10     56610c5  1     138.31      3,931         1,643       16      59 DPR16X4
=====  =======  ====  ==========  ============  ==========  ======  ==========

The critical path is the CRC network again, from the key register through six
LUT levels into ``hash_value``, 7.23 ns with 5.52 ns of routing. The margin is
30% over the target, against 34% of run 9 on grade 8 (160.95 against 120 MHz).
The target gave the same figures again on c1bcd4e, whose classifier RTL is
the same.
