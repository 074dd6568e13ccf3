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
| `release` | out-of-context timing of each unit, full-rate simulation, coverage | no |
| `model` | Murphi models of `doc/models.rst`, with Rumur | no |

The tools are those of the machine image: Yosys 0.69 with its ECP5 flow,
nextpnr-ecp5 0.11, Verilator 5.046, Icarus Verilog 13, g++ 12 and Python 3.
`make model` needs Debian's `rumur` package, and the placement pictures of
`runs/` are drawn by `scripts/placement_png.py` with the standard library.

## Status

Each figure below names the run and commit that made it, and the runs are
recorded under `runs/`. The RTL has not changed since 8e9f5cf. The drift run
and the coverage figure were made before the last RTL changes (the local
reset synchronizers of e376ad5 and the register stage on the table write port
of 8e9f5cf) and have not been repeated since.

### Met

| Item | Figure | Run |
|---|---|---|
| CI from a clean clone with an empty `HOME` | 6 steps passed, 0 failed, about 6 minutes | `bash .ci/run` on 0a2b3de |
| Short top-level testbench against the model | 878 frames, 0 lost, 14,722 checks passed, worst latency 1.955 us | `make sim-short` in CI on 0a2b3de |
| Full-rate run at 90 MHz core clock, all eight ports at line rate | 13,609 frames, 0 lost, 279,819 checks passed, worst latency 1.945 us | `runs/fullrate`, run 5 on 642e524 |
| Opposite drift of 200 ppm (DR-1) | 24,296 frames, 0 lost, 7,599 gaps shortened to 8 bytes | `runs/fullrate`, run 4 on 590a6ac |
| Review scenarios `order`, `swap_refuse`, `clock_stop`, `discard_counts`, `core_reset`, `tx_reset`, `drift`, `corners` | all pass, 0 failed | `make sim-review` on 79e0181 |
| Line coverage of the RTL by the testbench | 94.9% of 1,405 Verilator line points, limit 90% | `make tb-coverage` on e376ad5 |
| Unit tests of the compiler and the model, written from the specification | 96 and 43 tests pass, 33 of 33 planted faults caught by `unit-tests-selfcheck` | `make unit-compiler unit-model` |
| Compiler refuses 2,048 rules, places the 1,800-rule reference set (DR-10) | 1,832 placed before the refusal, 1,800 of 1,800 placed | `test_capacity_2048` |
| Parser lane alone, 120 MHz target (DR-9) | 127.52 MHz on the committed seed 2, 123.17 and 124.10 MHz on seeds 3 and 4, 108.62 MHz on seed 1 | `runs/ooc-parser` |
| Other units alone | classifier 148.85 MHz, lane logic 150.8 MHz, port MAC 206.3 / 195.7 / 145.1 MHz (rx, tx, core), host 210.7 / 169.1 MHz (qspi, core) | `runs/ooc-*` |
| Pin plan | 168 pins, banks and I/O standards checked against the device database | `make pincheck` |
| Planted faults | 6 of 6 caught, one in the pin plan and one in the clock constraints | `make mutants` |
| Protocol models | bank swap 813 states, host handshake 1,008 states, no error; 4 faulty variants rejected | `make model` |

### Known issues

1. **No full-size route has completed.** The design packs to 66,119 of 83,640
   LUT sites (79%). Router1 stalled, and router2 turned back in every run, at
   best after reaching 11,142 overused wires with each lane held in its half
   of the die. With that floorplan the estimates after placement are 52 to 62
   MHz for core_clk and 109 to 119 MHz for tx_clk against 90 and 125 MHz. The
   most congested nets are the parser's result selection into the extractor and
   the classifier's enables and key selection. Timing closure, hold, the
   routed crossing bounds and the receive clock route check of the full design
   are therefore not shown, and no bitstream has been packed. Ten runs and
   their causes are in `runs/pnr-full`.
2. **Port 7's receive clock route is outside its budget (DR-14).** On the
   receive capture alone with the committed pin plan (`make rx-clock-probe`),
   ports 0 to 5 take the dedicated 0.25 ns path and port 6 routes in 0.575 ns,
   but port 7 routes from its GR_PCLK pin to its clock buffer in 1.145 ns,
   above the 1.05 ns that the receive budget allows, and the check fails. The
   route is chosen by the router, so the fix must constrain it or change the
   clock pin or the input delay of that port. It has not been checked on the
   full design, which has not routed.
3. **The design is well over its LUT estimate.** Each parser lane takes about
   14,900 LUT sites and 822 distributed RAMs (its three units each hold two
   window copies and a copy of part of the node table in distributed RAM), the
   extractor about 4,300 LUT4 per lane to place 768 field bits from 8 byte
   lanes, and the classifier about 5,100 per lane, 2,104 of them to select four
   key slots out of 24 each cycle. The plan's figures are 18,000 for both
   parser lanes with extraction and 7,000 for both classifiers.
4. **The two-cycle select loop did not close.** It reached 71 MHz out of
   context, so the lane runs three units with three-cycle loops and nine frames
   in flight. The lane resolves three transitions per cycle while every slot
   walks, and 2.63 per cycle measured over 600 frames of 24 transitions,
   including the start and hand-off of each frame.
5. **The worst-case latency sum is above the limit.** With the three-cycle
   loop the terms of the Specification chapter add up to 368 core cycles, 4.09
   us at 90 MHz, against 4 us. The measured worst is 1.955 us in `short`, 1.945
   us at full rate and 3.776 us in `tx_reset`, so the limit rests on the runs,
   not on the bound. The sum also assumes results leave the parser oldest
   first, while the parser hands them out round robin.
6. **Not built:** the capture writer, the SDRAM controller, the rule statistics
   and the MDIO master. Their pins are held at safe levels, rule statistics read
   as zero and capture reads return ready with zero data. DR-3, DR-7 and DR-8
   stay open.
7. **Grade 7** has not been started, and the clock monitor takes its core clock
   figure from a parameter that the top level leaves at 90 MHz.
8. **Release items not yet run:** four place-and-route seeds, the netlist smoke
   test of the whole design, a four-state run of the whole design, and the
   bitstream.
9. The transmit FIFO level under drift is shown only through zero loss and the
   shortened gaps, and a 1 ms run cannot show the level after the 0.24 s that a
   200 ppm offset alone needs.
10. A later word of a register read burst that is not ready in time reads as
    zero with no status, so the testbench reads counters one word per
    transaction.
11. Port counters are not compared after core or transmit resets, and the
    counter for a frame cut by a receive clock loss is not specified.
