#!/usr/bin/env python3
import argparse
import concurrent.futures
import math
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
LIBRARY = ["rtl/lib/reset_sync.v", "rtl/lib/reset_sync_clocked.v", "rtl/lib/sync_bit.v", "rtl/lib/toggle_sync.v",
           "rtl/lib/ram_sdp_dual_clock.v"]
PRIMS = ["sim/prims/iddrx1f.v", "sim/prims/oddrx1f.v", "sim/prims/delayg.v"]
BENCH = "sim/unit/mac/tb_port_mac.v"
BLOCK_RAM_MODEL = "sim/release/dp16kd.v"
BLOCK_RAM_CHECK = "sim/release/netlist_cells.py"

SCENARIOS = [
    ("line_rate", []),
    ("line_rate", ["+rx_ppm=100", "+frames=16"]),
    ("line_rate", ["+rx_ppm=-100", "+frames=16"]),
    ("errors", []),
    ("clock_stop", []),
    ("rejoin_traffic", []),
    ("discard_counts", []),
    ("slow_clock", []),
    ("tx_gap", []),
    ("tx_threshold", []),
    ("tx_window_reads", []),
    ("tx_reset", []),
    ("core_reset", []),
]

# the floor of the core clock in the Latency section of the specification
FLOOR_KHZ = 71200
FLOOR_SCENARIOS = [
    ("tx_window_reads", []),
]

# tx_threshold pauses the writer for 33 cycles after every 8 words, which keeps up with the 512 ns
# that 8 words take on the wire only from 41 / 512 ns, 80078.125 kHz. Below that clock its failure
# is a listed miss, provided it is the TX_ER of a frame that ran dry.
LISTED_MISSES = {
    "tx_threshold": (41e6 / 512, "ERROR frame ended with TX_ER",
                     lambda khz: "8 words per 41 cycles, %.1f ns, against 512 ns on the wire" % (41e6 / khz)),
}

# negative controls: name, file, text, replacement, testbench parameters, and
# the scenario with its arguments that must fail on that copy of the design
CONTROLS = [
    ("commit pointer not frozen", "clock_monitor.v",
     "receive_hold <= 1'b1;\n                        freeze       <= 1'b1;",
     "receive_hold <= 1'b1;\n                        freeze       <= 1'b0;", [], "clock_stop", []),
    ("receive side not held on a loss", "clock_monitor.v",
     "else if (state == RUN && (timeout || (window_end && !rate_good)))\n            receive_hold_rx <= 1'b1;",
     "else if (state == RUN && (timeout || (window_end && !rate_good)))\n            receive_hold_rx <= 1'b0;",
     [], "rejoin_traffic", []),
    ("rate tolerance opened", "clock_monitor.v",
     "TOLERANCE  = EXPECTED / 50;", "TOLERANCE  = EXPECTED;", [], "slow_clock", []),
    ("discard synchronizers not held through the drain", "port_mac.v",
     "wire discard_reset = port_reset | discard_hold;",
     "wire discard_reset = port_reset;", [], "discard_counts", []),
    ("read-and-clear drops waiting events", "port_counters.v",
     "wire             taken = !clearing && turn == i;",
     "wire             taken = turn == i || (clearing && subtract_index == i);", [], "discard_counts", []),
    ("wrong CRC residue", "mac_rx.v", "32'hDEBB20E3", "32'hDEBB20E2", [], "errors", []),
    ("descriptor queue not checked", "mac_rx.v",
     "(length[10:3] == 8'd0 && !descriptor_room)", "1'b0", [], "errors", []),
    ("runt published on its partial eighth word", "rx_buffer.v",
     "if (frame_words == 8'd7 && !word_partial)\n                    frame_published <= 1'b1;",
     "if (frame_words == 8'd7)\n                    frame_published <= 1'b1;", [], "errors", []),
    ("forwarder granted over the gatherer", "rx_buffer.v",
     "assign forward_grant    = forward_read & ~gather_read;",
     "assign forward_grant    = forward_read;", [], "line_rate", ["+frames=8"]),
    ("transmit side ignores a core reset", "tx_buffer.v",
     ".reset_in(tx_reset | core_reset)", ".reset_in(tx_reset)", [], "tx_reset", []),
    ("rest of a cut copy accepted", "tx_buffer.v",
     "tx_write && !core_side_reset && !cut &&", "tx_write && !core_side_reset &&", [], "tx_reset", []),
    ("cut frame closed without TX_ER", "mac_tx.v",
     "line_enable <= 1'b1;\n            line_error  <= 1'b1;",
     "line_enable <= 1'b0;\n            line_error  <= 1'b0;", [], "tx_reset", []),
    ("no gap shortening", None, None, None, ["-P", "tb_port_mac.SHORT_GAP=12"], "tx_gap", []),
    ("start threshold of 2 words", None, None, None,
     ["-P", "tb_port_mac.START_THRESHOLD=2"], "tx_threshold", []),
    ("start threshold of 2 words", None, None, None,
     ["-P", "tb_port_mac.START_THRESHOLD=2"], "tx_window_reads", []),
]


# the synthesized netlist, with the block RAM model of the netlist smoke test;
# tx_gap needs an internal level
NETLIST_SCENARIOS = [
    ("line_rate", ["+frames=8"]),
    ("errors", []),
    ("clock_stop", []),
    ("discard_counts", []),
    ("tx_threshold", []),
    ("tx_window_reads", []),
    ("tx_reset", []),
    ("core_reset", []),
]


def listed_miss(scenario, core_khz, text):
    if scenario not in LISTED_MISSES:
        return None
    limit, symptom, reason = LISTED_MISSES[scenario]
    errors = [line for line in text.splitlines() if "ERROR" in line]
    if core_khz >= limit or not errors or not errors[0].endswith(symptom):
        return None
    return "below %.3f kHz: %s" % (limit, reason(core_khz))


# a frame that ran dry is accepted below the clock of the listed miss, and refused at that clock
# or when another error comes first
def listed_miss_control():
    ran_dry = (ROOT / "tests/cases/mac_unit/ran_dry.log").read_text()
    wrong_frame = (ROOT / "tests/cases/mac_unit/wrong_frame.log").read_text()
    limit = LISTED_MISSES["tx_threshold"][0]
    return (listed_miss("tx_threshold", 78125, ran_dry) is not None
            and listed_miss("tx_threshold", math.ceil(limit), ran_dry) is None
            and listed_miss("tx_threshold", 78125, wrong_frame) is None)


def compile_bench(directory, rtl_dir, parameters, core_khz):
    directory.mkdir(parents=True, exist_ok=True)
    output = directory / "tb.vvp"
    sources = [BENCH] + PRIMS + LIBRARY + sorted(str(p) for p in rtl_dir.glob("*.v"))
    command = (["iverilog", "-g2005", "-o", str(output), "-I", "sim/unit/mac",
                "-P", f"tb_port_mac.CORE_CLK_KHZ={core_khz}"] + parameters + sources)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    if result.returncode != 0:
        raise RuntimeError(f"iverilog failed:\n{result.stderr}")
    return output


def compile_netlist_bench(directory, core_khz):
    directory.mkdir(parents=True, exist_ok=True)
    netlist = directory / "port_mac_netlist.v"
    sources = " ".join(str(ROOT / p) for p in LIBRARY + sorted(f"rtl/mac/{p.name}" for p in (ROOT / "rtl/mac").glob("*.v")))
    script = (f"read_verilog {sources}; chparam -set CORE_CLK_KHZ {core_khz} port_mac; "
              f"synth_ecp5 -nowidelut -top port_mac; "
              f"write_verilog -noattr {netlist}")
    result = subprocess.run(["yosys", "-q", "-l", str(directory / "yosys.log"), "-p", script],
                            cwd=ROOT, capture_output=True, text=True, timeout=900)
    if result.returncode != 0:
        raise RuntimeError(f"yosys failed:\n{result.stderr}")
    check = subprocess.run([sys.executable, BLOCK_RAM_CHECK, str(netlist), str(directory / "cells")],
                           cwd=ROOT, capture_output=True, text=True, timeout=120)
    if check.returncode != 0:
        raise RuntimeError(f"block RAM check failed:\n{check.stdout}{check.stderr}")
    print(check.stdout.splitlines()[-1])
    cells_dir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                               check=True).stdout.strip() + "/ecp5"
    cells = directory / "cells.v"
    cells.write_text('`include "common_sim.vh"\n`include "ccu2c_sim.vh"\n')
    output = directory / "tb.vvp"
    command = (["iverilog", "-g2012", "-DNETLIST", "-o", str(output), "-I", "sim/unit/mac", "-I", cells_dir,
                "-P", f"tb_port_mac.CORE_CLK_KHZ={core_khz}",
                BENCH, str(netlist)] + PRIMS + [BLOCK_RAM_MODEL, str(cells)])
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    if result.returncode != 0:
        raise RuntimeError(f"iverilog failed:\n{result.stderr}")
    return output, netlist


# The block RAM check must refuse a setting that the model does not cover, here an output
# register on one half of a 36-bit cell only.
def block_ram_control(directory, netlist):
    text = netlist.read_text()
    setting = '.REGMODE_B("OUTREG")'
    if setting not in text:
        return None
    planted = directory / "control_block_ram" / netlist.name
    planted.parent.mkdir(parents=True, exist_ok=True)
    planted.write_text(text.replace(setting, '.REGMODE_B("NOREG")', 1))
    check = subprocess.run([sys.executable, BLOCK_RAM_CHECK, str(planted), str(planted.parent / "cells")],
                           cwd=ROOT, capture_output=True, text=True, timeout=120)
    return check.returncode != 0 and "REGMODE_A" in check.stderr


def run_scenario(bench, scenario, arguments, log, limit=100):
    command = ["vvp", "-n", str(bench), f"+scenario={scenario}"] + arguments
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=limit)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = "time-out\n"
    log.write_text(text)
    passed = f"PASS {scenario}" in text and "ERROR" not in text
    return passed, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--netlist", action="store_true")
    parser.add_argument("--core-khz", type=int, required=True, help="core clock of the image")
    options = parser.parse_args()
    build = pathlib.Path(options.build).resolve()
    if build.exists():
        shutil.rmtree(build)

    failures = 0
    misses = 0
    name = "listed miss of another error or at %d kHz" % math.ceil(LISTED_MISSES["tx_threshold"][0])
    if listed_miss_control():
        print(f"pass  control '{name}' refused")
    else:
        failures += 1
        print(f"FAIL  control '{name}' not refused")

    if options.netlist:
        bench, netlist = compile_netlist_bench(build, options.core_khz)
        runs = [(bench, options.core_khz, scenario, arguments) for scenario, arguments in NETLIST_SCENARIOS]
        limit = 600
        caught = block_ram_control(build, netlist)
        if caught is None:
            failures += 1
            print("FAIL  control 'half-registered block RAM' could not be planted")
        elif caught:
            print("pass  control 'half-registered block RAM' refused by the block RAM check")
        else:
            failures += 1
            print("FAIL  control 'half-registered block RAM' not refused by the block RAM check")
    else:
        bench = compile_bench(build, ROOT / "rtl/mac", [], options.core_khz)
        floor_bench = compile_bench(build / "floor", ROOT / "rtl/mac", [], FLOOR_KHZ)
        runs = [(bench, options.core_khz, scenario, arguments) for scenario, arguments in SCENARIOS]
        runs += [(floor_bench, FLOOR_KHZ, scenario, arguments + ["+margin_case"])
                 for scenario, arguments in FLOOR_SCENARIOS]
        limit = 100

    def scenario_job(item):
        index, (run_bench, core_khz, scenario, arguments) = item
        log = build / f"{index:02d}_{scenario}.log"
        passed, text = run_scenario(run_bench, scenario, arguments, log, limit)
        summary = [line for line in text.splitlines() if line.startswith((scenario.split("_")[0], "core_clk "))]
        miss = None if passed else listed_miss(scenario, core_khz, text)
        return scenario, arguments, passed, miss, summary, log

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for scenario, arguments, passed, miss, summary, log in pool.map(scenario_job, enumerate(runs)):
            label = " ".join([scenario] + arguments)
            print(f"{'pass' if passed else 'miss' if miss else 'FAIL'}  {label}")
            for line in summary:
                print(f"      {line}")
            if miss:
                misses += 1
                print(f"      listed miss {miss}")
            elif not passed:
                failures += 1
            if not passed:
                print(f"      see {log}")

    if not options.netlist:
        def control_job(item):
            index, (name, source, text, replacement, parameters, scenario, arguments) = item
            directory = build / f"control_{index:02d}"
            rtl_dir = directory / "rtl"
            shutil.copytree(ROOT / "rtl/mac", rtl_dir)
            if source is not None:
                path = rtl_dir / source
                original = path.read_text()
                if original.count(text) != 1:
                    return name, scenario, None
                path.write_text(original.replace(text, replacement))
            control_bench = compile_bench(directory, rtl_dir, parameters, options.core_khz)
            passed, _ = run_scenario(control_bench, scenario, arguments + ["+stop_on_error"],
                                     directory / "run.log")
            return name, scenario, not passed

        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            for name, scenario, caught in pool.map(control_job, enumerate(CONTROLS)):
                if caught is None:
                    failures += 1
                    print(f"FAIL  control '{name}' could not be planted")
                elif caught:
                    print(f"pass  control '{name}' caught by {scenario}")
                else:
                    failures += 1
                    print(f"FAIL  control '{name}' not caught by {scenario}")

    if misses:
        print(f"{misses} listed {'miss' if misses == 1 else 'misses'}, not counted as failures")
    if failures:
        print(f"{failures} failures")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
