# delos-ipf

delos-ipf is the FPGA image of an eight-port gigabit inline packet filter on a
Lattice LFE5U-85F in the CABGA756 package. Four network segments each pass
through a pair of RGMII ports, one on the left edge of the device and one on
the right, and a frame received on one port of a pair is sent out of the other
only when the classifier allows it. The header of every frame is walked by a
parse graph that the host loads over QSPI, the fields it extracts are looked
up in a hash classifier of 2,048 entries, and the verdict forwards or drops
the frame. Flagged frames are captured into an SDRAM ring that the host reads.
The RTL is Verilog, built with Yosys and nextpnr-ecp5. Release 1.0 is the
speed grade 8 image, and release 2.0, in progress, moves the same design to
speed grade 7 at the same rates.

## Documents

| Chapter | File | Contents |
|---|---|---|
| Specification | `doc/specification.rst` | design, derived sizes and margins, clock and reset plan, crossings, I/O budgets |
| Data formats | `doc/formats.rst` | parse and classification semantics, table image, register map, QSPI framing, capture record |
| Microarchitecture | `doc/microarchitecture.rst` | module boundaries and the signals between units |
| Interface | `doc/interface.rst` | what is seen at every pin and register, and the outcome where requests meet |
| Pin and bank plan | `doc/pins.rst` | pins, banks, I/O standards and electrical settings |
| Clocks and resets | `doc/clocks.rst` | clocks, PLL settings, crossings by synchronizer instance, resets and the power-up order |
| Floorplan | `doc/floorplan.rst` | regions, locked block RAM sites and the scripts that place and lock cells before routing |
| Design review | `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| Parser wire narrowing | `doc/parser_narrowing.rst` | the descriptor table and field directories beside the extractor |
| Deep select loop | `doc/deep_select_loop.rst` | the planned four-cycle select loop with twelve frames per lane, not built |
| Protocol models | `doc/models.rst` | Murphi models of the bank swap, the host handshake, the capture ring and the early window gather |
| Table compiler, Reference model | `doc/compiler.rst`, `doc/model.rst` | table compiler and bit-exact reference model |
| Port MAC, Host interface | `doc/mac.rst`, `doc/host.rst` | port MAC, host interface and MDIO master |
| Rule statistics, SDRAM and capture | `doc/stats.rst`, `doc/sdram.rst` | rule statistics, SDRAM controller and capture path |
| Run records | `runs/` | the runs that decided something, with their figures |

## Building and testing

The test command is `bash .ci/run`. It installs any missing tool from Debian,
then runs `make lint`, `make test` (unit tests of every unit, the compiler and
the model), `make sim` (the short top-level testbench against the reference
model), `make mutants` (planted faults that the checks must catch) and, in
parallel with these, `make synth`, `make unit-sizes` and `make pack` on the
whole design. It ends with a line `N passed, N failed`.

The speed grade is one setting, `SPEED` in `mk/flow.mk`, 7 unless given.
Every nextpnr-ecp5 call of the flow, the out-of-context targets and the route
probes take it, and the out-of-context targets of core_clk units follow the
grade's core target (106.7 MHz at grade 7, 120 MHz at grade 8). `make release`
builds and judges grade 7, and `make SPEED=8 release` grade 8 with the grade 8
bars.

| Target | What it runs | In CI |
|---|---|---|
| `lint` | Verilator lint of the whole design and of each unit, pin plan check, flow settings check | yes |
| `test` | unit testbenches, compiler and model unit tests, smoke tests | yes |
| `sim` | top-level testbench, scenarios `short`, `mdio` and `statistics` | yes |
| `mutants` | planted faults of `tests/mutants.tsv` | yes |
| `synth`, `pack` | `synth_ecp5 -nowidelut` of `ipf_top`, nextpnr pack with the pin plan | yes |
| `unit-sizes` | LUT, flip-flop, LUT RAM and block RAM count of every unit in the synthesized netlist against the limits of the second release (`scripts/unit_limits.json`, a tenth over release 1.0), failing if a unit is over | yes, after `synth` |
| `pnr-check-N` | place and route on seed `N`, then the timing, crossing (with the LUT RAM read bound), receive clock, SDRAM DQ and QSPI pad route checks. `route-checks-N` runs the checks alone on what a route left. `PNR_EXTRA="--router2-heatmap PREFIX"` has router2 write its congestion maps, which `scripts/route_heatmap.py` sums over a window of iterations | no |
| `place-N` | placement alone on seed `N`, with estimated core_clk paths, a congestion map and a picture | no |
| `routes` | the four routes of the release seeds side by side, their checks and the pack of the committed seed, with one summary | no |
| `release` | the four routes and the pack of `routes`, out-of-context timing of each unit, the receive clock and SDRAM DQ route probes, the unit benches of core_clk at the image's clock, planted faults, review scenarios, full-rate simulation, coverage, `four-state-top`, `netlist-smoke`, `netlist-mac`, `model` and `merged-registers`, ending with one summary line per bar | no |
| `lutram-probe`, `review-qspi-probe` | the LUT RAM read bound on two port MACs routed alone, and the QSPI pad route check on `qspi_slave` routed alone on its balls, both at the flow's grade | no |
| `formal-qspi-equiv` | `qspi_slave` proved equal at its ports to the form before its input paths were shortened | no |
| `merged-registers` | flip-flops that synthesis merged although their names say they must stay apart | no |
| `review-*` | the probes of the review findings DR-35 to DR-38 (reset data, QSPI pads, LUT RAM timing arcs, `BLOCK` lines) | no |
| `model` | Murphi models of the Protocol models chapter, with Rumur | no |

`scripts/release_summary.py` judges one line per bar of the requirements, with
the core_clk bar at the grade's target and a second one at the release setting
of the core PLL where that differs. The netlist runs check at the pins only,
with a block RAM model written for them, because the installed Yosys models
DP16KD as a black box. The four routes are the longest part of a release,
2,425 to 3,677 s each with placement on 726a391.

The tools are those of the machine image: Yosys 0.69 with its ECP5 flow,
nextpnr-ecp5 0.11, Verilator 5.046, Icarus Verilog 13, g++ 12 and Python 3.
`make model` needs Debian's `rumur` package, and the placement pictures of
`runs/` are drawn by `scripts/placement_png.py` with the standard library.

## Status

Every figure below names the commit and run that made it. The runs before
each release, the changes tried and taken back, and the checks of single
changes are recorded under `runs/`. "Pass" in the review table of the Design
review chapter refers to the tree that a row names, and otherwise to 3380b27.

### Release 1.0 (grade 8)

Release 1.0 is the grade 8 image with core_clk at 81.25 MHz (25 MHz / 4 x 13).
It was made by `make release` on 726a391 from a clean clone in 1 h 10 min, and
the run ended with 62 bars, 61 passed and 1 missed (`runs/release`,
`summary-726a391.txt`). Its RTL is that of 2388688, and 726a391 adds router2's
timing-driven ripup to the flow. 90 MHz remains the grade 8 target of core_clk
and is not met, and 81.25 MHz is the highest core PLL setting that the
committed seed and another seed meet (item 1). Every figure of the table comes
from that run unless the Run column names another.

| Bar | Result | Figure | Run |
|---|---|---|---|
| Committed seed 2 routes and meets every clock at the release setting | Met | No overuse at iteration 581. core_clk 81.83 MHz (81.25), tx_clk 129.95 MHz (125), every receive clock 138.35 MHz or more (125), sdram_clk 100.49 MHz (100), qspi_sck 134.26 MHz (50), no hold violation | `make release` on 726a391 |
| core_clk 90 MHz on the committed seed and one other | Not met | 81.83 MHz on seed 2, 88.64 MHz at best (seed 5) | `make release` on 726a391 |
| One of seeds 1, 3 and 5 meets every clock | Met | Seeds 1 and 5 (core_clk 81.81 and 88.64 MHz, sdram_clk 101.82 and 103.43 MHz). Seed 3 misses core_clk at 80.28 MHz. Every seed routes to no overuse with no hold violation | `make release` on 726a391 |
| Crossings bounded in the routed design | Met | 23 crossings within their bounds and 679 synchronizer hops, worst 0.96 ns against 1.0 ns, on all four seeds | `make release` on 726a391 |
| Receive clock and SDRAM DQ routes | Met | Ports 6 and 7 at 0.575 ns inside 0.45 to 1.05 ns (DR-14). DQ write data 2.017 to 2.282 ns and enables 1.394 to 1.566 ns against 3.1 ns. Capture transfer 1.57 to 1.82 ns of 5.5 ns. All four seeds | `make release` on 726a391 |
| Bitstream packs | Met | 1,675,694 bytes from seed 2, not kept | `make release` on 726a391 |
| Full-rate simulation at 81.25 MHz | Met | Six phases with 0 lost, worst latency 2.043, 3.034, 3.042, 1.442, 1.346 and 1.426 us. `worst_case` 3.034 us against its 3.384 us bound | `make release` on 726a391 |
| Review scenarios | Met | 31 of 31, worst latency 3.488 us (`tx_reset`) | `make release` on 726a391 |
| Line coverage of 90% | Met | 97.6% of 2,787 lines over 11 scenarios | `make release` on 726a391 |
| Netlist and four-state runs | Met | `netlist-smoke` 823 frames, 0 lost, 1,670 checks passed. `netlist-mac` 7 scenarios. `four-state-top` 16 signal groups without an unknown sample, planted reset fault caught | `make release` on 726a391 |
| Units alone a third above their clocks | Met | Parser lane 122.3 MHz of 120 MHz on the committed seed and met on 2 of 3 others. Lane logic 143.0, classifier 161.0, rule statistics 168.7, MDIO master 254.9, SDRAM controller 141.3 MHz. Host 192.8 and 172.7 MHz (qspi_sck, core), capture writer 129.1 and 141.7 MHz (core, SDRAM side), port MAC 220.7, 194.9 and 191.2 MHz (rx, tx, core) | `make release` on 726a391 |
| Planted faults | Met | 12 of 12 rows of `tests/mutants.tsv`, 39 of 39 in the host interface, 9 of 9 in the MDIO master, a tRCD one clock short in the SDRAM controller, and 35 in the compiler and model tests | `make release` on 726a391 |
| Pins, flow and SDRAM pin stage | Met | 168 pins, 0 errors, every bad plan rejected. Flow settings 0 errors. 24 output registers, 32 DQ pins and 32 enables in place. Receive clock and SDRAM pin stage probes reject their bad inputs. SDRAM power-up with the full 100 us wait, 23,258 checks, 0 failures | `make release` on 726a391 |
| Protocol models | Met | No error in any model, 21 faulty variants rejected, the early gather model in three parts (item 14) | `make model` on eed076c |

### Release 2.0 (grade 7), in progress

Release 2.0 runs the design at grade 7 with core_clk at 80 MHz. It is not made
yet. No route of the grade 7 RTL has finished on the committed seed, and
`make release` has not been run at either grade. The figures below name their
commit and run and will be replaced by those of the release run.

| Bar | Result | Figure | Run |
|---|---|---|---|
| Unit sizes within a tenth of release 1.0 | Met | Limits a tenth over the release 1.0 counts (Memory and logic section of the Specification chapter), and `make unit-sizes` fails on a unit over its limit, seen on a planted netlist | `make unit-sizes-selfcheck` on 3c64f51 |
| Every unit within its limit | Met | 53,051 LUTs in all. Parser lane and extractor 25,444 of 28,103 LUTs and 16,686 of 17,626 flip-flops | `make unit-sizes` on bf8072b, the RTL of aebd4a2 without the port MAC's block RAM output register |
| Grade 7 starting point | Met | The release 1.0 netlist at grade 7 reaches core_clk 80.08, 81.02 and 80.85 MHz, sdram_clk 95.00, 99.06 and 75.14 MHz and tx_clk 118.47, 123.38 and 127.55 MHz on seeds 2, 1 and 5. Seed 3 diverged | run 48 |
| Every clock on the committed seed and one other | Not met | Seed 1 meets every clock: core_clk 80.08 MHz (80), sdram_clk 101.37 MHz, tx_clk 133.89 MHz, every receive clock 130.92 MHz or more, qspi_sck 112.40 MHz, no hold violation. The committed seed 2 turned upward, and seeds 3 and 5 were stopped while still routing (item 6) | run 55 on bf8072b |
| Crossings bounded in the routed design | Not met | Seed 1 fails one reset synchronizer hop of 1.04 ns, with the hop placement before 998351c. Receive clock and SDRAM DQ route checks pass | run 55 on bf8072b |
| Full-rate simulation at 80 MHz | Met, to run again | Six phases with 0 lost, worst latency 2.075, 3.049, 3.105, 1.449, 1.376 and 1.481 us. `worst_case` 3.045 us | `make fullrate` by hand on f8ba530 |
| Review scenarios at 80 MHz | Met, to run again | 31 of 31, worst latency 3.480 us (`tx_reset`) | `make sim-review` by hand on f8ba530 |
| Line coverage, netlist and four-state runs | Met, to run again | 97.6% of 2,824 lines. `netlist-smoke` 823 frames, 0 lost, 1,670 checks passed. `four-state-top` passes. `netlist-smoke` and `netlist-mac` pass on c6888d9 as well | by hand on f8ba530, which lacks aebd4a2 and c6888d9, and on c6888d9 |
| Units alone a third above their clocks | Met | Parser lane 110.19 MHz on the committed seed and 108.64 to 110.58 MHz on seeds 1, 3 and 4 (the parser RTL of release 1.0, before c87b831). Lane logic 116.3, classifier 138.3, rule statistics 154.7, MDIO master 231.3, SDRAM controller 162.8 MHz. Host 160.2 and 147.4 MHz (qspi_sck, core), capture writer 111.5 and 147.8 MHz (core, SDRAM side) | `make ooc-*` on fae0490 and be5599f, 460e41e (SDRAM controller), 8b4908f (capture writer) |
| Port MAC alone | Met on one seed | rxc 167.1, tx_clk 186.5 and core 155.5 MHz on the target's seed 1 against 167, 167 and 106.7 MHz. Seed 2 misses rxc at 162.9 MHz and seed 3 tx_clk at 164.2 MHz (item 17). Without the output register, rxc 170.8 and core 157.1 MHz | `make ooc-mac` on c6888d9, seeds 2 to 5 by hand, and on fe83ac4 |
| CI from a clean clone | Met | 7 steps passed, 0 failed, 892 s from the start of `.ci/run` to its last line, beside four grade 7 routes. Later commits change only documents, run records and an empty option of the full route recipe (`PNR_EXTRA`), which CI does not run | `env -u HOME CI=true bash .ci/run` on da1737f, and 7 of 7 on dbd6558 |
| Release run | Not run | `make release` at grade 7 and at grade 8, the routes of the present RTL with the port MAC's block RAM output register and the hop placement of 998351c, and the planted faults on the final netlist | |

### Known issues

1. **core_clk misses 90 MHz at grade 8, so release 1.0 runs at 81.25 MHz.**
   The routes of the release RTL reach 81.83, 81.81, 80.28 and 88.64 MHz on
   seeds 2, 1, 3 and 5 (`make release` on 726a391). The worst paths are mostly
   routing, single nets that detour around congested tiles, and the committed
   seed's runs from lane 1's node record register through the parser's
   transition decode to `table_select`, 12.22 ns with 9.85 ns of routing and
   one net of 4.31 ns. The figures move by 10 to 20 MHz from seed to seed and
   with each small RTL change (runs 35b to 44 in `runs/pnr-full`, best 86.63
   MHz on seed 2 of run 35b). The next core PLL setting above 81.25 MHz,
   82.14 MHz (25 MHz / 7 x 23, the nearest that `ecppll -i 25 -o 81.83`
   finds), is above the committed seed's figure. The margins at 81.25 MHz are
   0.58 MHz on seed 2 and 0.56 MHz on seed 1, above the floors of 76.9 MHz
   (host bus) and 71.2 MHz (latency sum).
2. **sdram_clk closes with little margin.** The committed seed of release 1.0
   reaches 100.49 MHz, with its worst path from the capture writer's read
   buffer fill compare into the read request. At grade 7 the release 1.0
   netlist gives 95.00, 99.06 and 75.14 MHz on seeds 2, 1 and 5 (run 48). The
   controller's registered choice flags (460e41e, 162.8 MHz alone at grade 7)
   and the capture writer's compares without carry chains (8b4908f, 147.8 MHz
   alone) are in the RTL, and seed 1 of run 55 reaches 101.37 MHz.
3. **Routes can diverge, and each netlist needs its own routes.** Under the
   growing congestion cost of 63bb4c1 a route can fall to a few hundred
   overused wires and then turn upward without coming back. The
   `parser_directory` LUT reduction of 0208d3c made every grade 7 route do so
   (runs 51 to 55) and is taken back in aebd4a2. Other cases are not
   explained (`runs/pnr-full` runs 36, 40, 43 and 44, and the release of
   6fbbfde). A netlist change of any size moves every placement, so each RTL
   change needs all four routes again.
4. **The design is over its LUT and block RAM estimates.** The release 1.0
   netlist (726a391) holds 53,006 LUTs (45,802 LUT4 and 3,602 CCU2C of two
   LUTs each), 36,395 flip-flops, 970 LUT RAMs and 162 DP16KD, against the
   49,700 LUTs and 112 RAMs of the requirements (Memory and logic section of
   the Specification chapter). The parser lane and extractor take 25,549 LUTs
   against 18,000, the SDRAM controller and capture writer 3,140 against
   2,700, and the gatherer 8 EBRs against 4. Run 55's netlist (bf8072b) holds
   53,051 LUTs and 37,235 flip-flops, every unit within its limit.
5. **The select loop has three cycles and nine slots.** The two-cycle loop of
   the plan reached 71 MHz out of context (`runs/ooc-parser`), so each unit
   interleaves three frames. The lane resolves three transitions per cycle
   while every slot walks, and 2.54 per cycle over 600 frames of 24
   transitions, counting the start and hand-off of each frame
   (`unit-parser`).
6. **Grade 7 is not closed.** The release 1.0 netlist at grade 7 (run 48)
   misses sdram_clk, tx_clk and the synchronizer hop bound. The present RTL
   has routed on one grade 7 seed (run 55, seed 1), which meets every clock
   with a core_clk margin of 0.1% and fails one hop of 1.04 ns. Its committed
   seed 2 turned upward at iteration 205. The routes of the present tree at
   both grades are still to run. A region per transition unit did not
   legalise in the static placer (run 50), and the four-cycle select loop of
   the Deep select loop chapter is not built. Its window ring would need 17
   slots with every frame captured (R2-1).
7. **DR-27 is not corrected.** With 4-word records (snap length 0) and a
   `RING_READ` write after each record, the host read buffer's restarts add a
   read burst every 66 clocks. The capture writes then get 78.32% of the
   clocks, 2.51 Gb/s, against the 2.73 Gb/s that the Bandwidth section of the
   SDRAM chapter derives for a read every 128 clocks (`make unit-capture`,
   real controller, seed 4, on 0f0975a), and 78.05% (2.50 Gb/s) on 3da24ef.
   The restart is kept because `host_core` drops the words it holds ahead at
   every `RING_READ` write. The 70% floor of the requirements (2.24 Gb/s)
   still holds.
8. **The QSPI pad paths are not measured (DR-36).** No QSPI pin has an I/O
   register. Each `qspi_io` input feeds four or five LUT inputs and a
   flip-flop in `qspi_slave`, and the outputs and their enable leave fabric
   flip-flops. The QSPI budget still assumes 1.0 and 2.0 ns of input setup
   and hold and 3.0 to 7.0 ns from SCK to an output pin, and
   `check_crossings` skips every `<async>` path. Routed alone on its balls,
   `qspi_slave` takes 3.85 ns from the `qspi_io[3]` pad through four LUTs to
   a flip-flop while SCK reaches its clock buffer in 0.25 ns, so in the
   timer's own model the input needs about 3.6 ns of setup, which leaves 0.1
   ns of the 2.7 ns margin (`make review-qspi-probe`, seed 1, on e18e1e8).
   The full design can place this logic farther from the pins. A routed check
   of the full design's pad paths, or I/O registers on `qspi_io`, would
   settle it.
9. **nextpnr does not time LUT RAM reads across clocks (DR-37).** `rx_buffer`
   keeps its descriptors in LUT RAM written on rx_clk and read without a
   clock into core_clk logic, and nextpnr 0.11.1 has no timing arc from a LUT
   RAM's write clock to its read data (`make review-lutram-probe`). So
   `check_crossings` judges that crossing on the Gray tail alone, and LUT RAMs
   read in the cycle after their write, such as the verdict queue entries, are
   timed from the read address only. A descriptor is read three core edges or
   more after its write, so only a route longer than two core periods would
   fail. No check or floorplan bound covers these routes yet.
10. **`timing.lpf` keeps `BLOCK RESETPATHS` and `BLOCK ASYNCPATHS` (DR-38).**
    With and without them nextpnr 0.11.1 reports the same worst path into a
    reset input (`make review-block-probe`), so they exclude nothing in this
    flow, while a reader or another tool can take reset recovery as
    unchecked. The lines are still in the file.
11. **Two planted faults in the early gather went uncaught and are not
    listed.** The reading flag limited to open windows and the stage-2 flag
    of the window clear are equivalent in this RTL and are not in
    `tests/mutants.tsv`. A third, the removal of the DR-17 guard, escaped the
    top-level scenarios because the descriptor never got far enough ahead of
    the published pointer in this RTL's timing. It is caught by
    `unit-lane-cancel` and is row 11 of `tests/mutants.tsv` (ce95a81).
12. **MDIO writes cut by a core reset** are completed with ones by the PHY,
    since the PHY never sees the reset (Host interface chapter, MDIO master).
    The host must restore the PHY registers it relies on after a core reset.
13. **Some long paths are left as they are.** The host's counter read index
    reaches all eight ports' counter RAMs through a decode that synthesis
    shares between them (11.94 ns routed on seed 3 of run 35b), and per-port
    copies need a change in `ipf_core`. The classifier's key select keeps a
    4.3 ns route across the field vector, and removing it would add a cycle.
    The gatherer's window reads would need a cycle of the read pipeline, and
    so of a latency term. `make merged-registers` lists the registers that
    synthesis merges and finds none of those that must stay apart on
    c93e47b, but runs in neither CI nor the release.
14. **`make model` checks the early gather model in three parts.** Each part
    takes 17 to 19 s of its 300 s limit on eed076c. A run in which port 0
    loses its clock, its third frame writes a word and port 1's second frame
    writes a word belongs to none of the parts, so `make model` does not check
    it. The whole model, which covers it, found no error when run by hand on
    eed076c (23.9 M states, 145 s). The models run neither in CI nor in the
    release, and the capture ring model as changed in 1466219 and c11cee2 has
    been checked only by hand.
15. **Synchronizer hops at grade 7 are unmeasured in a route.** At grade 7
    the release 1.0 placements had 7, 12 and 17 hops of 1.11 ns against the
    1.0 ns bound (run 48), because a second chain in a full tile had to leave
    the tile. `flow/synchronizers.py` now holds each hop to a budget found on
    the device (0.369 ns of pips at grade 7, since a12e5b0) and makes room
    near a chain's centre by moving other flip-flops by up to two tiles (since
    998351c). On the placements of seeds 1 and 2 of the release 1.0 netlist
    and of ff7e2dd this predicts 0.821 to 0.829 ns for every hop. No grade 7
    route with the room-making has finished, so its hops and the timing of the
    moved flip-flops are unmeasured.
16. **Unit benches keep their own 90 MHz core clocks.** The top-level
    testbench reads its core clock from the core PLL and measures it at
    power-up, but `unit-host`, `unit-capture`, its flush bench, `unit-mac` and
    the gatherer's cancel bench (90 and 120 MHz) drive core_clk at 90 MHz of
    their own, and the MDIO bench runs at 90, 81.25 and 80 MHz. Their results
    are for those clocks.
17. **The port MAC alone has no margin at grade 7.** Without its output
    register the transmit FIFO's block RAM takes 5.05 ns at grade 7, and the
    unit reached 163.3 to 165.5 MHz of tx_clk against 167 MHz (fe83ac4).
    With the output register (c6888d9) seed 1 passes, but seed 2 misses rxc
    at 162.9 MHz (`rx_error` into `frame_abort`) and seed 3 tx_clk at 164.2
    MHz (the start threshold compare into the line register enable), and
    placement alone moves these figures by up to about 42 MHz
    (`runs/ooc-mac`).
18. **Router2's timing-driven ripup runs to iteration 1,500 when a clock
    fails.** In nextpnr-ecp5 0.11.1 a route whose arcs keep failing slack
    after the congestion is gone keeps routing them until iteration 1,500,
    about 85 minutes at grade 7 (seeds 2 and 5 of run 48), and stops without
    overuse. The flow's three-hour limit still holds.
