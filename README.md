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
| `pnr-check-N` | place and route on seed `N`, then the timing, crossing and receive clock checks | no |
| `place-N` | placement alone on seed `N`, with estimated core_clk paths, a congestion map and a picture | no |
| `release` | out-of-context timing of each unit, review scenarios, full-rate simulation, coverage, `four-state-top`, `netlist-smoke` | no |
| `model` | Murphi models of `doc/models.rst`, with Rumur | no |

The tools are those of the machine image: Yosys 0.69 with its ECP5 flow,
nextpnr-ecp5 0.11, Verilator 5.046, Icarus Verilog 13, g++ 12 and Python 3.
`make model` needs Debian's `rumur` package, and the placement pictures of
`runs/` are drawn by `scripts/placement_png.py` with the standard library.

## Status

Each figure below names the run and commit that made it, and the runs are
recorded under `runs/`. The RTL changed last in 34762c1, which registers the
capture FIFO's head entry on the SDRAM side, and CI, `capture_flood` and
`sdram_reset` pass on it. Before that it changed in d72646b, which merged the
early window gather, and every other simulation figure below was made on
d72646b. The full-size routes are of earlier netlists, as each row says.

### Met

| Item | Figure | Run |
|---|---|---|
| CI from a clean clone with an empty `HOME` | 6 steps passed, 0 failed, 5 minutes 0 seconds | `env -u HOME CI=true bash .ci/run` on dafb35b |
| Worst-case latency within 4 us by construction | the Specification chapter's sum with the early window gather is 273 core cycles, 3.06 us at 90 MHz, and 274 cycles, 3.45 us at 80 MHz; the latency sum holds down to 71.5 MHz and the host bus to 76.9 MHz; `worst_case` (lane 1's four ports committing 260-byte frames of 24 headers with four profiles together, parser slots full) measures 2.741 us against the 3.057 us bound | Latency section; `make sim-review` on d72646b |
| Short top-level testbench against the model, with the SDRAM model and a PHY management model on the pins | `short`: 903 frames, 0 lost, 16,145 checks passed, worst latency 1.843 us, 184 capture records of 184 flagged frames read back and compared; `mdio`: 29 frames, MDC period 444.4 ns; `statistics`: 2,048 rules read and compared, both lanes hitting one rule in the same cycle 124 times | `make sim` in CI on d72646b |
| Review scenarios | 30 of 30 pass: `order`, `swap_refuse`, `clock_stop`, `discard_counts`, `core_reset`, `tx_reset` (worst latency of all, 3.688 us), `drift`, `corners`, `sdram_reset`, `capture_flood` (1,064 flagged, 456 records, 608 drops counted exactly, 2.754 us), `worst_case`, and nineteen early gather scenarios for the cancels, clock stops, swaps and DR-17 to DR-24; port counters compared after every core and transmit reset | `make sim-review` on d72646b |
| Full-rate run at 90 MHz core clock, all eight ports at line rate | 13,609 frames, 0 lost, 281,876 checks passed, worst latency 1.898 us | `make fullrate` on d72646b (`runs/fullrate`, run 15) |
| Lane load worst cases, all eight ports at line rate for 2.5 ms each | 253-byte frames 2.746 us, deepest parse at 244 bytes 2.746 us, four profiles at 64 bytes 1.458 us, 0 lost in each | runs 16 to 18 on d72646b |
| Transmit FIFO level under drift (DR-1) | at 15,000 ppm every port reaches 176 words at 0.79 to 0.82 ms (0.868 ms computed) and holds a mean of 186.9 to 187.1 words, at most 198, against the 192-word threshold; at 200 ppm (`drift`) 0 lost, worst 1.445 us | `runs/fullrate` run 19 and `make sim-review` on d72646b |
| Line coverage of the RTL by the testbench | 97.4% of 2,614 Verilator line points over eleven scenarios, limit 90% | `make tb-coverage` on d72646b |
| Unit tests | every unit test of `make test` passes, among them rule statistics (5.1 M cycles, 3.3 M updates, 312 core resets), SDRAM controller against the SDRAM model (98.40% on sequential writes), capture path against the real controller (byte-for-byte records on three seeds), MDIO master at 90 and 80 MHz, host interface (311,311 checks in 14 scenarios, among them read-and-clear across core resets), classifier (error pulse queue cycle-exact with the 128 threshold) | `make test` in CI on d72646b |
| Unit tests of the compiler and the model, written from the specification | 99 and 44 tests pass, 35 planted faults caught by `unit-tests-selfcheck` | `make unit-compiler unit-model` on 4210b01 |
| Compiler refuses 2,048 rules, places the 1,800-rule reference set (DR-10) | 1,832 placed before the refusal, 1,800 of 1,800 placed | `test_capacity_2048` |
| Other units alone, a third above their clocks | lane logic 127.15 and 125.72 MHz (412a21a); port MAC 194.9, 195.3 and 128.2 MHz (rx, tx, core, 412a21a); classifier 150.58 MHz (4210b01); rule statistics 172.3 MHz (d820471); MDIO master 254.9 MHz (a106d2d); SDRAM controller 151.0 MHz; capture writer 125.1 and 137.5 MHz (core and SDRAM sides, 34762c1); host 192.8 and 146.2 MHz (qspi and core, 5709424) | `make ooc-*` |
| Clock crossings in a routed design | `check_crossings` passes: every bound met, the SDRAM crossings at 1.87 to 1.95 ns against 10.0 ns and the capture clock transfer at 1.85 ns against 5.5 ns, all 382 synchronizer hops at 0.96 ns or less (run 19 had 8.64 ns and 124 hops over 1.0 ns before the synchronizer step) | run 20-2 on 98ee56f (`runs/pnr-full`) |
| SDRAM pin stage | 24 output registers and 32 DQ capture registers in I/O logic, 32 separate DQ enables | `make pins-sdram` on 430d82f |
| Receive clock routes of ports 6 and 7 (DR-14) | 0.575 ns in the routed design, inside 0.45 to 1.05 ns | runs 19-5, 19-2 and 20-2 |
| Pin plan | 168 pins, banks and I/O standards checked against the device database | `make pincheck` |
| Four-state run of the whole design (Icarus) | no unknown output pin or control signal (56 reset synchronizer outputs, lane starts and verdicts, port transfer strobes, host acknowledge) in 120,000 samples over 60 us after every reset is released; a planted reset fault is caught on every run | `make four-state-top` on eedcc13 |
| Netlist smoke test | scenario `short` on the synthesized `ipf_top` at the pins: 823 frames, 0 lost, 1,669 checks passed, worst latency 1.788 us | `make netlist-smoke` on 6ef436e |
| Planted faults | 10 of 10 caught, one in the pin plan, one in the clock constraints, and one each in the rule statistics, the SDRAM controller, the capture writer and the MDIO master | `make mutants` in CI on d72646b |
| Protocol models | bank swap 813 states, host handshake 1,008, capture ring 1.20 M, early window gather 80.8 M, no error; 17 faulty variants rejected | `make model` on a5bb20f and f1d41df |

### Known issues

1. **core_clk misses 90 MHz in every full-size route.** Three attempts, each
   fixing the worst path of the one before, missed it. Run 18b reached 72.61
   MHz (worst path the parser's result hand-off), run 19 73.08 and 76.83 MHz on
   seeds 5 and 2 (the directory clear and the extractor's capture controls,
   both since replicated or narrowed), and run 20-2, the complete design with
   the statistics, SDRAM, capture and MDIO units on 98ee56f, 81.51 MHz, the
   best figure. Its worst path is the port counters' read-and-clear into a
   counter RAM's write data, 12.27 ns with 9.80 ns of routing, and in every
   route most of the worst path is routing in a die that is 69 to 74% full. Run
   20-2 also misses sdram_clk, 97.25 MHz against 100, from a capture FIFO's
   unregistered block RAM read (4.26 ns) into the ring writer's entry choice.
   That head entry is now registered (34762c1), which no route has confirmed.
   Every other clock met in every route, and no hold violation was reported
   (`runs/pnr-full`).
2. **The complete design has not finished routing.** Run 21 (d72646b, with the
   early window gather, seeds 2 and 5) was still in router2 when these figures
   were written, at about 3,000 overused wires after 250 iterations, where run
   20-2 had 700 after 390 and finished at 2,003. Its placement estimates
   core_clk at 74.43 and 71.91 MHz, with the early gatherer's control paths
   through the verdict queues' full flags and reservations worst (14.03 ns
   estimated). So the released RTL has no full route, and the crossing check
   has passed only on run 20-2's netlist.
3. **The parser lane alone misses 120 MHz again (DR-9).** `make ooc-parser` on
   d72646b, with the early window gather, gives 105.60 MHz on the committed
   seed 2 and 115.70, 122.53 and 113.70 MHz on seeds 1, 3 and 4, so the check
   fails. On d79425d, before the merge, it passed (123.75 MHz on seed 2). The
   worst paths are the units' select loops and the result pick's ready flag, 7
   to 8 ns of each in routing (`runs/ooc-parser`, step 17).
4. **The design is over its LUT estimate.** The whole design packs to 62,099
   TRELLIS_COMB (74%), 36,344 flip-flops, 970 LUT RAMs and 162 of 208 DP16KD in
   CI on d72646b, against the plan's 49,700 LUTs. The early window gather added
   about 4,100 and the statistics, SDRAM, capture and MDIO units about 5,200 to
   the 52,858 of f8f484b.
5. **The two-cycle select loop did not close.** It reached 71 MHz out of
   context, so the lane runs three units with three-cycle loops and nine frames
   in flight. The lane resolves three transitions per cycle while every slot
   walks, and 2.54 per cycle measured over 600 frames of 24 transitions,
   including the start and hand-off of each frame (`unit-parser`).
6. **Grade 7 has not been closed.** The parser lane alone reached 112.92 MHz at
   `--speed 7` on d79425d (seed 2), 41% above an 80 MHz core clock; it has not
   been timed at grade 7 since the merge. The top level passes `CORE_CLK_KHZ`
   to the clock monitors and the MDIO divider, and the MDIO unit test runs at
   80 MHz, but no grade 7 image, PLL setting or simulation exists.
7. **Release items not yet run:** four routed seeds of one netlist with every
   clock met. The four-state run and the netlist smoke test of the whole design
   now pass (Met, above); the netlist run checks at the pins only, with a block
   RAM model written for it because the installed Yosys models DP16KD as a
   black box. No bitstream is kept.
8. **DR-27 is open.** With 4-word records (snap length 0) and a `RING_READ`
   write after each record, the host read buffer's restarts leave capture
   writes 2.32 Gb/s against the 2.73 Gb/s of the Bandwidth section. The 70%
   floor of the requirements still holds.
9. **DR-25 leaves one case.** A rule read-and-clear's subtraction is written
   back one or two cycles after its answer when a lane hit reaches the
   statistics unit in the same cycle, and a core reset in those cycles loses a
   clear that the host has already received. The Interface chapter states it;
   `statistics_clear_reset` does not simulate it.
10. **DR-26 has no scenario.** The capture take pulse now survives a core
    reset, but no test places a core reset in the cycle after a take.
11. **Lane margin at 64 bytes.** With every PHY 15,000 ppm fast and 64-byte
    frames, lane 1 fell behind on 57c58e3 and the surplus collected in the
    receive FIFOs of ports 4 to 7, so the lane as a whole keeps up with less
    than 1.5% of excess load at 64 bytes, although the Lane load table gives
    the gatherer alone a margin of 1.49. At the specified 200 ppm nothing is
    lost. The cause was not traced, and the run was not repeated after the
    merge.
12. **SDRAM write data and enables leave from fabric flip-flops**, because an
    I/O cell has one clock and the DQ inputs take the capture clock there. The
    budget needs their route to the pads under 3.1 ns, and no check measures
    it.
13. **The capture ring model** does not model the core side's reservation
    pointers or the job queue limit, and the capture writer's SDRAM side meets
    its out-of-context target by 3.5 MHz (137.5 MHz against 134, 34762c1).
14. **Three planted faults in the early gather went uncaught** by the top-level
    scenarios. Without the DR-17 guard the descriptor never got far enough
    ahead of the published pointer in this RTL's timing to need it, and the
    other two (the reading flag limited to open windows, and the stage-2 flag
    of the window clear) are equivalent in this RTL. They are not in
    `tests/mutants.tsv`.
15. **MDIO writes cut by a core reset** are completed with ones by the PHY,
    since the PHY never sees the reset (Host interface chapter, MDIO master).
    The host must restore the PHY registers it relies on after a core reset.
