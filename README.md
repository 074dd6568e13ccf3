# delos-ipf

delos-ipf is the FPGA image of an eight-port gigabit inline packet filter on a
Lattice LFE5U-85F, speed grade 8, in the CABGA756 package. Four network
segments each pass through a pair of RGMII ports, one on the left edge of the
device and one on the right, and a frame received on one port of a pair is
sent out of the other only when the classifier allows it. The header of every
frame is walked by a parse graph that the host loads over QSPI, the fields it
extracts are looked up in a hash classifier of 2,048 entries, and the verdict
forwards or drops the frame. The RTL is Verilog, built with Yosys and
nextpnr-ecp5.

## Documents

| Chapter | Contents |
|---|---|
| `doc/specification.rst` | design, derived sizes and margins, clock and reset plan, crossings, I/O budgets |
| `doc/formats.rst` | parse and classification semantics, table image, register map, QSPI framing, capture record |
| `doc/microarchitecture.rst` | module boundaries and the signals between units |
| `doc/interface.rst` | what is seen at every pin and register, and the outcome where requests meet |
| `doc/pins.rst` | pin and bank plan |
| `doc/clocks.rst` | clocks, PLL settings, crossings by synchronizer instance, resets and the power-up order |
| `doc/floorplan.rst` | regions, locked block RAM sites and the scripts that place and lock cells before routing |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/models.rst` | Murphi models of the bank swap, the host handshake, the capture ring and the early window gather |
| `doc/compiler.rst`, `doc/model.rst` | table compiler and bit-exact reference model |
| `doc/mac.rst`, `doc/host.rst` | port MAC, host interface and MDIO master internals |
| `doc/stats.rst`, `doc/sdram.rst` | rule statistics, SDRAM controller and capture path |
| `runs/` | records of the timing and full-size runs |

## Building and testing

The test command is `bash .ci/run`. It installs any missing tool from Debian,
then runs `make lint`, `make test` (unit tests of every unit, the compiler and
the model), `make sim` (the short top-level testbench against the reference
model), `make mutants` (planted faults that the checks must catch) and, in
parallel with these, `make synth` and `make pack` on the whole design. It ends
with a line `N passed, N failed`.

| Target | What it runs | In CI |
|---|---|---|
| `lint` | Verilator lint of the whole design and of each unit, pin plan check, flow settings check | yes |
| `test` | unit testbenches, compiler and model unit tests, smoke tests | yes |
| `sim` | top-level testbench, scenarios `short`, `mdio` and `statistics` | yes |
| `mutants` | planted faults of `tests/mutants.tsv` | yes |
| `synth`, `pack` | `synth_ecp5 -nowidelut` of `ipf_top`, nextpnr pack with the pin plan | yes |
| `pnr-check-N` | place and route on seed `N`, then the timing, crossing, receive clock and SDRAM DQ route checks | no |
| `place-N` | placement alone on seed `N`, with estimated core_clk paths, a congestion map and a picture | no |
| `release` | out-of-context timing of each unit, the receive clock and SDRAM DQ route probes, planted faults of the host and MDIO units, review scenarios, full-rate simulation, coverage, `four-state-top`, `netlist-smoke` | no |
| `model` | Murphi models of `doc/models.rst`, with Rumur | no |

The tools are those of the machine image: Yosys 0.69 with its ECP5 flow,
nextpnr-ecp5 0.11, Verilator 5.046, Icarus Verilog 13, g++ 12 and Python 3.
`make model` needs Debian's `rumur` package, and the placement pictures of
`runs/` are drawn by `scripts/placement_png.py` with the standard library.

## Status

Each figure below names the run and commit that made it, and the runs are
recorded under `runs/`. The RTL changed last in 875ed79, which restarts the
capture read buffer on a `RING_READ` write in the cycle after a flush (DR-32),
a change of one condition in `capture_core`. Before that it changed in
8c133d6, which lets the extractor read the next frame's last beat while the
classifier releases the field vector, after the timing work on the gatherer,
parser lane, port counters, host core, capture writer, forwarder and extractor
of 5446bac. The full-rate, coverage, netlist and out-of-context figures below
were made on 9a9d749, whose RTL is that of 8c133d6, and the full-size routes
of run 24 are of 9a9d749 too. CI, the review scenarios and the four-state run
were repeated on the final RTL, as each row says. "Pass" in the review table
of `doc/design_review.rst` refers to these trees.

### Met

| Item | Figure | Run |
|---|---|---|
| CI from a clean clone with an empty `HOME` | 6 steps passed, 0 failed, 6 minutes 23 seconds from the clone to the last line | `env -u HOME CI=true bash .ci/run` on d6b394d |
| Worst-case latency within 4 us by construction | the Specification chapter's sum is 272 core cycles, 3.05 us at 90 MHz, and 273 cycles, 3.44 us at 80 MHz; the sum holds down to 71.2 MHz and the host bus to 76.9 MHz; `worst_case` (lane 1's four ports committing 260-byte frames of 24 headers with four profiles together, parser slots full) measures 2.741 us against the 3.046 us bound, and checks that its derived sum equals the section's total | Latency section; `make sim-review` on 9a9d749 and d6b394d |
| Lane load at 64 bytes with four profiles (DR-30) | verdicts at least 9 cycles apart in both lanes, 53.6 MHz of need, margin 1.68 at 90 MHz and 1.49 at 80 MHz; every PHY 15,000 ppm fast for 2 ms, 24,160 frames, 0 lost, receive FIFOs flat at 14.6 to 17.9 words | `drift_64`, `runs/fullrate` run 34 on 9a9d749 |
| Short top-level testbench against the model, with the SDRAM model and a PHY management model on the pins | `short`: 903 frames, 0 lost, 16,145 checks passed, worst latency 1.843 us, 184 capture records of 184 flagged frames read back and compared; `mdio`: 12,460 checks; `statistics`: 15,846 checks, 2,048 rules read and compared | `make sim` in CI on d6b394d |
| Review scenarios | 30 of 30 pass: `order`, `swap_refuse`, `clock_stop`, `discard_counts`, `core_reset`, `tx_reset` (worst latency of all, 3.688 us), `drift`, `corners`, `sdram_reset`, `capture_flood` (1,064 flagged, 456 records, 608 drops counted exactly, 2.754 us), `worst_case`, and nineteen early gather scenarios for the cancels, clock stops, swaps and DR-17 to DR-24; port counters compared after every core and transmit reset | `make sim-review` on 9a9d749 and d6b394d |
| Full-rate run at 90 MHz core clock, all eight ports at line rate | 13,661 frames, 0 lost, 282,968 checks passed, worst latency 1.850 us | `make fullrate` on 9a9d749 (`runs/fullrate`, run 29) |
| Lane load worst cases, all eight ports at line rate for 2.5 ms each | 253-byte frames 2.746 us, deepest parse at 244 bytes 2.746 us, four profiles at 64 bytes 1.322 us, 0 lost in each | runs 30 to 32 on 9a9d749 |
| Transmit FIFO level under drift (DR-1) | at 15,000 ppm every port reaches 176 words at 0.785 to 0.806 ms (0.868 ms computed) and holds a mean of 186.9 to 187.1 words against the 192-word threshold; at 200 ppm (`drift`) 0 lost | run 33 and `make sim-review` on 9a9d749 |
| Line coverage of the RTL by the testbench | 97.4% of 2,714 Verilator line points over eleven scenarios, limit 90% | `make tb-coverage` on 9a9d749 |
| Unit tests | every unit test of `make test` passes, among them rule statistics (5.15 M cycles, 3.3 M updates, 1,177 core resets, 864 clears with a reset around their answer), SDRAM controller against the SDRAM model (98.40% on sequential writes), capture path against the real controller, MDIO master at 90 and 80 MHz, host interface with `rule_stats` itself in the bench (457,957 checks in 16 scenarios, among them a clear answered across every core reset position with lane hits, DR-25, and a capture take cut by a core reset, DR-26), classifier (error pulse queue cycle-exact with the 128 threshold) | `make test` in CI on d6b394d |
| Unit tests of the compiler and the model, written from the specification | 99 and 44 tests pass, 35 planted faults caught by `unit-tests-selfcheck` | `make unit-compiler unit-model` on 4210b01 |
| Compiler refuses 2,048 rules, places the 1,800-rule reference set (DR-10) | 1,832 placed before the refusal, 1,800 of 1,800 placed | `test_capacity_2048` |
| Parser lane alone at 120 MHz (DR-9) | 128.42 MHz on the committed seed 2, 121.40, 123.20 and 129.15 MHz on seeds 1, 3 and 4 | `make ooc-parser` on 9a9d749 (`runs/ooc-parser`, step 18) |
| Other units alone, a third above their clocks | lane logic 137.48 and 135.94 MHz (seeds 1 and 2); port MAC 220.8, 197.0 and 194.1 MHz (rx, tx, core); classifier 150.3 MHz; rule statistics 168.7 MHz; MDIO master 254.9 MHz; SDRAM controller 151.0 MHz; capture writer 133.1 and 137.5 MHz (core and SDRAM sides); host 192.8 and 179.9 MHz (qspi and core) | `make ooc-*` on 9a9d749 |
| Clock crossings in a routed design | `check_crossings` passes: every bound met, the SDRAM crossings at 1.87 to 1.95 ns against 10.0 ns and the capture clock transfer at 1.85 ns against 5.5 ns, all 382 synchronizer hops at 0.96 ns or less (run 19 had 8.64 ns and 124 hops over 1.0 ns before the synchronizer step) | run 20-2 on 98ee56f (`runs/pnr-full`), the last routed netlist |
| Receive clock routes of ports 6 and 7 (DR-14) | 0.575 ns in the routed design, inside 0.45 to 1.05 ns | runs 19-5, 19-2 and 20-2 |
| `RING_READ` writes around a capture flush (DR-32) | a write at every core cycle from two before to four after the `ring_flushed` pulse is either cleared by the flush or restarts the read buffer at its value, and every capture word after it is the ring word at the host's position | `make unit-capture-flush` (in `make test`) on 875ed79 |
| SDRAM pin stage | 24 output registers and 32 DQ capture registers in I/O logic, 32 separate DQ enables; the DQ write data and enables, which leave from fabric flip-flops, held by the floorplan within 18 columns of their pads, worst routes 2.184 and 1.045 ns against the 3.1 ns setup margin in the pin stage alone | `make pins-sdram`, `make sdram-io-probe` on 9a9d749 |
| Pin plan | 168 pins, banks and I/O standards checked against the device database | `make pincheck` |
| Four-state run of the whole design (Icarus) | no unknown output pin or control signal in 120,000 samples over 60 us after every reset is released; a planted reset fault is caught | `make four-state-top` on 9a9d749 and d6b394d |
| Netlist smoke test | scenario `short` on the synthesized `ipf_top` at the pins: 823 frames, 0 lost, 1,669 checks passed, worst latency 1.777 us | `make netlist-smoke` on 9a9d749 |
| Planted faults | 10 of 10 caught in `make mutants`; 37 of 37 in the host interface, among them the subtraction issued after the lane hits | `make mutants` in CI on d6b394d; `make unit-host-planted` on 9a9d749 |
| Protocol models | bank swap 813 states, host handshake 1,008, capture ring with the core side's decision stage, reservation pointers and job queues 3.60 M, early window gather 23.9 M checked in three parts of 3.9 M to 6.4 M, each 16 to 37 s of its 300 s limit, no error; 21 faulty variants rejected | `make model` on eed076c |

### Known issues

1. **core_clk misses 90 MHz in every full-size route.** Three attempts, each
   fixing the worst path of the one before, missed it. Run 18b reached 72.61
   MHz (worst path the parser's result hand-off), run 19 73.08 and 76.83 MHz on
   seeds 5 and 2, and run 20-2, the complete design with the statistics, SDRAM,
   capture and MDIO units on 98ee56f, 81.51 MHz, which is still the best routed
   figure. Its worst path, the port counters' read-and-clear into a counter
   RAM's write data (12.27 ns, 9.80 ns of routing), is now split over two
   cycles, and its sdram_clk miss (97.25 MHz against 100, from a capture FIFO's
   unregistered block RAM read) is fixed by a registered head entry. A fourth
   round cut every path of run 21's placement above 11.1 ns outside the parser
   units, each unit timed alone before and after (`runs/pnr-full`, runs 22 to
   24). The placements of run 24 (9a9d749) estimate core_clk at 75.48 to 89.04
   MHz on seven seeds and 83.70 MHz on the committed seed 2, the best of any
   run, where run 21 estimated 71.91 and 74.43 MHz; on seed 2 only the parser
   units' select loop (key word, match tree, next node, fetch node) lies above
   11.0 ns, at 12.54 ns. In every route most of the worst path is routing in a
   die that is 74% full. Every other clock met in every finished route, and no
   hold violation was reported.
2. **No full route of the released RTL has finished.** Run 22 (2786f68, the RTL
   of d72646b with the capture head entry registered) stopped at the flow's
   three-hour limit on seed 5 at iteration 2,540 with 891 overused wires, its
   best 335 at iteration 1,924. Run 24 (9a9d749, seeds 1 to 7) was still in
   router2 when this record was written, after about two hours, with its fewest
   overused wires between 448 (seed 6, iteration 986) and 5,023 (seed 4), each
   seed rising and falling again, where run 20-2 reached none at iteration
   2,003. The placement's congestion estimate puts the hottest tiles on the
   block RAM row at y = 22, and the parsers' nets carry most of their load
   (`runs/pnr-full`, run 24). So the released RTL has no routed timing figure,
   the crossing and receive clock checks have passed only on run 20-2's
   netlist, and the new check of the SDRAM DQ output routes has run only on the
   pin stage alone. The RTL changed once more after 9a9d749, in one condition
   of `capture_core` (875ed79).
3. **The design is over its LUT estimate.** The whole design packs to
   62,702 TRELLIS_COMB (74%), 37,928 flip-flops, 968 LUT RAMs and 162 of 208 DP16KD in CI on d6b394d, against the plan's 49,700 LUTs. The early
   window gather added about 4,100 and the statistics, SDRAM, capture and MDIO
   units about 5,200 to the 52,858 of f8f484b.
4. **The two-cycle select loop did not close.** It reached 71 MHz out of
   context, so the lane runs three units with three-cycle loops and nine frames
   in flight. The lane resolves three transitions per cycle while every slot
   walks, and 2.54 per cycle measured over 600 frames of 24 transitions,
   including the start and hand-off of each frame (`unit-parser`). In the full
   placements of runs 23 and 24 this loop (key word, match tree, next node,
   fetch node) and the fetch node's length window address are the worst
   estimated core_clk paths, 11.3 to 12.8 ns.
5. **Grade 7 has not been closed.** The parser lane alone reaches 115.33 MHz
   at `--speed 7` on c768f84 (seed 2), 44% above an 80 MHz core clock, against
   its 120 MHz target, with the key window's block RAM output into the key word
   register worst (8.67 ns). The latency sum is 273 cycles (3.44 us) at 80
   MHz, and every lane load has a margin of at least 1.28 there. The top level
   passes `CORE_CLK_KHZ` to the clock monitors and the MDIO divider, and the
   MDIO unit test runs at 80 MHz, but no grade 7 image, PLL setting or
   simulation exists.
6. **Release items not yet run:** four routed seeds of one netlist with every
   clock met. The netlist run checks at the pins only, with a block RAM model
   written for it because the installed Yosys models DP16KD as a black box. No
   bitstream is kept.
7. **DR-27 is open.** With 4-word records (snap length 0) and a `RING_READ`
   write after each record, the host read buffer's restarts leave capture
   writes 2.32 Gb/s against the 2.73 Gb/s of the Bandwidth section. The 70%
   floor of the requirements still holds.
8. **Stale capture jobs can go uncounted.** After an SDRAM reset, the SDRAM
   chapter says the jobs still queued are dropped and counted, but a core reset
   that comes before the copy reaches them clears them without a count, as the
   chapter's core reset row allows. The two statements are not yet reconciled.
   One term of the capture decision (`nearly_full`) changes no decision in the
   model and was left in.
9. **The capture writer's SDRAM side** meets its out-of-context target by 3.5
    MHz (137.5 MHz against 134).
10. **Three planted faults in the early gather went uncaught** by the top-level
    scenarios. Without the DR-17 guard the descriptor never got far enough
    ahead of the published pointer in this RTL's timing to need it, and the
    other two (the reading flag limited to open windows, and the stage-2 flag
    of the window clear) are equivalent in this RTL. They are not in
    `tests/mutants.tsv`.
11. **MDIO writes cut by a core reset** are completed with ones by the PHY,
    since the PHY never sees the reset (Host interface chapter, MDIO master).
    The host must restore the PHY registers it relies on after a core reset.
12. **Shorter paths left as they are.** The host's counter read index reaches
    all eight ports' counter RAMs through a decode that synthesis shares between
    them (10.18 ns estimated in run 21); per-port copies need a change in
    `ipf_core`. The classifier's key select keeps a 4.3 ns route across the
    field vector, and removing it would add a cycle. Synthesis merges identical
    flip-flops that are not kept, which made one subtraction register serve all
    eight port counters until it was kept per port; the rest of the design was
    not searched for such merges. The early gatherer's window reads (10.62 ns
    estimated in run 21) would need a cycle of the read pipeline, and so of a
    latency term. Synthesis warns about integer loop variables driven from
    several processes in the capture path, the gatherer and the parser lane.
13. **`make model` runs close to its limit.** The early window gather model
    took 282 s of its 300 s limit on a loaded machine (214 s on f1d41df), so a
    busier machine can fail it. It is not part of CI.
