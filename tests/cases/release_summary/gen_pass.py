#!/usr/bin/env python3
"""Writes the passing release record of one speed grade in the formats of each step: pass is grade 7, pass8 grade 8."""

import argparse
import os

# per grade: the core_clk target, each seed's core_clk, the core PLL dividers (CLKI_DIV, CLKFB_DIV,
# CLKOP_DIV) and the out-of-context target of the core_clk units
GRADES = {
    7: dict(target=80.0, core={"2": 81.26, "1": 77.52, "3": 80.41, "5": 78.93}, pll=(5, 16, 7), unit=106.7),
    8: dict(target=90.0, core={"2": 91.42, "1": 86.37, "3": 90.58, "5": 88.14}, pll=(4, 13, 7), unit=120.0),
}
SEEDS = {
    "2": dict(tx=131.07, sdram=104.66, qspi=121.30, rx=[148.11, 152.40, 160.93, 157.28, 149.75, 171.02,
                                                        166.59, 162.18],
              iterations=2211, seconds=6431),
    "1": dict(tx=128.90, sdram=101.93, qspi=117.45, rx=[150.02, 146.77, 158.61, 163.35, 144.20, 152.88,
                                                        170.14, 159.06],
              iterations=2480, seconds=7245),
    "3": dict(tx=133.62, sdram=107.21, qspi=125.84, rx=[142.39, 151.17, 155.73, 149.90, 161.48, 158.02,
                                                        168.35, 164.81],
              iterations=1902, seconds=5788),
    "5": dict(tx=127.35, sdram=100.48, qspi=119.63, rx=[145.96, 149.31, 162.27, 154.08, 150.65, 147.52,
                                                        173.40, 160.77],
              iterations=2655, seconds=8012),
}
CELLS = [("TRELLIS_COMB", 62702, 83640), ("TRELLIS_FF", 37928, 83640), ("TRELLIS_RAMW", 968, 10455),
         ("DP16KD", 162, 208), ("TRELLIS_IO", 168, 365), ("EHXPLLL", 2, 4), ("DCCA", 13, 56)]

REVIEW = ["order", "swap_refuse", "clock_stop", "discard_counts", "core_reset", "tx_reset", "drift", "corners",
          "sdram_reset", "capture_flood", "worst_case", "cancel_fcs", "cancel_rx_er", "cancel_oversize",
          "cancel_overflow", "cancel_descriptors", "cancel_runt", "short_cancel", "early_extract", "early_release",
          "cancel_reuse", "mark_contention", "latency_burst", "clock_stop_counts", "swap_mid_gather",
          "swap_half_gathered", "clock_stop_gather", "clock_stop_tail", "forwarder_gather_share",
          "latency_short_burst"]
FULL_RATE = [("fullrate", 3714.388, 13661, 12647, 1.850, 282968), ("lane_253", 2512.016, 3656, 3656, 2.746, 71530),
             ("lane_deep", 2510.442, 3784, 1892, 2.746, 69114), ("lane_profiles", 2506.880, 11904, 11904, 1.322,
                                                                 238075),
             ("drift_level", 1702.304, 10968, 10968, 1.195, 219370), ("drift_64", 2101.776, 24160, 24160, 1.315,
                                                                     483211)]
COVERAGE = ["short", "order", "swap_refuse", "clock_stop", "discard_counts", "core_reset", "tx_reset", "corners",
            "mdio", "statistics", "sdram_reset"]


def write(root, path, text):
    full = os.path.join(root, path)
    os.makedirs(os.path.dirname(full), exist_ok=True)
    with open(full, "w") as handle:
        handle.write(text)


def bench(name, frames, forwarded, worst, checks, simulated, lost=0, tolerated=0):
    return ("frames 700, images build/image/reference.img and build/image/small.img, scenario %s, seed 1\n"
            "every port ready at 99.918 us, 75.498 us after asking\n"
            "loaded build/image/reference.img into bank 1: 7846 words in 1306.620 us\n"
            "simulated %.3f us, frames in %d, forwarded %d, lost %d, tolerated losses %d\n"
            "worst latency beyond store-and-forward %.3f us (limit 4.000 us), shortest transmit gap 12 bytes, "
            "gaps under 12 0\n"
            "%d passed, 0 failed\n" % (name, simulated, frames, forwarded, lost, tolerated, worst, checks))


def tail(text, count):
    return "\n".join(text.splitlines()[-count:]) + "\n"


def routes(root, speed):
    grade = GRADES[speed]
    for seed, figures in SEEDS.items():
        figures = dict(figures, core=grade["core"][seed])
        folder = "pnr/seed%s/" % seed
        overuse = [35512, 12083, 4210, 1733, 602, 148, 21, 0]
        log = "Info: Program Version nextpnr-0.11\n"
        for index, count in enumerate(overuse):
            iteration = figures["iterations"] - len(overuse) + 1 + index
            log += "Info:     iter=%d wires=1120966 overused=%d overuse=%d archfail=NA\n" % (iteration, count, count)
        log += ("Info: Router2 time %.2fs\nInfo: Routing..\nInfo: Routing 0 arcs.\nInfo: Routing complete.\n"
                "Info: Clock '$glbnet$sdram_capture_clk' has no interior paths\n"
                "Info: Program finished normally.\n" % (figures["seconds"] - 700))
        # nextpnr exits non-zero on a missed clock, so the flow keeps no runtime for those seeds
        met = figures["core"] >= grade["target"]
        write(root, folder + "nextpnr.log", log)
        if met:
            write(root, folder + "runtime", "%d\n" % figures["seconds"])

        clocks = [("core_clk", figures["core"], grade["target"]), ("qspi_sck", figures["qspi"], 50.0)]
        clocks += [("rgmii_rxc[%d]" % port, mhz, 125.0) for port, mhz in enumerate(figures["rx"])]
        clocks += [("sdram_pll_clk", figures["sdram"], 100.0), ("tx_clk", figures["tx"], 125.0)]
        summary = "Clock                                      Achieved MHz  Target MHz  Result\n"
        errors = []
        for name, achieved, target in sorted(clocks):
            verdict = "PASS" if achieved >= target else "FAIL"
            summary += "%-42s %12.2f  %10.2f  %s\n" % (name, achieved, target, verdict)
            if verdict == "FAIL":
                errors.append("error: clock $glbnet$%s: %.2f MHz against %.2f MHz\n" % (name, achieved, target))
        summary += "hold violations: 0\n\nCell            Used  Available\n"
        for cell, used, available in CELLS:
            summary += "%-13s %6d  %9d\n" % (cell, used, available)
        if met:
            summary += "\nruntime: %d s\n" % figures["seconds"]
        summary += "".join(errors) + "pnr check: %d errors\n" % len(errors)
        write(root, folder + "summary.txt", summary)

        crossings = ""
        rows = [("$glbnet$core_clk", "$glbnet$qspi_sck$TRELLIS_IO_IN", 7.40, 20.0)]
        rows += [("$glbnet$core_clk", "$glbnet$rgmii_rxc[%d]$TRELLIS_IO_IN" % port, 1.92 + 0.11 * port, 8.0)
                 for port in range(8)]
        rows += [("$glbnet$core_clk", "$glbnet$sdram_pll_clk", 1.87, 10.0), ("$glbnet$core_clk", "$glbnet$tx_clk",
                                                                          4.93, 8.0),
                 ("$glbnet$qspi_sck$TRELLIS_IO_IN", "$glbnet$core_clk", 4.24, 11.1)]
        rows += [("$glbnet$rgmii_rxc[%d]$TRELLIS_IO_IN" % port, "$glbnet$core_clk", 1.15 + 0.07 * port, 8.0)
                 for port in range(8)]
        rows += [("$glbnet$sdram_capture_clk", "$glbnet$sdram_pll_clk", 1.85, 5.5),
                 ("$glbnet$sdram_pll_clk", "$glbnet$core_clk", 1.95, 10.0),
                 ("$glbnet$tx_clk", "$glbnet$core_clk", 4.18, 8.0)]
        for source, destination, delay, bound in sorted(rows):
            crossings += "%-45s -> %-45s %6.2f ns  bound %5.1f  %s\n" % (source, destination, delay, bound, "ok")
        crossings += "synchronizer hops, sync_bit:                    330, worst 0.96 ns\n"
        crossings += "synchronizer hops, reset_sync:                  112, worst 0.71 ns\n"
        crossings += "synchronizer hops, capture FIFO read pointer:    20, worst 0.88 ns\n"
        crossings += "synchronizer hops: 462, worst 0.96 ns, bound 1.0 ns\n"
        crossings += ("LUT RAM reads, rx_buffer descriptors (rx to core): 832 RAM cells, 480 captures, worst 12.64 ns, "
                      "bound %.1f ns, ok, at u_core.lanes[0].u_lane.u_gatherer.window_words_TRELLIS_FF_Q_3.DI\n"
                      % (3 * 1000.0 / grade["target"]))
        crossings += "crossing check: 0 errors\n"
        write(root, folder + "crossings.txt", crossings)

        receive = ""
        entries = ["PCLKT70", "PCLKT71", "PCLKT60", "PCLKT61", "PCLKT20", "PCLKT21", "URQPCLKCIB0", "URQPCLKCIB1"]
        buffers = ["X3/Y46/LDCC2", "X3/Y46/LDCC4", "X3/Y46/LDCC0", "X3/Y46/LDCC1", "X123/Y46/RDCC0",
                   "X123/Y46/RDCC1", "X123/Y46/RDCC2", "X123/Y46/RDCC3"]
        for port in range(8):
            fabric = port >= 6
            receive += "port %d  rxc pad to buffer %s through %s %.3f ns  allowed %.2f to %.2f  ok\n" % (
                port, buffers[port], entries[port], 0.575 if fabric else 0.250, 0.45 if fabric else 0.0,
                1.05 if fabric else 0.30)
            receive += "port %d  5 capture cells on the port's own buffer\n" % port
        receive += "rx clock route check: 0 errors\n"
        write(root, folder + "rx_clock_routes.txt", receive)

        sdram = ("sdram output enable: worst route 1.045 ns (sdram_dq[3]), margin 3.1 ns\n"
                 "sdram write data: worst route 2.184 ns (sdram_dq[17]), margin 3.1 ns\n"
                 "sdram io routes: pass\n")
        write(root, folder + "sdram_io_routes.txt", sdram)

        qspi = ("qspi input setup: worst 2.914 ns (qspi_io[1] to u_qspi.kind_TRELLIS_FF_Q DI), bound 3.7 ns\n"
                "qspi input hold: worst -1.046 ns (qspi_io[0] to u_qspi.shift_in_TRELLIS_FF_Q_5 M), bound 10.7 ns\n"
                "qspi select recovery: worst 2.512 ns (qspi_cs_n to u_qspi.count_TRELLIS_FF_Q_2 LSR), bound 9.7 ns\n"
                "qspi select removal: worst -0.771 ns (qspi_cs_n to u_qspi.phase_TRELLIS_FF_Q LSR), bound 9.7 ns\n"
                "qspi output register feed: worst 2.435 ns (qspi_io[2] enable from qspi_pads[2].u_pad$IOL from "
                "u_qspi.drive_TRELLIS_FF_Q), bound 10.0 ns\n"
                "qspi output data: 4.218 to 4.847 ns from the sck pin (qspi_io[2] data from qspi_pads[2].u_pad$IOL), "
                "window 3.0 to 7.0 ns, host margin 2.55 ns\n"
                "qspi output enable: 4.262 to 4.986 ns from the sck pin (qspi_io[0] enable from "
                "qspi_pads[0].u_pad$IOL), window 3.0 to 7.0 ns, host margin 2.41 ns\n"
                "qspi io routes: pass\n")
        write(root, folder + "qspi_io_routes.txt", qspi)

        route = ("mkdir -p build/pnr/seed%s/\ndate +%%s > build/pnr/seed%s/start\n"
                 "timeout 10800 nextpnr-ecp5 --85k --package CABGA756 --speed %d --json build/synth/ipf_top.json "
                 "--seed %s --log build/pnr/seed%s/nextpnr.log\n" % (seed, seed, speed, seed, seed))
        if met:
            route += ("Info: Program finished normally.\n"
                      "mv build/pnr/seed%s/ipf_top.config.tmp build/pnr/seed%s/ipf_top.config\n" % (seed, seed))
        else:
            route += ("ERROR: Max frequency for clock '$glbnet$core_clk': %.2f MHz (FAIL at %.2f MHz)\n"
                      "Info: Program finished normally.\n"
                      "make[2]: *** [mk/flow.mk:34: build/pnr/seed%s/ipf_top.config] Error 1\n"
                      % (figures["core"], grade["target"], seed))
        write(root, "steps/route-%s.status" % seed, "%d %d\n" % (0 if met else 2, figures["seconds"] + 4))
        write(root, "steps/route-%s.log" % seed, route)
        write(root, "steps/route-checks-%s.status" % seed, "%d 38\n" % (0 if met else 2))
        write(root, "steps/route-checks-%s.log" % seed, summary + crossings + receive + sdram + qspi)

    write(root, "steps/bitstream.status", "0 51\n")
    write(root, "steps/bitstream.log",
          "test -f build/pnr/seed2/ipf_top.config || \\\n"
          "ecppack --compress build/pnr/seed2/ipf_top.config build/pnr/seed2/ipf_top.bit\n"
          "wc -c build/pnr/seed2/ipf_top.bit\n2183410 build/pnr/seed2/ipf_top.bit\n")


def simulations(root):
    step = "make refmodel image\nmake build/tb/ipf/tb_ipf\n"
    for index, (name, simulated, frames, forwarded, worst, checks) in enumerate(FULL_RATE):
        text = bench(name, frames, forwarded, worst, checks, simulated)
        write(root, "tb/%s.log" % name, text)
        step += ("scenario %s\n" % name if index else "") + tail(text, 4)
    write(root, "steps/fullrate.log", step)
    write(root, "steps/fullrate.status", "0 5402\n")

    step = "make refmodel image\nmake build/tb/ipf/tb_ipf\n"
    for index, name in enumerate(REVIEW):
        worst = 2.741 if name == "worst_case" else 3.688 if name == "tx_reset" else 1.2 + 0.05 * index
        text = bench(name, 900 + 31 * index, 880 + 31 * index, worst, 9000 + 517 * index, 2300.0 + 11 * index)
        if name == "worst_case":
            text = text.replace("simulated", "phase worst_case: worst latency 2.741 us (limit 4.000 us), "
                                "0 lost so far\nsimulated")
        write(root, "tb/%s.log" % name, text)
        step += "scenario %s\n" % name + tail(text, 4)
    write(root, "steps/sim-review.log", step)
    write(root, "steps/sim-review.status", "0 1188\n")

    step = "make refmodel image\nmake build/tb/coverage/tb_cov\nrm -f build/tb/coverage/*.dat\n"
    for index, name in enumerate(COVERAGE):
        step += "%d passed, 0 failed\n" % (12000 + 733 * index)
    step += ("verilator_coverage --write-info build/tb/coverage/merged.info build/tb/coverage/*.dat\n"
             "python3 sim/tb/coverage_check.py build/tb/coverage/merged.info --limit 90\n"
             " 100.0%    142/142    /work/rtl/classify/classifier.v\n"
             "  95.7%     88/92     /work/rtl/host/table_loader.v\n"
             "total 97.4% of 2714 lines, limit 90.0%\n")
    write(root, "steps/tb-coverage.log", step)
    write(root, "steps/tb-coverage.status", "0 1630\n")

    smoke = bench("short", 823, 640, 1.777, 1669, 2118.406)
    write(root, "steps/netlist-smoke.log", "make refmodel image\nmake build/release/netlist/tb/tb_netlist\n"
          + tail(smoke, 6) + "short on the netlist: 2710 s, exit 0\n")
    write(root, "steps/netlist-smoke.status", "0 4180\n")

    groups = ["rgmii_txc", "rgmii_txd", "rgmii_tx_ctl", "phy_mdc", "phy_mdio driven", "phy_reset_n",
              "sdram control", "sdram_ba, sdram_a", "sdram_dqm", "sdram_dq driven", "host_irq_n", "qspi_io driven",
              "resets held", "lane controls", "port controls", "host and capture"]
    four = "plls locked at 2.540 us\nevery reset released at 93.664 us\n"
    four += "".join("%-20s unknown in 0 of 120000 samples\n" % group for group in groups)
    four += ("checked from 93.664 to 153.664 us\n17 passed, 0 failed\npass  four-state run of ipf_top\n"
             "pass  control: mdio_oe without reset caught (unknown phy_mdio driven)\n2 passed, 0 failed\n")
    write(root, "steps/four-state-top.log", four)
    write(root, "steps/four-state-top.status", "0 64\n")


def units(root, speed):
    unit = GRADES[speed]["unit"]
    core = "%g" % unit
    logs = {
        "ooc-capture": "capture_core clk: 133.1 MHz against %s MHz, 2891 LUTs, 2410 FFs\n"
                       "capture_sdram clk: 137.5 MHz against 134 MHz, 415 LUTs, 388 FFs\n" % core,
        "ooc-classify": "clk: 150.3 MHz, target %.1f MHz\nDP16KD: 16 of 208\nTRELLIS_COMB: 4866 of 83640\n" % unit,
        "ooc-host": "qspi_slave sck: 192.8 MHz against 67 MHz, 345 LUTs, 258 FFs\n"
                    "host_core clk: 179.9 MHz against %s MHz, 747 LUTs, 896 FFs\n"
                    "qspi_slave sck: 192.8 MHz against 67 MHz, 345 LUTs, 258 FFs\n"
                    "host_core clk: 179.9 MHz against %s MHz, 747 LUTs, 896 FFs\n" % (core, core),
        "ooc-lane": "build/lane/ooc/report_1.json: core_clk 137.48 MHz against %.2f, met\n"
                    "    DP16KD 4, TRELLIS_COMB 6120, TRELLIS_FF 5512\n"
                    "build/lane/ooc/report_2.json: core_clk 135.94 MHz against %.2f, met\n"
                    "    DP16KD 4, TRELLIS_COMB 6120, TRELLIS_FF 5512\n"
                    "committed seed met, 1 of 1 others met\n" % (unit, unit),
        "ooc-mac": "rxc: 220.8 MHz, target 167.0 MHz\ntx_clk: 197.0 MHz, target 167.0 MHz\n"
                   "core_clk: 194.1 MHz, target %.1f MHz\nDP16KD: 4 of 208\n" % unit,
        "ooc-mdio": "mdio_master clk: 254.9 MHz against %s MHz, 88 LUTs, 71 FFs\n" % core,
        "ooc-parser": "build/parser/ooc/report_2.json: core_clk 128.42 MHz against %.2f, met\n"
                      "build/parser/ooc/report_1.json: core_clk 121.40 MHz against %.2f, met\n"
                      "build/parser/ooc/report_3.json: core_clk 123.20 MHz against %.2f, met\n"
                      "build/parser/ooc/report_4.json: core_clk 129.15 MHz against %.2f, met\n"
                      "committed seed met, 3 of 3 others met\n" % (unit, unit, unit, unit),
        "ooc-sdram": "sdram_controller clk: 151.0 MHz against 134 MHz, 612 LUTs, 455 FFs\n",
        "ooc-stats": "rule_stats: 8 DP16KD, 0 LUT RAM cells, 1210 LUT4, 96 CCU2C, 1302 flip-flops\n"
                     "rule_stats clk: 168.7 MHz against %s MHz, 1389 LUTs, 8 DP16KD\n" % core,
    }
    for step, text in logs.items():
        command = ("timeout 1200 nextpnr-ecp5 --85k --package CABGA756 --speed %d --out-of-context --placer static "
                   "--json build/%s/ooc/netlist.json --report build/%s/ooc/report.json\n" % (speed, step[4:], step[4:]))
        write(root, "steps/%s.log" % step, command + text)
        write(root, "steps/%s.status" % step, "0 900\n")
    write(root, "steps/unit-sizes.log", "python3 scripts/unit_sizes.py --files build/synth/ipf_top.json\n"
          "unit sizes: 9 units within their limits\n")
    write(root, "steps/unit-sizes.status", "0 41\n")


def checks(root):
    rows = [("1", "unit-lane", "rtl/lane/forwarder.v"), ("2", "unit-classify", "rtl/classify/entry_check.v"),
            ("3", "unit-mac", "rtl/mac/mac_tx.v"), ("4", "unit-host", "rtl/host/table_loader.v"),
            ("5", "pincheck", "constraints/pins.lpf"), ("6", "flowcheck", "constraints/timing.lpf"),
            ("7", "unit-stats", "rtl/stats/rule_stats.v"), ("8", "unit-sdram", "rtl/sdram/sdram_controller.v"),
            ("9", "unit-capture", "rtl/capture/capture_core.v"), ("10", "unit-mdio", "rtl/host/mdio_master.v")]
    mutants = "python3 scripts/mutants.py run --build build/mutants\n"
    for number, check, path in rows:
        mutants += "%-3s %-10s %-16s %s:%s %s\n" % (number, "caught", check, path, "anchor", "swap_add_sub")
        if number == "4":
            mutants += "%-3s %-10s %-16s %s:%s %s\n" % ("11", "equivalent", "unit-lane", "rtl/lane/gatherer.v",
                                                        "if (read_valid_2)", "false_condition")
            mutants += "    equivalent: the beat lands before the slot can be opened again\n"
    mutants += "10 caught, 1 equivalent, 0 failed\n"
    logs = {
        "mutants": mutants,
        "unit-host-planted": "read_after_clear         caught by clear: FAIL clear answer 5\nall 37 planted faults caught\n",
        "unit-mdio-planted": "divider_too_small        caught by write_read: FAIL mdc period 380 ns\n"
                             "all 9 planted faults caught\n",
        "unit-sdram-planted": "planted tRFC fault caught: tRFC before ACTIVE: 20000 ps, at least 66000 ps\n",
        "unit-tests-selfcheck": "caught reference drop_tag in test_model.py by test_tag_clash\n"
                                "143 of 143 tests seen failing on a fault\n35 passed, 0 failed\n",
        "rx-clock-probe": "rx clock route check: 0 errors\nerror: port 0: rxc pad to buffer 1.210 ns outside 0.00 "
                          "to 0.30\nrx clock route check: 1 errors\n",
        "sdram-io-probe": "sdram io routes: pass\nsdram io: sdram_dq[0]: write data route 3.400 ns, at or above 3.1 ns\n"
                          "sdram io routes: FAIL, 4 errors\n",
        "flowcheck": "python3 scripts/check_flow.py\nflow check: 0 errors\n",
        "pincheck": "bank 0  3.3 V    9 pins\npin check: 168 pins, 0 errors\n"
                    "bad pin plans: 6 of 6 rejected as expected\n",
        "pins-sdram": "sdram pin stage: 24 output registers, 32 DQ pins, 32 enables, 0 failures\n",
        "unit-sdram-power-up": "sdram unit: 2417 checks, 0 failures, 0 model violations\n",
    }
    for step, text in logs.items():
        write(root, "steps/%s.log" % step, text)
        write(root, "steps/%s.status" % step, "0 300\n")


def benches(root, speed):
    input_divider, feedback_divider, _ = GRADES[speed]["pll"]
    khz = 25000 * feedback_divider // input_divider
    clock = "core_clk %d kHz\n" % khz
    host = clock + "".join("%-18s %5d checks, 0 failed\n" % (name, 1000 + 37 * index) for index, name in
                           enumerate(["registers", "table", "commit", "qspi_abort", "core_reset", "random"]))
    host += "unit-host passed: 7222 checks in 6 scenarios, 5120.4 us simulated\n"
    capture = clock + "880 captures, 860 accepted, 797 records checked, 20 drops, 8 flushes\nPASS flush_tb\n"
    for seed in range(1, 5):
        capture += clock + "seed %d, stand-in wait 1 to 9\nnormal: 175 records checked\nPASS capture_tb\n" % seed
    mac = "timeout 300 python3 sim/unit/mac/run_unit.py --core-khz %d --build build/mac/unit\n" % khz
    for scenario in ["line_rate", "errors", "clock_stop", "tx_reset"]:
        mac += "pass  %s\n      %s" % (scenario, clock)
    mac += "pass  tx_window_reads +margin_case\n      core_clk 71200 kHz, margin case\n"
    mac += "pass  control 'wrong CRC residue' caught by errors\n"
    netlist = "189 DP16KD cells checked against the model\npass  control 'half-registered block RAM' refused\n"
    for scenario in ["line_rate +frames=8", "errors", "clock_stop"]:
        netlist += "pass  %s\n      %s" % (scenario, clock)
    cancel = (clock + "600 frames per port, 2400 windows, 17009 beats, 1200 parser starts\n"
              "published pointer behind the last descriptor taken: 0 cycles in 0 runs\nPASS tb_short_cancel\n"
              "core_clk 120000 kHz, margin case\n600 frames per port, 2400 windows, 18192 beats, 1200 parser "
              "starts\npublished pointer behind the last descriptor taken: 271 cycles in 261 runs\n"
              "PASS tb_short_cancel\n")
    mdio = clock + "write_read   passed, 45255 checks\nrandom       passed, 82356 checks\n"
    mdio += "mdio_master at %d kHz, divider %d: 127611 checks, 0 failed\n" % (khz, 2 * -(-khz // 4500))
    models = ["bank_swap", "host_handshake", "capture_ring", "early_gather_loss"]
    model = "models to check: %s\n" % " ".join(models)
    model += "".join("%s: %d states, %d rules fired in %ds.\n" % (name, 813 * 7 ** index, 96 * 7 ** index, index)
                     for index, name in enumerate(models))
    model += "variants to reject: 3\nhost_replay: rejected, invariant \"no request runs twice\" failed\n"
    model += "capture_unordered: rejected, deadlock\n"
    model += "early_gather_mark_overwrite: rejected, deadlock\n"
    merged = ("34278 register bits on 33710 flip-flops, 107 groups of merged registers\n"
              "2601 of 3749 register names of the RTL are named in the netlist, the others were removed or renamed\n\n"
              "merged: u_sdram, 1 flip-flops, fanout 4 to 4\n    u_sdram.command_copy[0]\n\n"
              "no register that must stay apart is merged\n")
    logs = {"unit-host": host, "unit-capture": capture, "unit-mac": mac, "netlist-mac": netlist,
            "unit-lane-cancel": cancel, "unit-mdio": mdio, "model": model, "merged-registers": merged}
    for step, text in logs.items():
        write(root, "steps/%s.log" % step, text)
        write(root, "steps/%s.status" % step, "0 240\n")


def clocks(root, speed):
    input_divider, feedback_divider, output_divider = GRADES[speed]["pll"]
    write(root, "clocks.v", "module core_pll_setting (input wire ref_clk, output wire core_clk);\n"
          "    EHXPLLL #(\n"
          "        .CLKI_DIV(%d),\n"
          "        .CLKFB_DIV(%d),\n"
          "        .FEEDBK_PATH(\"CLKOP\"),\n"
          "        .CLKOP_DIV(%d)\n"
          "    ) u_core_pll (\n"
          "        .CLKI(ref_clk), .CLKFB(core_clk), .CLKOP(core_clk)\n"
          "    );\n"
          "endmodule\n" % (input_divider, feedback_divider, output_divider))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", type=int, choices=sorted(GRADES), required=True)
    parser.add_argument("root")
    arguments = parser.parse_args()
    root, speed = arguments.root, arguments.grade
    write(root, "commit", "0123456789abcdef0123456789abcdef01234567\n")
    write(root, "start", "1766000000\n")
    write(root, "duration", "11520\n")
    write(root, "grade", "%d\n" % speed)
    clocks(root, speed)
    routes(root, speed)
    simulations(root)
    units(root, speed)
    checks(root)
    benches(root, speed)


if __name__ == "__main__":
    main()
