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
speed grade 8 image, and release 2.0, not yet made, moves the same design to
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
| `test` | unit testbenches, compiler and model unit tests, smoke tests, the check of memory writes that a reset without a clock can cut (`test-memory-resets`) and the receive clock loss swept over an rx_clk cycle (`unit-mac-loss`) | yes |
| `sim` | top-level testbench, scenarios `short`, `mdio`, `statistics`, `rule_clear_power_on` and `preamble_lengths` | yes |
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
The tree holds the RTL and flow of 1504d65, the commit of the latest release
2.0 run, and later commits change only documents and run records.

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
| Protocol models | Met | No error in any model, 21 faulty variants rejected, the early gather model in three parts (item 13) | `make model` on eed076c |

### Release 2.0 (grade 7), not closed

Release 2.0 runs the design at grade 7. Routes of four restructured trees
missed the 80 MHz target of core_clk on the committed seed (runs 55, 56, 60
and 61), so the core PLL runs at the fallback of the requirements, 78.125 MHz
(25 MHz / 8 x 25), the highest setting below 80 MHz with a whole-kHz output
(item 6). The latest release run is `make release` on 1504d65 from a clean
clone at grade 7: 38 min, 75 bars, 57 passed and 18 missed
(`runs/release`, `summary-1504d65.txt`). The release is not made: the
committed seed 2 turned upward and was stopped. Seeds 1 and 3 meet every
clock, and seeds 3 and 5 miss the SDRAM DQ route check. The RTL of 1504d65
mends three faults of that of 7e3170c (DR-62 to DR-64): frames whose RX_DV
starts with the SFD, receive FIFO writes that the asynchronous receive reset
could cut, and rule read-and-clear subtractions lost or doubled around a
power-on reset. The run of 8edc42f (`summary-8edc42f.txt`) had the same
mends with the port MAC alone at rxc 166.03 MHz, which 1504d65 corrects.
Every figure of the table comes from the run of 1504d65 unless the Run column
names another.

| Bar | Result | Figure | Run |
|---|---|---|---|
| Committed seed 2 routes and meets every clock at the release setting | Not met | Fell to 51 overused wires at iteration 126, then rose from iteration 150 with the arcs failing slack (1,664 overused wires and 1,388 such arcs at iteration 195) and was stopped by hand at iteration 208. It turned upward on 8edc42f (from iteration 165) and on 7e3170c (after iteration 700) too | `make release` on 1504d65, 8edc42f and 7e3170c |
| core_clk 80 MHz on the committed seed and one other | Not met | No committed-seed figure. Seeds 3 and 1 reach 79.71 and 79.02 MHz, seed 5 77.43 MHz. The best routed committed seeds of earlier trees reach 79.73 MHz (run 60) and 79.81 MHz (run 63) | `make release` on 1504d65, runs 55 to 63 |
| One of seeds 1, 3 and 5 meets every clock | Met | Seeds 1 and 3: core_clk 79.02 and 79.71, tx_clk 127.34 and 131.23, receive clocks 136.39 and 143.23 MHz or more, sdram_clk 100.85 and 100.98, qspi_sck 104.20 and 97.74 MHz, no hold violation. Seed 5 misses core_clk at 77.43 and sdram_clk at 99.02 MHz | `make release` on 1504d65 |
| Crossing, receive clock, SDRAM DQ and QSPI pad route checks on the routed seeds | Not met | Seeds 1, 3 and 5: 23 crossings within their bounds, 700 hops, worst 0.83 ns (18 of them in `reset_sync_clocked`); the LUT RAM descriptor reads within their bound; ports 6 and 7 at 0.627 ns; QSPI input setup 2.18 to 2.49 ns of 3.7 ns, outputs 4.31 to 5.04 ns. The SDRAM DQ check passes on seed 1 (write data 2.659 ns) and fails on seeds 3 and 5, whose `sdram_dq[11]` and `sdram_dq[8]` write data routes take 3.162 and 3.148 ns against 3.1 ns (item 2) | `make release` on 1504d65 |
| Bitstream packs | Not met | The committed seed left no configuration | `make release` on 1504d65 |
| Full-rate simulation at 78.125 MHz | Met | Six phases with 0 lost, worst latency 2.091, 3.138, 3.162, 1.490, 1.425 and 1.482 us. `worst_case` 3.131 us against its 3.518 us bound | `make release` on 1504d65 |
| Review scenarios, coverage, netlist and four-state runs | Met | 31 of 31, worst latency 3.424 us (`tx_reset`). 97.5% of 2,865 lines. `netlist-smoke` 823 frames, 0 lost, 1,670 checks. `four-state-top` 16 signal groups, planted reset fault caught | `make release` on 1504d65 |
| Units alone a third above their clocks | Met | Parser lane 113.4 MHz and all three others met, lane logic 116.3, classifier 138.3, rule statistics 143.6, MDIO master 231.3 MHz (106.7). Host 145.8 and 129.4 MHz (core, qspi_sck), capture writer 111.5 and 147.8 MHz, SDRAM controller 162.8 MHz, port MAC rxc 167.5 (167), tx_clk 171.2 and core 158.5 MHz | `make release` on 1504d65 |
| Unit benches at the image's core clock | Not met | `unit-host` 839,910 checks in 17 scenarios, `unit-capture` 5 of 5 and the flush bench, `unit-lane-cancel`, `unit-mdio` (divider 36) pass at 78.125 MHz. `unit-mac` and `netlist-mac` miss on `tx_threshold`, a writer pause pattern that needs 80.08 MHz (item 18) | `make release` on 1504d65 |
| Planted faults | Met | 14 of 14 rows caught and 2 listed as equivalent, 45 of 45 in the host interface (one a rule statistics unit that ignores the clear tag), 9 of 9 in the MDIO master, the SDRAM tRFC fault, 35 in the compiler and model tests | `make release` on 1504d65 |
| Protocol models and merged registers | Met | 6 models, 18,601,825 states, no error, 21 of 21 variants rejected. 105 merged groups, none that must stay apart | `make release` on 1504d65 |
| Pins, flow and SDRAM pin stage | Met | 168 pins, flow settings 0 errors (the block RAM region rule seen to reject a bad region), 24 output registers, 32 DQ pins and enables, SDRAM power-up 23,258 checks | `make release` on 1504d65 |
| Reset and preamble mends (DR-62 to DR-64) | Met | `rule_clear_power_on` (a power-on reset swept from 1 ps to 4 us after a rule read-and-clear, single words and bursts) 12,450 checks, 0 failed, against 72 failed on 51407d3. `preamble_lengths` (frames with 0 to 7 preamble bytes on every port) 7,191 checks, 0 failed, against 1,268 failed. `test-memory-resets` 183 memories, 0 faults, against 111 faults in 19 memories. `unit-mac-loss` 64 losses, no RAM write input changed away from an rx_clk edge, against 62 of 64. `unit-host` `statistics_clear_reset_hit` 486 cases, none cleared other than exactly once. `make sim` on 1504d65 gives the same two scenario figures | `make sim` and `make test` on 8edc42f and on 51407d3; `make sim` on 1504d65 |
| SDRAM at 3.3 V on the bottom edge | Not met | The bottom edge has 24 user pins (bank 4) against the SDRAM's 57. Clock, address and command (21 pins) are in bank 4, and the 32 data and 4 mask pins in the lowest 36 pins of bank 3 on the right edge (item 19) | Pin and bank plan chapter, `constraints/pins.lpf` |
| Unit sizes within a tenth of release 1.0 | Met | 9 units within their limits; 52,838 LUTs and 36,799 flip-flops in all | `make release` on 1504d65 |
| The grade 7 RTL at grade 8 | Reported | All four seeds route with hold and every route check met. The committed seed 2 meets every clock (core_clk 86.60, sdram_clk 121.04, tx_clk 152.95 MHz) and packs (1,669,503 bytes, not kept), and so do seeds 1 and 5 (core_clk 83.00 and 79.90 MHz); seed 3 misses core_clk at 77.69 MHz. On 8edc42f the committed seed met every clock too (88.58 MHz), and on 7e3170c it turned upward | `make SPEED=8 routes` on 1504d65, 8edc42f and 7e3170c (`runs/pnr-full/routes-g8-*.txt`) |
| CI from a clean clone | Met | 7 steps passed, 0 failed, about 11 min. 9d2f756 differs from the final commit only in this README row | `env -u HOME CI=true bash .ci/run` on 9d2f756 |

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
   alone) are in the RTL, and seed 1 of run 55 reaches 101.37 MHz. On 1504d65
   seed 5 reaches 99.02 MHz, and the DQ write data routes of seeds 3 and 5
   take 3.162 and 3.148 ns against the 3.1 ns of the SDRAM DQ check, where
   earlier grade 7 routes took 2.3 to 2.7 ns; the output register stage and
   its pads are placed by the flow, and the cause of the longer routes on these
   two seeds was not traced.
3. **Routes can diverge, and each netlist needs its own routes.** Under the
   growing congestion cost of 63bb4c1 a route falls to a few tens of overused
   wires and then either finishes or turns upward. Router2's congestion maps
   (runs 56 to 63) show why: a few tile-local wires stay overused for hundreds
   of iterations, their history cost pushes the nets around them onto detours,
   and the overuse spreads. The last overuse sat on the entry checks beside
   block RAM row 70, whose tables the placer spread up to 52 columns apart,
   and on the parser directory in the outermost columns of the die. Locking
   each entry table's four block RAMs into one column group (c54f623) let six
   of eight routes finish where one of four had (runs 60 and 61). A six-column
   margin for the directory made every route of both grades turn upward
   (f921c11, taken back), and the directory case remains: the committed seed
   of the release of 1aaa931 turned upward on lane 1's directory at the right
   edge. A netlist change of any size moves every placement. The routes that
   turned upward also had 597 to 7,873 arcs failing slack at their worst,
   against at most 157 on the routes that finished, and without timing-driven
   ripup the committed seed of 1aaa931 routes but misses core_clk and tx_clk
   by far (run 64, item 17). In the release run of 7e3170c seeds 1, 3 and 5
   routed and the committed seed stayed between 5 and 54 overused wires from
   iteration 430 to 700 before it turned upward with the failing arcs, at
   both grades; its heat maps put that overuse on lane 1's transition unit 0,
   the ports' read data and the port counters above block RAM row 22 around
   the clock spine (run 67). In the release runs of 8edc42f and 1504d65, whose
   RTL mends three reset and receive faults, the committed seed turned upward
   early (from iterations 165 and 150), as did seed 5 of 8edc42f, while the
   grade 8 routes of both commits routed all four seeds. No heat map was taken
   of these routes. Seed 3 of 1aaa931 never left the placer's annealing, which
   drew for ever for a right-lane block RAM outside its region; the right
   lane now starts on a block RAM column and `flow/region_rules.py` checks
   every block RAM region (9ff2918, run 64).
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
6. **Grade 7 closes neither 80 MHz nor the committed seed.** The routed seeds
   of the restructured trees reach core_clk 78.93 to 81.15 MHz (runs 55 to
   63), and no tree had its committed seed and another at 80 MHz, so the core
   PLL runs at 78.125 MHz, above the floors of 76.9 MHz (host bus) and 71.2
   MHz (latency sum), with the latency sum (273 cycles, 3.518 us bound) and
   lane margins (1.25 for the extractor) restated there. 79.17 and 78.57 MHz
   (25 MHz / 6 x 19 and / 7 x 22) are PLL settings too, but not a whole number
   of kHz, which `CORE_CLK_KHZ` and the benches need. On 1aaa931 the committed
   seed 2 turned upward (item 3), so release 2.0 has no committed-seed figure,
   no bitstream and is not made. Seed 1 meets every clock, even 80 MHz (80.04
   MHz). On 7e3170c (same RTL, every seed placed) the committed seed turned
   upward again, and seeds 1, 3 and 5 miss core_clk at 77.95 MHz, sdram_clk
   at 99.89 MHz, and core_clk, tx_clk and port 0's receive clock at 77.85,
   124.13 and 123.70 MHz; their worst core_clk paths are the transition
   unit's select loop, 12.8 ns with 10.9 ns of routing. On 1504d65 the
   committed seed turned upward again, seeds 1 and 3 meet every clock (core_clk
   79.02 and 79.71 MHz) and seed 5 misses core_clk at 77.43 MHz. The next whole-kHz
   setting below 78.125 MHz that `ecppll` offers is 75 MHz, below the host
   floor, so no lower fallback is open. The worst paths are single nets of 4 to 6 ns between units that
   change with every placement. The four-cycle select loop of the Deep select
   loop chapter is not built (R2-1).
7. **DR-27 is not corrected.** With 4-word records (snap length 0) and a
   `RING_READ` write after each record, the host read buffer's restarts add a
   read burst every 66 clocks. The capture writes then get 78.32% of the
   clocks, 2.51 Gb/s, against the 2.73 Gb/s that the Bandwidth section of the
   SDRAM chapter derives for a read every 128 clocks (`make unit-capture`,
   real controller, seed 4, on 0f0975a), and 78.05% (2.50 Gb/s) on 3da24ef.
   The restart is kept because `host_core` drops the words it holds ahead at
   every `RING_READ` write. The 70% floor of the requirements (2.24 Gb/s)
   still holds.
8. **The QSPI inputs leave little margin at the pins (DR-36).** Every route
   measures each QSPI pad path against the QSPI budget
   (`flow/qspi_io_delays.py`, `scripts/check_qspi_io_routes.py`, seen to fail
   on a bad delay file). The outputs and their enables leave I/O registers on
   the falling edge, 4.31 to 5.04 ns from SCK against 3.0 to 7.0 ns. The
   inputs and chip select cannot be registered in the I/O cells without
   another clock per transaction, so each `qspi_io` bit reaches its flip-flops
   through one LUT (proved equal at the ports by `formal-qspi-equiv`) held
   within six tiles of the balls, and needs 2.20 and 2.35 ns of the 3.7 ns
   setup on seeds 1 and 5 of 1aaa931. Without the region every seed failed
   (run 63). The figures use the Trellis pad delays and a global clock network
   that nextpnr gives no delay.
9. **LUT RAM reads on their own clock are timed from the read address only
   (DR-37).** `check_crossings` finds every LUT RAM read into another clock in
   the routed netlist and holds each capture to the core edges between write
   and first read (the `rx_buffer` descriptors, 3 periods, 38.4 ns at 78.125
   MHz), and fails on one it does not list. LUT RAMs read on their write clock
   (verdict queue, port counters) are still timed from the read address, and
   no check shows that the logic reading a descriptor masks its value while it
   is written.
10. **The equivalent planted fault of row 13 is argued, not proved.** Rows 13
    and 14 of `tests/mutants.tsv` are listed with their reasons and never
    counted as caught. Row 13 can differ when a frame dropped before the first
    commit still has reads left and the next frame in its slot starts after
    that commit, and no bench covers that case.
11. **MDIO writes cut by a core reset** are completed with ones by the PHY,
    since the PHY never sees the reset (Host interface chapter, MDIO master).
    The host must restore the PHY registers it relies on after a core reset.
12. **Some long paths are left as they are.** The host's counter read index
    reaches all eight ports' counter RAMs through a decode that synthesis
    shares between them (11.94 ns routed on seed 3 of run 35b), and per-port
    copies need a change in `ipf_core`. The classifier's key select keeps a
    4.3 ns route across the field vector, and removing it would add a cycle.
    The gatherer's window reads would need a cycle of the read pipeline, and
    so of a latency term. `make merged-registers`, a release bar, finds 107
    merged groups and none of the registers that must stay apart on 1aaa931.
13. **`make model` checks the early gather model in three parts.** A run in
    which port 0 loses its clock, its third frame writes a word and port 1's
    second frame writes a word belongs to none of the parts, so `make model`
    does not check it. The whole model, which covers it, found no error when
    run by hand on eed076c (23.9 M states, 145 s). `make model` is a release
    bar and checks the capture ring model as it stands (6 models, 18.6 M
    states, 21 variants rejected on 1aaa931).
14. **Synchronizer hops can still leave their budget.**
    `flow/synchronizers.py` routes and locks every hop before the rest, holds
    it to a budget found on the device and makes room near a chain. The routed
    grade 7 seeds of runs 56 to 63 and of 1aaa931 give 0.83 to 0.90 ns against
    1.0 ns, but two seeds (run 59 seed 2, run 61 seed 1) had one `reset_sync`
    hop of 1.06 ns. On seed 3 of the grade 8 routes of 1aaa931 the script
    found no free flip-flop site within 8 tiles for a capture reset
    synchronizer and stopped the route; since 7e3170c such a stage gets room
    made or the nearest free site within 16 tiles with a warning, and that
    route then finished with every hop at 0.71 ns or less (run 66). A stage
    placed that far leaves its crossing path to the crossing check.
15. **`unit-lane-cancel` needs a second clock to show the DR-17 guard.** Every
    unit bench takes its core clock from the core PLL. At 80 MHz the published
    pointer was never behind the descriptor (0 of 2,400 frames), so planted
    fault 11 is caught only by the bench's named margin case at 120 MHz.
16. **The port MAC alone has no margin at grade 7.** Without its output
    register the transmit FIFO's block RAM takes 5.05 ns at grade 7, and the
    unit reached 163.3 to 165.5 MHz of tx_clk against 167 MHz (fe83ac4).
    With the output register (c6888d9) seed 1 passes, but seed 2 misses rxc
    at 162.9 MHz (`rx_error` into `frame_abort`) and seed 3 tx_clk at 164.2
    MHz (the start threshold compare into the line register enable), and
    placement alone moves these figures by up to about 42 MHz
    (`runs/ooc-mac`). In the release of 1aaa931 rxc
    reaches 167.1 MHz against 167 MHz, and seed 2 gives different figures from
    identical runs. On 8edc42f, where `mac_rx` and the receive FIFO's write side
    first took a reset on rx_clk edges, rxc reached 166.03 MHz, with the length
    compare's carry chain in the synchronous reset of the discard pulses.
    1504d65 judges the length and FCS a cycle ahead and reaches 167.53 MHz on
    seed 1, 0.5 MHz of margin.
17. **Router2's timing-driven ripup runs to iteration 1,500 when a clock
    fails, and comes with the routes that turn upward.** In nextpnr-ecp5
    0.11.1 a route whose arcs keep failing slack after the congestion is gone
    keeps routing them until iteration 1,500, about 85 minutes at grade 7
    (seeds 2 and 5 of run 48), and stops without overuse. The flow's
    three-hour limit still holds. The option is kept: without it (run 64 on
    the netlist of 1aaa931) the committed seed routes but reaches core_clk
    72.44 MHz and misses tx_clk, and seed 5 reaches 67.92 MHz, against 80.04
    and 80.35 MHz with it on the seeds that routed in run 62.
18. **`tx_threshold` of the port MAC bench misses below 80.08 MHz.** The
    scenario pauses the transmit writer for 33 core cycles after every 8
    words, 8 words per 41 cycles against 512 ns on the wire, and frames run
    dry below 79.175 MHz (measured). The gatherer reads one window per
    received frame, at most once per 672 ns on a port, so `tx_window_reads`,
    the specified worst case, passes at 78.125 and 71.2 MHz. `tx_threshold`
    stays in as a listed miss, which `make unit-mac` prints and does not fail
    on and which misses the release's `unit-mac` and `netlist-mac` bars.
19. **The SDRAM is not wholly on the bottom edge.** The requirements place the
    SDRAM at 3.3 V on the bottom, but on the CABGA756 the bottom edge has only
    the 24 user pins of bank 4 (bank 8 is the configuration bank) against the
    57 pins of the SDRAM. The clock, address and command (21 pins) take bank 4,
    and the 32 data and 4 mask pins take the lowest 36 pins of bank 3 on the
    right edge, next to the bottom right corner and beside the 2.5 V PHY bank
    2. The board must route those 36 nets to the right edge (Pin and bank plan
    chapter).
20. **Reset mends that rest on arguments or zero-delay runs.** The rule
    statistics take the core reset on clock edges two or three cycles after it
    asserts, and a clear that a reset cut before its answer is sent again and
    skipped by its tag if it was already written back. The tag has four bits
    and steps only with rule clears, so it aliases only if sixteen rule clears
    in a row were lost without being sent again, which no path of the host
    interface does. A rule statistics read answered not ready after 8 core
    cycles would also leave its clear unsent again, and the unit's worst read
    latency is 7 cycles (`unit-stats`). No simulation models a PLL lock loss,
    whose reset is the same as that of `reset_n`, and the top-level testbench
    reaches the power-on reset only through `reset_n`. `unit-mac-loss` is a
    zero-delay run and shows that the receive FIFO's write inputs change only
    on rx_clk edges, not the behaviour of a flip-flop inside its setup window.
    `test-memory-resets` follows each write back to the first flip-flop, so a
    cut captured by a register without reset in front of a memory is not seen,
    and it passes the capture FIFOs by a declared reason (their enable alone
    can be cut, at a fill pointer past the committed words) rather than by
    structure.
21. **`formal-qspi-equiv` cannot pass on this tree.** It proves `qspi_slave`
    equal at its ports to its form of 5ef8e0e, before its input paths were
    shortened, and that form resets the handshake with the power-on reset and
    has no `request_tag`. The equivalence of the shortened input paths is
    therefore not proved again for the slave as it now stands. The target is
    outside CI and the release.
