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
| `doc/models.rst` | Murphi models of the bank swap and the host handshake |
| `doc/compiler.rst`, `doc/model.rst` | table compiler and bit-exact reference model |
| `doc/mac.rst`, `doc/host.rst` | port MAC and host interface internals |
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
| `sim` | top-level testbench, scenario `short` | yes |
| `mutants` | planted faults of `tests/mutants.tsv` | yes |
| `synth`, `pack` | `synth_ecp5 -nowidelut` of `ipf_top`, nextpnr pack with the pin plan | yes |
| `pnr-check-N` | place and route on seed `N`, then the timing, crossing and receive clock checks | no |
| `place-N` | placement alone on seed `N`, with estimated core_clk paths, a congestion map and a picture | no |
| `release` | out-of-context timing of each unit, full-rate simulation, coverage | no |
| `model` | Murphi models of `doc/models.rst`, with Rumur | no |

The tools are those of the machine image: Yosys 0.69 with its ECP5 flow,
nextpnr-ecp5 0.11, Verilator 5.046, Icarus Verilog 13, g++ 12 and Python 3.
`make model` needs Debian's `rumur` package, and the placement pictures of
`runs/` are drawn by `scripts/placement_png.py` with the standard library.

## Status

Each figure below names the run and commit that made it, and the runs are
recorded under `runs/`. The RTL last changed in f8f484b (df3b0fb changed two
comments only), and every simulation figure below was made on that RTL.

### Met

| Item | Figure | Run |
|---|---|---|
| CI from a clean clone with an empty `HOME` | 6 steps passed, 0 failed, 4 minutes 9 seconds | `bash .ci/run` on ac92a06 |
| Short top-level testbench against the model | 878 frames, 0 lost, 14,717 checks passed, worst latency 2.015 us | `make sim-short` on f8f484b |
| Full-rate run at 90 MHz core clock, all eight ports at line rate | 13,609 frames, 0 lost, 279,819 checks passed, worst latency 2.001 us | `make fullrate` on f8f484b (`runs/fullrate`, run 8) |
| Opposite drift of 200 ppm (DR-1) | 24,296 frames, 0 lost, 7,602 gaps shortened to 8 bytes, worst latency 1.349 us | `drift` scenario, 1 ms, on f8f484b (`runs/fullrate`, run 9) |
| Review scenarios `order`, `swap_refuse`, `clock_stop`, `discard_counts`, `core_reset`, `tx_reset`, `drift`, `corners` | all pass, 0 failed; worst latency 3.712 us in `tx_reset` | `make sim-review` on f8f484b |
| Line coverage of the RTL by the testbench | 95.0% of 1,504 Verilator line points, limit 90% | `make tb-coverage` on f8f484b |
| Unit tests of the compiler and the model, written from the specification | 96 and 43 tests pass, 33 of 33 planted faults caught by `unit-tests-selfcheck` | `make unit-compiler unit-model` |
| Compiler refuses 2,048 rules, places the 1,800-rule reference set (DR-10) | 1,832 placed before the refusal, 1,800 of 1,800 placed | `test_capacity_2048` |
| Other units alone, 120 MHz core target | classifier 152.74 MHz (f8f484b); lane logic 147.60 and 154.70 MHz on seeds 1 and 2; port MAC 187.5, 197.0 and 127.2 MHz (rx, tx, core, against 167, 167 and 120); host 210.7 and 177.6 MHz (qspi, core) (c11f8b8) | `make ooc-classify ooc-lane ooc-mac ooc-host` |
| Receive clock routes of ports 6 and 7 (DR-14) on the receive capture alone | both 0.575 ns with the pre-route buffer lock, inside 0.45 to 1.05 ns; a swapped clock ball is rejected | `make rx-clock-probe` on 77fa18c (`runs/rx-clock-probe`) |
| Full-size place and route | routed in 2,808 s; tx_clk 141.16 MHz, receive clocks 162.07 to 189.72 MHz, qspi_sck 149.70 MHz, no hold violation; receive clock routes of the full design within their windows (ports 6 and 7 at 0.575 ns); `ecppack` converts the result (core_clk and crossings fail, below) | run 18b, `runs/pnr-full` |
| Pin plan | 168 pins, banks and I/O standards checked against the device database | `make pincheck` |
| Planted faults | 6 of 6 caught, one in the pin plan and one in the clock constraints | `make mutants` |
| Protocol models | bank swap 813 states, host handshake 1,008 states, no error; 4 faulty variants rejected | `make model` |

### Known issues

1. **core_clk misses 90 MHz in the full-size route.** The only complete
   route, run 18b of `runs/pnr-full` (netlist of df3b0fb, seed 5, d088d26's
   flow), reaches 72.61 MHz. Its worst path runs from a sub-select register of
   lane 1's parser hand-off into the extractor's directory register, 12.66 ns
   of routing. The other seven seeds of that netlist and every earlier netlist
   did not finish routing with the default router2 weights, and the release's
   four routed seeds have not been run.
2. **The crossing check fails on the routed design.** In run 18b the
   core_clk to rgmii_rxc[2] and rgmii_rxc[3] crossings take 8.64 and 8.12 ns
   against their 8.0 ns bound, and 124 of 368 synchronizer hops take more than
   1.0 ns (worst 1.74 ns), because their flip-flops were placed apart.
3. **The design is over its LUT estimate.** The plan's figures are 18,000
   LUTs for both parser lanes with extraction and 7,000 for both classifiers.
   Synthesized without flattening on f8f484b (counting six LUT sites for each
   16 x 4 LUT RAM and two for each carry cell), a parser lane is 2,796 LUT
   sites of its own and 2,063 per transition unit (three per lane), the
   extractor 4,582 and the classifier 1,914 with 1,160 more in its CRC and 916
   in its entry checks. The classifier of f8f484b packs to 3,867
   TRELLIS_COMB alone.
4. **The two-cycle select loop did not close.** It reached 71 MHz out of
   context, so the lane runs three units with three-cycle loops and nine frames
   in flight. The lane resolves three transitions per cycle while every slot
   walks, and 2.63 per cycle measured over 600 frames of 24 transitions,
   including the start and hand-off of each frame.
5. **The worst-case latency sum is above the limit.** With the three-cycle
   loop, the extractor's result register, two cycles per classifier profile
   and the field vector read in place, the terms of the Specification chapter
   add up to 383 core cycles, 4.28 us at 90 MHz, against 4 us. The measured worst is 2.015 us in `short`,
   2.001 us at full rate and 3.712 us in `tx_reset`, so the limit rests on the
   runs, not on the bound. Results now leave the parser oldest first, as the
   sum assumes.
6. **Not built:** the capture writer, the SDRAM controller, the rule statistics
   and the MDIO master. Their pins are held at safe levels, rule statistics read
   as zero and capture reads return ready with zero data. DR-3, DR-7 and DR-8
   stay open.
7. **Grade 7** has not been started, and the clock monitor takes its core clock
   figure from a parameter that the top level leaves at 90 MHz.
8. **Release items not yet run:** four routed place-and-route seeds, the
   netlist smoke test of the whole design and a four-state run of the whole
   design. No bitstream is kept; run 18b's configuration converts with
   `ecppack` but fails core_clk.
9. The transmit FIFO level under drift is shown only through zero loss and the
   shortened gaps, and a 1 ms run cannot show the level after the 0.24 s that a
   200 ppm offset alone needs.
10. A later word of a register read burst that is not ready in time reads as
    zero with no status, so the testbench reads counters one word per
    transaction.
11. Port counters are not compared after core or transmit resets, and the
    counter for a frame cut by a receive clock loss is not specified.
12. Profile word 0 of the table image gives bit 31 both to the profile enable
    and to the enable of key slot 3, so an enabled profile always has key slot
    3 on. A profile that needs fewer slots must give slot 3 a zero mask. The
    format of the Formats chapter needs a bit of its own for one of the two.
13. The classifier now takes two cycles per profile and reads the field vector
    in place, so a frame with four profiles holds the extractor's output for 9
    of the 15 cycles that a lane has for a 64-byte frame at line rate, and the
    extractor's next frame waits for it. The full-rate run shows no loss. The
    Microarchitecture chapter does not say in which cycle an error pulse enters
    or leaves its queue, so the classifier testbench allows a window for a
    frame held back by a full queue and does not check the threshold of 128.
14. **The parser lane alone misses 120 MHz (DR-9).** `make ooc-parser` on
    51ee965 gives 110.11 MHz on the committed seed 2 and 112.91, 107.35 and
    120.35 MHz on seeds 1, 3 and 4, so the check fails. The worst path on every
    seed is a unit's select loop, 6.65 to 7.66 ns of it routing. The same unit
    logic met the target on all four seeds in step 13 of `runs/ooc-parser`
    (0d44a17), before the result queue and the kept sub-select copies were
    added to the lane.
