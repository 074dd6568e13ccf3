#!/usr/bin/env python3
"""Judges the reports of a release run against the bars of the requirements, one line per bar."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pll_clock import clkop_khz  # noqa: E402

# bars of the requirements, core_clk by speed grade
CORE_TARGET_MHZ = {7: 80.0, 8: 90.0}
CLOCK_BARS = [
    ("tx_clk 125 MHz", ["tx_clk"], 125.0),
    ("each receive clock 125 MHz", ["rgmii_rxc[%d]" % port for port in range(8)], 125.0),
    ("sdram_clk 100 MHz", ["sdram_pll_clk"], 100.0),
    ("qspi_sck 50 MHz", ["qspi_sck"], 50.0),
]
# The release runs core_clk at the output of the core PLL in the RTL. When no route meets the grade's
# target, the setting is lowered and the target bar stays, reported as missed. The setting may not
# fall below the floors of the Specification chapter.
CORE_FLOORS_MHZ = [("host bus", 76.9), ("latency sum", 71.2)]
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCKS_FILE = os.path.join(ROOT, "rtl", "ipf_clocks.v")
CAPTURE_CLOCK = "sdram_capture_clk"
CAPTURE_MHZ = 100.0
LATENCY_LIMIT_US = 4.0
COVERAGE_LIMIT = 90.0
PLANTED_MINIMUM = 3

# The capture clock drives only the DQ capture registers in the I/O cells, so nextpnr reports no
# frequency for it. Its one timed path is the transfer to sdram_clk, which the crossing check bounds.
CAPTURE_TRANSFER_NS = 5.5

FULL_RATE_PHASES = [
    ("fullrate", "mix"),
    ("lane_253", "253-byte frames"),
    ("lane_deep", "deepest parse"),
    ("lane_profiles", "four profiles"),
    ("drift_level", "drift to the FIFO level"),
    ("drift_64", "drift at 64 bytes"),
]

# units alone are timed a third above the clock of their domain, None for core_clk at the grade's target
UNIT_CLOCKS = {
    ("capture_core", "clk"): None,
    ("capture_sdram", "clk"): 100.0,
    ("classifier", "clk"): None,
    ("qspi_slave", "sck"): 50.0,
    ("host_core", "clk"): None,
    ("lane", "core_clk"): None,
    ("port_mac", "rxc"): 125.0,
    ("port_mac", "tx_clk"): 125.0,
    ("port_mac", "core_clk"): None,
    ("mdio_master", "clk"): None,
    ("parser_lane", "core_clk"): None,
    ("sdram_controller", "clk"): 100.0,
    ("rule_stats", "clk"): None,
}
UNIT_OF_STEP = {"ooc-classify": "classifier", "ooc-mac": "port_mac", "ooc-lane": "lane", "ooc-parser": "parser_lane"}
OOC_STEPS = ["ooc-capture", "ooc-classify", "ooc-host", "ooc-lane", "ooc-mac", "ooc-mdio", "ooc-parser",
             "ooc-sdram", "ooc-stats"]


class Miss(Exception):
    pass


class Release:
    def __init__(self, arguments):
        self.arguments = arguments
        self.steps = os.path.join(arguments.release, "steps")
        self.bars = []
        self.judged_steps = set()
        self.grade = arguments.speed
        self.target = CORE_TARGET_MHZ[arguments.speed]
        try:
            self.setting, self.setting_error = clkop_khz(arguments.clocks, "u_core_pll") / 1000.0, None
        except ValueError as error:
            self.setting, self.setting_error = None, str(error)
        try:
            self.start = int(open(os.path.join(arguments.release, "start")).read().split()[0])
        except (OSError, ValueError, IndexError):
            self.start = None

    def bar(self, name, judge, steps=()):
        self.judged_steps.update(steps)
        try:
            figure, passed = judge()
        except Miss as error:
            figure, passed = str(error), False
        self.bars.append(passed)
        print("%s  %-38s %s" % ("PASS" if passed else "MISS", name, figure))

    # reports of this run only: a file older than the start of the release is not its record
    def read(self, path):
        if not os.path.isfile(path):
            raise Miss("missing report %s" % path)
        if self.start is None:
            raise Miss("no start time of the release, so %s cannot be dated" % path)
        if os.path.getmtime(path) < self.start:
            raise Miss("%s is older than this release" % path)
        return open(path, errors="replace").read()

    def step(self, name, time_out=True):
        text = self.read(os.path.join(self.steps, name + ".status")).split()
        if len(text) != 2 or not all(word.isdigit() for word in text):
            raise Miss("unparsed status of step %s: %r" % (name, " ".join(text)))
        log = self.read(os.path.join(self.steps, name + ".log"))
        code, seconds = int(text[0]), int(text[1])
        if time_out and code and re.search(r"\] Error 124$|\(exit 124\)$", log, re.M):
            raise Miss("step %s timed out after %s s" % (name, format(seconds, ",")))
        return code, seconds, log

    def passed_step(self, name):
        code, seconds, log = self.step(name)
        if code:
            raise Miss("step %s failed with exit %d" % (name, code))
        return log


def unparsed(path, line):
    return Miss("unparsed line in %s: %s" % (path, line.strip()[:100]))


def number(value):
    return format(int(value), ",")


# pnr_summary.py output
def read_pnr_summary(release, path):
    clocks, hold, errors, final = {}, None, [], None
    for line in release.read(path).splitlines():
        if line.startswith("error: "):
            errors.append(line[7:])
            continue
        if not line.strip() or line.startswith(("Clock ", "Cell ")):
            continue
        match = re.fullmatch(r"(\S+)\s+([\d.]+)\s+([\d.]+)\s+(PASS|FAIL)", line)
        if match:
            clocks[match.group(1)] = (float(match.group(2)), float(match.group(3)), match.group(4))
            continue
        match = re.fullmatch(r"hold violations: (\d+)", line)
        if match:
            hold = int(match.group(1))
            continue
        if re.fullmatch(r"[A-Z][A-Z0-9_]+\s+\d+\s+\d+", line) or re.fullmatch(r"runtime: \d+ s", line):
            continue
        match = re.fullmatch(r"pnr check: (\d+) errors", line)
        if match:
            final = int(match.group(1))
            continue
        raise unparsed(path, line)
    if final is None or hold is None or not clocks:
        raise Miss("incomplete report %s" % path)
    return clocks, hold, errors


def read_crossings(release, path):
    rows, hops, reads, errors, final = [], None, [], [], None
    for line in release.read(path).splitlines():
        match = re.fullmatch(r"(\S+)\s+->\s+(\S+)\s+([\d.]+) ns\s+bound\s+([\d.]+)\s+(ok|OVER)", line)
        if match:
            rows.append((match.group(1), match.group(2), float(match.group(3)), float(match.group(4)),
                         match.group(5)))
            continue
        match = re.fullmatch(r"LUT RAM reads, (.+): \d+ RAM cells, \d+ captures, worst ([\d.]+) ns, bound ([\d.]+) ns, "
                             r"(ok|OVER), at \S+", line)
        if match:
            reads.append((match.group(1), float(match.group(2)), float(match.group(3)), match.group(4)))
            continue
        match = re.fullmatch(r"synchronizer hops: (\d+), worst ([\d.]+) ns, bound ([\d.]+) ns", line)
        if match:
            hops = (int(match.group(1)), float(match.group(2)), float(match.group(3)))
            continue
        # the hops of each kind of synchronizer, which the total line above sums
        if re.fullmatch(r"synchronizer hops, [\w ]+:\s+\d+, worst [\d.]+ ns", line):
            continue
        if line.startswith("error: "):
            errors.append(line[7:])
            continue
        match = re.fullmatch(r"crossing check: (\d+) errors", line)
        if match:
            final = int(match.group(1))
            continue
        raise unparsed(path, line)
    if final is None or hops is None:
        raise Miss("incomplete report %s" % path)
    return rows, hops, reads, errors, final


# nextpnr prints a constraint to 0.01 MHz, so 78.125 MHz reads 78.12 MHz
CONSTRAINT_ROUNDING_MHZ = 0.005


def judge_clock(clocks, names, target):
    figures = []
    for name in names:
        if name not in clocks:
            raise Miss("no figure for %s" % name)
        achieved, constraint, verdict = clocks[name]
        if constraint < target - CONSTRAINT_ROUNDING_MHZ and len(names) > 1:
            raise Miss("%s constrained at %.2f MHz" % (name, constraint))
        figures.append((achieved, name, verdict, constraint))
    worst = min(figures)
    passed = worst[0] >= target and all(verdict == "PASS" and constraint >= target - CONSTRAINT_ROUNDING_MHZ
                                        for _, _, verdict, constraint in figures)
    if len(names) == 1:
        # a clock constrained below its bar (core_clk at the release setting) is reported, never passed
        if worst[3] < target - CONSTRAINT_ROUNDING_MHZ:
            return "%.2f MHz, constrained at %.2f MHz" % (worst[0], worst[3]), False
        if worst[0] >= target and not passed:
            return "%.2f MHz, %s at its %.2f MHz constraint" % (worst[0], worst[2], worst[3]), False
        return "%.2f MHz" % worst[0], passed
    below = [name for achieved, name, _, _ in figures if achieved < target]
    figure = "%d of %d, worst %.2f MHz (%s)" % (len(names) - len(below), len(names), worst[0], worst[1])
    return figure, passed


def judge_capture(release, seed_dir):
    clocks, _, _ = read_pnr_summary(release, os.path.join(seed_dir, "summary.txt"))
    rows, _, _, _, _ = read_crossings(release, os.path.join(seed_dir, "crossings.txt"))
    transfer = [row for row in rows if CAPTURE_CLOCK in row[0] and "sdram_pll_clk" in row[1]]
    if not transfer:
        raise Miss("no routed transfer from the capture clock to sdram_clk")
    _, _, delay, bound, verdict = transfer[0]
    if bound > CAPTURE_TRANSFER_NS:
        raise Miss("transfer bounded at %.1f ns" % bound)
    figure = "transfer to sdram_clk %.2f ns of %.1f ns" % (delay, CAPTURE_TRANSFER_NS)
    passed = verdict == "ok" and delay <= CAPTURE_TRANSFER_NS
    if CAPTURE_CLOCK in clocks:
        achieved, constraint, clock_verdict = clocks[CAPTURE_CLOCK]
        figure = "%.2f MHz, %s" % (achieved, figure)
        passed = passed and achieved >= CAPTURE_MHZ and constraint >= CAPTURE_MHZ and clock_verdict == "PASS"
    else:
        log = release.read(os.path.join(seed_dir, "nextpnr.log"))
        routed = log.split("Info: Routing complete.")[-1]
        if "Clock '$glbnet$%s' has no interior paths" % CAPTURE_CLOCK not in routed:
            raise Miss("no frequency for %s and no statement that it has no interior paths" % CAPTURE_CLOCK)
        figure = "no path inside its domain, " + figure
    return figure, passed


# hold, and whatever else the pnr summary reports beyond the clocks of the bars
def judge_hold(release, seed_dir):
    clocks, hold, errors = read_pnr_summary(release, os.path.join(seed_dir, "summary.txt"))
    known = [name for _, names, _ in CLOCK_BARS for name in names] + ["core_clk", CAPTURE_CLOCK]
    others = ["%s %s" % (name, clocks[name][2]) for name in sorted(clocks) if name not in known]
    rest = [error for error in errors if not error.startswith("clock ") and "hold violations" not in error]
    figure = "%d violations" % hold
    if others:
        figure += ", clocks without a bar: " + ", ".join(others)
    if rest:
        figure += ", " + "; ".join(rest)
    return figure, hold == 0 and not rest and all(name.endswith("PASS") for name in others)


def judge_setting(release, clocks):
    if release.setting is None:
        raise Miss("no core PLL setting: %s" % release.setting_error)
    for name, floor in CORE_FLOORS_MHZ:
        if release.setting < floor:
            raise Miss("the setting is below the %g MHz floor of the %s" % (floor, name))
    return judge_clock(clocks, ["core_clk"], release.setting)


# The core_clk bars: the grade's target and, when the core PLL is set to another figure, the release
# setting. Other seeds are judged at the last of these.
def core_bars(release):
    bars = [("core_clk %g MHz" % release.target, lambda clocks: judge_clock(clocks, ["core_clk"], release.target))]
    if release.setting != release.target:
        name = "core_clk release setting %s" % ("%g MHz" % release.setting if release.setting else "unknown")
        bars.append((name, lambda clocks: judge_setting(release, clocks)))
    return bars


def timing_bars(release, seed_dir):
    summary = os.path.join(seed_dir, "summary.txt")
    bars = []
    for name, judge in core_bars(release):
        bars.append((name, lambda judge=judge: judge(read_pnr_summary(release, summary)[0])))
    for name, clock_names, target in CLOCK_BARS:
        bars.append((name, lambda names=clock_names, target=target:
                     judge_clock(read_pnr_summary(release, summary)[0], names, target)))
    bars.append(("capture clock 100 MHz", lambda: judge_capture(release, seed_dir)))
    bars.append(("hold", lambda: judge_hold(release, seed_dir)))
    return bars


def judge_route(release, seed, seed_dir):
    code, seconds, step_log = release.step("route-%s" % seed, time_out=False)
    runtime_path = os.path.join(seed_dir, "runtime")
    if os.path.isfile(runtime_path):
        seconds = int(release.read(runtime_path).split()[0])
    log = release.read(os.path.join(seed_dir, "nextpnr.log"))
    iterations = re.findall(r"iter=(\d+) wires=\d+ overused=(\d+)", log)
    last = "iteration %s, %s overused wires" % (number(iterations[-1][0]), number(iterations[-1][1])) \
        if iterations else "no router2 iteration"
    limit = release.arguments.route_limit
    if code and re.search(r"ipf_top\.config\] Error 124$", step_log, re.M):
        raise Miss("timed out after %s s at %s" % (number(seconds), last))
    if not re.search(r"nextpnr-ecp5 .*--speed %d\b" % release.grade, step_log):
        raise Miss("no nextpnr-ecp5 command at --speed %d in the route-%s log" % (release.grade, seed))
    if "Program finished normally" not in log or "Routing complete" not in log:
        errors = re.findall(r"^ERROR: .*", log, re.M)
        raise Miss("not finished (exit %d) at %s%s" % (code, last, ", " + errors[-1] if errors else ""))
    if not iterations:
        raise Miss("no router2 iteration in %s" % os.path.join(seed_dir, "nextpnr.log"))
    figure = "%s s of %s s, %s" % (number(seconds), number(limit), last)
    return figure, int(iterations[-1][1]) == 0 and seconds <= limit


def judge_crossing_check(release, seed_dir):
    rows, hops, reads, _, final = read_crossings(release, os.path.join(seed_dir, "crossings.txt"))
    over = sum(1 for row in rows if row[4] != "ok")
    figure = "%d crossings, %d over; %s synchronizer hops, worst %.2f ns" % (len(rows), over, number(hops[0]), hops[1])
    late = sum(1 for read in reads if read[3] != "ok")
    figure += "; %d LUT RAM reads bounded, %d over" % (len(reads), late)
    return figure, final == 0 and over == 0 and hops[0] > 0 and len(reads) > 0 and late == 0


def judge_rx_routes(release, seed_dir):
    path = os.path.join(seed_dir, "rx_clock_routes.txt")
    delays, final = {}, None
    for line in release.read(path).splitlines():
        match = re.fullmatch(r"port (\d)  rxc pad to buffer \S+ through .+ ([\d.]+) ns  allowed [\d.]+ to [\d.]+  "
                             r"(ok|OUTSIDE)", line)
        if match:
            delays[int(match.group(1))] = (float(match.group(2)), match.group(3))
            continue
        if re.fullmatch(r"port \d  \d+ capture cells on the port's own buffer", line) or line.startswith("error: "):
            continue
        match = re.fullmatch(r"rx clock route check: (\d+) errors", line)
        if match:
            final = int(match.group(1))
            continue
        raise unparsed(path, line)
    if final is None:
        raise Miss("incomplete report %s" % path)
    if sorted(delays) != list(range(8)):
        raise Miss("%d of 8 ports in %s" % (len(delays), path))
    figure = "8 ports, ports 6 and 7 at %.3f and %.3f ns" % (delays[6][0], delays[7][0])
    return figure, final == 0 and all(verdict == "ok" for _, verdict in delays.values())


def judge_sdram_routes(release, seed_dir):
    path = os.path.join(seed_dir, "sdram_io_routes.txt")
    worst, final = {}, None
    for line in release.read(path).splitlines():
        match = re.fullmatch(r"sdram (write data|output enable): worst route ([\d.]+) ns \(\S+\), margin [\d.]+ ns",
                             line)
        if match:
            worst[match.group(1)] = float(match.group(2))
            continue
        if line.startswith("sdram io: "):
            continue
        match = re.fullmatch(r"sdram io routes: (pass|FAIL, \d+ errors)", line)
        if match:
            final = match.group(1)
            continue
        raise unparsed(path, line)
    if final is None or len(worst) != 2:
        raise Miss("incomplete report %s" % path)
    figure = "worst write data %.3f ns, enable %.3f ns" % (worst["write data"], worst["output enable"])
    return figure, final == "pass"


def judge_qspi_routes(release, seed_dir):
    path = os.path.join(seed_dir, "qspi_io_routes.txt")
    worst, outputs, errors, final = {}, {}, [], None
    for line in release.read(path).splitlines():
        match = re.fullmatch(r"qspi (input setup|input hold|select recovery|select removal|output register feed): "
                             r"worst (-?[\d.]+) ns \(.+\), bound ([\d.]+) ns", line)
        if match:
            worst[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            continue
        match = re.fullmatch(r"qspi output (data|enable): (-?[\d.]+) to (-?[\d.]+) ns from the sck pin \(.+\), "
                             r"window [\d.]+ to [\d.]+ ns, host margin -?[\d.]+ ns", line)
        if match:
            outputs[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            continue
        if line.startswith("qspi io: "):
            errors.append(line[9:])
            continue
        match = re.fullmatch(r"qspi io routes: (pass|FAIL, \d+ errors)", line)
        if match:
            final = match.group(1)
            continue
        raise unparsed(path, line)
    required = ("input setup", "input hold", "select recovery", "select removal")
    if final is None or (final == "pass" and (any(name not in worst for name in required) or len(outputs) != 2)):
        raise Miss("incomplete report %s" % path)
    figures = []
    if "input setup" in worst:
        figures.append("input setup %.2f ns of %.1f" % worst["input setup"])
    if outputs:
        figures.append("output %.2f to %.2f ns" % (min(low for low, _ in outputs.values()),
                                                    max(high for _, high in outputs.values())))
    if final != "pass":
        figures.append(final + (" (%s)" % errors[0][:80] if errors else ""))
    return ", ".join(figures), final == "pass"


def judge_bitstream(release):
    log = release.passed_step("bitstream")
    sizes = re.findall(r"^(\d+) \S*ipf_top\.bit$", log, re.M)
    if not sizes or int(sizes[-1]) == 0:
        raise Miss("no bitstream size in the step log")
    return "ipf_top.bit of seed %s, %s bytes" % (release.arguments.seeds[0], number(sizes[-1])), True


# testbench summary lines of sim/tb/bench.cpp
def read_bench(release, path):
    figures = {}
    patterns = {
        "traffic": (r"simulated ", r"simulated ([\d.]+) us, frames in (\d+), forwarded (\d+), lost (\d+), "
                    r"tolerated losses (\d+)"),
        "latency": (r"worst latency beyond", r"worst latency beyond store-and-forward ([\d.]+) us "
                    r"\(limit ([\d.]+) us\), shortest transmit gap -?\d+ bytes, gaps under 12 \d+"),
        "checks": (r"\d+ passed, ", r"(\d+) passed, (\d+) failed"),
    }
    for line in release.read(path).splitlines():
        for key, (start, pattern) in patterns.items():
            if re.match(start, line):
                match = re.fullmatch(pattern, line)
                if not match:
                    raise unparsed(path, line)
                figures[key] = match.groups()
    for key in patterns:
        if key not in figures:
            raise Miss("no %s line in %s" % (key, path))
    return figures


def judge_phase(release, step, name):
    _, _, step_log = release.step(step)
    path = os.path.join(release.arguments.tb, name + ".log")
    failed = re.search(r"^FAIL \S*/%s\.log \(exit (\d+)\)$" % re.escape(name), step_log, re.M)
    if failed and failed.group(1) == "124":
        raise Miss("timed out")
    figures = read_bench(release, path)
    frames, _, lost, tolerated = (int(value) for value in figures["traffic"][1:])
    worst, limit = (float(value) for value in figures["latency"])
    passed_checks, failed_checks = (int(value) for value in figures["checks"])
    figure = "%s frames, %d lost, worst latency %.3f us of %.0f us, %s checks failed" % (
        number(frames), lost + tolerated, worst, LATENCY_LIMIT_US, number(failed_checks))
    if limit != LATENCY_LIMIT_US:
        raise Miss("the bench's latency limit is %.3f us" % limit)
    passed = (not failed and lost == 0 and tolerated == 0 and worst < LATENCY_LIMIT_US and failed_checks == 0
              and passed_checks > 0)
    return figure, passed


def judge_scenarios(release):
    _, _, step_log = release.step("sim-review")
    names = re.findall(r"^scenario (\w+)$", step_log, re.M)
    if not names:
        raise Miss("no scenario in the sim-review log")
    failing, worst = [], (0.0, None)
    for name in names:
        failed = re.search(r"^FAIL \S*/%s\.log \(exit (\d+)\)$" % re.escape(name), step_log, re.M)
        try:
            figures = read_bench(release, os.path.join(release.arguments.tb, name + ".log"))
        except Miss as error:
            failing.append("%s (%s)" % (name, error))
            continue
        if failed or int(figures["checks"][1]) or not int(figures["checks"][0]):
            failing.append(name + (" timed out" if failed and failed.group(1) == "124" else ""))
        worst = max(worst, (float(figures["latency"][0]), name))
    figure = "%d of %d pass, worst latency %.3f us (%s)" % (len(names) - len(failing), len(names), worst[0], worst[1])
    if failing:
        figure += ", failing: " + ", ".join(failing)
    return figure, not failing


def judge_coverage(release):
    code, _, log = release.step("tb-coverage")
    runs = [tuple(int(value) for value in match) for match in re.findall(r"^(\d+) passed, (\d+) failed$", log, re.M)]
    totals = re.findall(r"^total ([\d.]+)% of (\d+) lines, limit ([\d.]+)%$", log, re.M)
    if not totals:
        for line in log.splitlines():
            if line.startswith("total "):
                raise unparsed("the tb-coverage log", line)
        raise Miss("no coverage total in the tb-coverage log")
    percent, lines, limit = float(totals[-1][0]), int(totals[-1][1]), float(totals[-1][2])
    if limit < COVERAGE_LIMIT:
        raise Miss("checked against %.1f%%" % limit)
    failing = sum(1 for _, failed in runs if failed)
    figure = "%.1f%% of %s lines over %d scenarios" % (percent, number(lines), len(runs))
    if failing:
        figure += ", %d scenarios failed" % failing
    return figure, code == 0 and percent >= COVERAGE_LIMIT and bool(runs) and not failing


def judge_netlist_smoke(release):
    code, _, log = release.step("netlist-smoke")
    run = re.search(r"^short on the netlist: (\d+) s, exit (\d+)$", log, re.M)
    if not run:
        raise Miss("no run of short on the netlist")
    traffic = re.search(r"^simulated [\d.]+ us, frames in (\d+), forwarded \d+, lost (\d+), tolerated losses \d+$",
                        log, re.M)
    checks = re.search(r"^(\d+) passed, (\d+) failed$", log, re.M)
    if not traffic or not checks:
        raise Miss("no bench summary in the netlist-smoke log")
    figure = "short: %s frames, %s lost, %s checks passed, %s failed" % (
        number(traffic.group(1)), traffic.group(2), number(checks.group(1)), checks.group(2))
    return figure, (code == 0 and run.group(2) == "0" and traffic.group(2) == "0" and checks.group(2) == "0"
                    and int(checks.group(1)) > 0)


def judge_four_state(release):
    code, _, log = release.step("four-state-top")
    final = re.findall(r"^(\d+) passed, (\d+) failed$", log, re.M)
    samples = re.findall(r"unknown in (\d+) of (\d+) samples", log)
    if not final or not samples:
        raise Miss("no result in the four-state-top log")
    unknown = sum(int(count) for count, _ in samples)
    caught = re.search(r"^pass  control: ", log, re.M)
    figure = "%d signal groups, %d unknown samples, planted reset fault %s" % (
        len(samples), unknown, "caught" if caught else "not caught")
    return figure, (code == 0 and final[-1] == ("2", "0") and unknown == 0 and caught is not None
                    and re.search(r"^pass  four-state run of ipf_top$", log, re.M) is not None)


def judge_unit(release, step):
    code, _, log = release.step(step)
    figures = {}
    verdict = None
    for line in log.splitlines():
        match = re.fullmatch(r"(\w+) (\w+): ([\d.]+) MHz against ([\d.]+) MHz, .*", line)
        if match:
            figures[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)))
            continue
        match = re.fullmatch(r"(\w+): ([\d.]+) MHz, target ([\d.]+) MHz", line)
        if match and step in UNIT_OF_STEP:
            figures[(UNIT_OF_STEP[step], match.group(1))] = (float(match.group(2)), float(match.group(3)))
            continue
        match = re.fullmatch(r"\S+\.json: (\w+) ([\d.]+) MHz against ([\d.]+), (met|FAILED)", line)
        if match and step in UNIT_OF_STEP:
            key = (UNIT_OF_STEP[step], match.group(1))
            # the committed seed's report comes first
            figures.setdefault(key, (float(match.group(2)), float(match.group(3))))
            continue
        if re.fullmatch(r"committed seed met, \d+ of \d+ others met", line):
            verdict = line
            continue
        if re.match(r"\w+( \w+)?: \S+ MHz", line) or re.match(r"\S+\.json: \w+ \S+ MHz", line):
            raise unparsed("the %s log" % step, line)
    if not figures:
        raise Miss("no figure in the %s log" % step)
    parts, passed = [], code == 0
    for (unit, clock), (achieved, target) in sorted(figures.items()):
        if (unit, clock) not in UNIT_CLOCKS:
            raise Miss("no clock known for %s %s" % (unit, clock))
        domain = UNIT_CLOCKS[(unit, clock)] or release.target
        if target < domain * 4 / 3 - 0.01:
            raise Miss("%s %s timed at %g MHz, below a third over %g MHz" % (unit, clock, target, domain))
        parts.append("%s %s %.1f of %g MHz" % (unit, clock, achieved, target))
        passed = passed and achieved >= target
    if step in ("ooc-lane", "ooc-parser"):
        passed = passed and verdict is not None
        if verdict:
            parts.append(verdict.split(", ")[1])
    return ", ".join(parts), passed


# the record of the grade, and the grade of every nextpnr command that a step ran
def judge_grade(release):
    recorded = release.read(os.path.join(release.arguments.release, "grade")).split()
    if recorded != [str(release.grade)]:
        raise Miss("the release folder records grade %s" % " ".join(recorded or ["nothing"]))
    commands, other = 0, set()
    names = sorted(os.listdir(release.steps)) if os.path.isdir(release.steps) else []
    for name in names:
        if not name.endswith(".log"):
            continue
        try:
            log = release.read(os.path.join(release.steps, name))
        except Miss:
            # the step's own bar reports a stale log
            continue
        for speed in re.findall(r"nextpnr-ecp5 .*?--speed (\S+)", log):
            commands += 1
            if speed != str(release.grade):
                other.add("%s at --speed %s" % (name[:-4], speed))
    if other:
        raise Miss("nextpnr-ecp5 of another grade: %s" % ", ".join(sorted(other)))
    return "recorded, %d nextpnr-ecp5 commands at --speed %d" % (commands, release.grade), commands > 0


def judge_unit_sizes(release):
    code, _, log = release.step("unit-sizes")
    # make's own error line follows the script's result on a failure
    lines = [line for line in log.splitlines() if line.startswith("unit sizes: ")]
    last = lines[-1] if lines else ""
    within = re.fullmatch(r"unit sizes: (\d+) units within their limits", last)
    over = re.fullmatch(r"unit sizes: (\d+) of (\d+) units over their limits", last)
    if over:
        return "%s of %s units over their limits" % over.groups(), False
    if not within:
        raise Miss("no result in the unit-sizes log")
    return "%s units within their limits" % within.group(1), code == 0


# A row shown to be equivalent is planted and checked but never counted as caught, and every other
# row must be caught. Each row that was not caught is followed by its detail, for an equivalent row
# the reason.
def judge_mutants(release):
    code, _, log = release.step("mutants")
    lines = log.splitlines()
    rows, reasons = [], []
    for index, line in enumerate(lines):
        match = re.match(r"(\d+)\s+(caught|missed|error|equivalent)\s+(\S+)\s+(\S+?):", line)
        if not match:
            continue
        rows.append(match.groups())
        if match.group(2) == "equivalent":
            detail = lines[index + 1] if index + 1 < len(lines) else ""
            reasons.append(re.fullmatch(r"    equivalent: \S.*", detail) is not None)
    final = re.findall(r"^(\d+) caught, (\d+) equivalent, (\d+) failed$", log, re.M)
    if not rows or not final:
        raise Miss("no result in the mutants log")
    caught = sum(1 for row in rows if row[1] == "caught")
    equivalent = sum(1 for row in rows if row[1] == "equivalent")
    drawn = len(rows) - equivalent
    in_flow = any(row[3].startswith(("constraints/", "mk/", "flow/")) and row[1] != "equivalent" for row in rows)
    figure = "%d of %d caught" % (caught, drawn)
    if equivalent:
        figure += ", %d shown equivalent" % equivalent
    if not all(reasons):
        figure += ", %d equivalent without a reason" % reasons.count(False)
    if not in_flow:
        figure += ", none in constraints or flow settings"
    return figure, (code == 0 and caught == drawn >= PLANTED_MINIMUM and in_flow and all(reasons)
                    and final[-1] == (str(caught), str(equivalent), "0"))


def judge_planted_list(release, step):
    code, _, log = release.step(step)
    caught = re.search(r"^all (\d+) planted faults caught$", log, re.M)
    missed = re.search(r"^(\d+) of (\d+) planted faults were not caught$", log, re.M)
    if missed:
        return "%s of %s not caught" % missed.groups(), False
    if not caught:
        raise Miss("no result in the %s log" % step)
    return "%s of %s caught" % (caught.group(1), caught.group(1)), code == 0


def judge_sdram_planted(release):
    log = release.passed_step("unit-sdram-planted")
    match = re.search(r"^planted tRFC fault caught: (.*)$", log, re.M)
    if not match:
        raise Miss("no result in the unit-sdram-planted log")
    return "tRFC of 2 clocks caught (%s)" % match.group(1).strip()[:60], True


def judge_selfcheck(release):
    code, _, log = release.step("unit-tests-selfcheck")
    final = re.findall(r"^(\d+) passed, (\d+) failed$", log, re.M)
    escaped = re.findall(r"^(ESCAPED|NOT APPLIED|NEVER FAILED) .*", log, re.M)
    if not final:
        raise Miss("no result in the unit-tests-selfcheck log")
    figure = "%s caught, %s failed" % final[-1]
    return figure, code == 0 and final[-1][1] == "0" and not escaped and int(final[-1][0]) > 0


def judge_last_line(release, step, pattern, describe, good):
    code, _, log = release.step(step)
    matches = re.findall(pattern, log, re.M)
    if not matches:
        raise Miss("no result in the %s log" % step)
    return describe(matches), code == 0 and good(matches)


def judge_rx_probe(release):
    code, _, log = release.step("rx-clock-probe")
    finals = [int(count) for count in re.findall(r"^rx clock route check: (\d+) errors$", log, re.M)]
    if len(finals) != 2:
        raise Miss("%d route check results in the rx-clock-probe log, 2 expected" % len(finals))
    return "pin plan passes, swapped clock ball rejected with %d errors" % finals[1], (
        code == 0 and finals[0] == 0 and finals[1] > 0)


def judge_sdram_probe(release):
    code, _, log = release.step("sdram-io-probe")
    finals = re.findall(r"^sdram io routes: (pass|FAIL, \d+ errors)$", log, re.M)
    if len(finals) != 2:
        raise Miss("%d route check results in the sdram-io-probe log, 2 expected" % len(finals))
    return "pin stage passes, bad delay file rejected (%s)" % finals[1], (
        code == 0 and finals[0] == "pass" and finals[1] != "pass")


# The core clock that each run of a unit bench printed. A run at another clock is a named margin case.
def bench_clocks(release, step, log):
    found = re.findall(r"^\s*core_clk (\d+) kHz(, margin case)?$", log, re.M)
    if not found:
        raise Miss("no core_clk line in the %s log" % step)
    if release.setting is None:
        raise Miss("no core PLL setting: %s" % release.setting_error)
    runs = [int(khz) for khz, margin in found if not margin]
    margins = sorted(set(int(khz) for khz, margin in found if margin))
    if not runs:
        raise Miss("no run of %s at the core clock" % step)
    others = sorted(set(khz for khz in runs if khz != round(release.setting * 1000)))
    if others:
        raise Miss("run at %s, the release setting is %g MHz" % (
            " and ".join("%g MHz" % (khz / 1000) for khz in others), release.setting))
    figure = "at %g MHz" % release.setting
    if margins:
        figure += ", margin case at %s" % " and ".join("%g MHz" % (khz / 1000) for khz in margins)
    return figure, len(found)


def judge_unit_host(release):
    code, _, log = release.step("unit-host")
    clocks, _ = bench_clocks(release, "unit-host", log)
    passed = re.findall(r"^unit-host passed: (\d+) checks in (\d+) scenarios", log, re.M)
    failed = re.findall(r"^unit-host FAILED: (\d+) of (\d+) checks$", log, re.M)
    if failed:
        return "%s, %s of %s checks failed" % (clocks, number(failed[-1][0]), number(failed[-1][1])), False
    if not passed:
        raise Miss("no result in the unit-host log")
    return "%s, %s checks in %s scenarios" % (clocks, number(passed[-1][0]), passed[-1][1]), code == 0


# one PASS or FAIL line per run, each after the run's core_clk line
def judge_bench_runs(release, step, bench):
    code, _, log = release.step(step)
    clocks, runs = bench_clocks(release, step, log)
    passes = len(re.findall(r"^PASS %s$" % bench, log, re.M))
    fails = len(re.findall(r"^FAIL %s\b" % bench, log, re.M))
    figure = "%s, %d of %d runs pass" % (clocks, passes, runs)
    return figure, code == 0 and passes == runs and not fails


def judge_unit_capture(release):
    code, _, log = release.step("unit-capture")
    clocks, runs = bench_clocks(release, "unit-capture", log)
    passes = len(re.findall(r"^PASS (capture_tb|flush_tb)$", log, re.M))
    fails = len(re.findall(r"^FAIL (capture_tb|flush_tb)\b", log, re.M))
    flush = re.search(r"^PASS flush_tb$", log, re.M)
    figure = "%s, %d of %d runs pass, flush bench %s" % (clocks, passes, runs, "passes" if flush else "missing")
    return figure, code == 0 and passes == runs and not fails and flush is not None


# A listed miss of run_unit.py does not fail the step, but the bar misses with it.
def judge_mac_bench(release, step):
    code, _, log = release.step(step)
    clocks, runs = bench_clocks(release, step, log)
    scenarios = re.findall(r"^pass  (?!control )(\S+)", log, re.M)
    controls = re.findall(r"^pass  control ", log, re.M)
    fails = re.findall(r"^FAIL  (.*)", log, re.M)
    misses = re.findall(r"^miss  (\S+).*\n(?:      (?!listed miss ).*\n)*      listed miss (below [\d.]+ kHz: .+)$",
                        log, re.M)
    if len(misses) != len(re.findall(r"^miss  ", log, re.M)):
        raise Miss("a listed miss without its reason in the %s log" % step)
    if not scenarios and not fails and not misses:
        raise Miss("no scenario in the %s log" % step)
    figure = "%s, %d scenarios pass" % (clocks, len(scenarios))
    if controls:
        figure += ", controls caught: %d" % len(controls)
    if misses:
        figure += ", listed miss: " + ", ".join("%s (%s)" % miss for miss in misses)
    if fails:
        figure += ", failing: " + ", ".join(fails)
    return figure, code == 0 and not fails and not misses and runs == len(scenarios) + len(misses)


def judge_unit_mdio(release):
    code, _, log = release.step("unit-mdio")
    clocks, runs = bench_clocks(release, "unit-mdio", log)
    results = re.findall(r"^mdio_master at (\d+) kHz, divider (\d+): (\d+) checks, (\d+) failed$", log, re.M)
    if not results:
        raise Miss("no result in the unit-mdio log")
    checks = sum(int(result[2]) for result in results)
    failed = sum(int(result[3]) for result in results)
    figure = "%s, divider %s, %s checks, %d failed" % (clocks, results[-1][1], number(checks), failed)
    return figure, code == 0 and failed == 0 and checks > 0 and len(results) == runs


def judge_models(release):
    code, _, log = release.step("model")
    if re.search(r"^FAIL rumur is missing", log, re.M):
        raise Miss("rumur is missing")
    listed = re.findall(r"^models to check: (.*)$", log, re.M)
    variants = re.findall(r"^variants to reject: (\d+)$", log, re.M)
    if not listed:
        raise Miss("no model list in the model log")
    names = listed[-1].split()
    results, states = {}, 0
    for name in names:
        match = re.search(r"^%s: (\d+) states, (\d+) rules fired in ([\d.]+)s\.$" % re.escape(name), log, re.M)
        if not match:
            raise Miss("no result of %s in the model log" % name)
        results[name] = int(match.group(1))
        states += int(match.group(1))
    if not variants:
        raise Miss("%d models checked, %s states, and the variants did not run" % (len(names), number(states)))
    rejected = re.findall(r"^(\w+): rejected, ", log, re.M)
    accepted = re.findall(r"^(\w+): accepted, ", log, re.M)
    figure = "%d models, %s states, no error; %d of %s variants rejected" % (
        len(names), number(states), len(rejected), variants[-1])
    if accepted:
        figure += ", accepted: " + ", ".join(accepted)
    return figure, code == 0 and not accepted and len(rejected) == int(variants[-1]) > 0


def judge_merged_registers(release):
    code, _, log = release.step("merged-registers")
    totals = re.search(r"^(\d+) register bits on (\d+) flip-flops, (\d+) groups of merged registers$", log, re.M)
    if not totals:
        raise Miss("no result in the merged-registers log")
    errors = re.findall(r"^FAIL: (.*)$", log, re.M)
    apart = re.search(r"^no register that must stay apart is merged$", log, re.M)
    figure = "%s groups of merged registers, %d that must stay apart" % (number(totals.group(3)), len(errors))
    if not errors and not apart:
        raise Miss("no verdict in the merged-registers log")
    return figure, code == 0 and not errors and apart is not None


def unjudged():
    raise Miss("no bar judges this step")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="folder with start, duration, commit and steps/")
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--tb", required=True)
    parser.add_argument("--seeds", nargs="+", required=True, help="the committed seed first")
    parser.add_argument("--route-limit", type=int, required=True, help="seconds")
    parser.add_argument("--routes-only", action="store_true", help="judge the routes, their checks and the pack")
    parser.add_argument("--speed", type=int, choices=sorted(CORE_TARGET_MHZ), required=True, help="speed grade")
    parser.add_argument("--clocks", default=CLOCKS_FILE, help="Verilog file of the core PLL u_core_pll")
    arguments = parser.parse_args()
    release = Release(arguments)

    print("speed grade %d, core_clk target %g MHz" % (release.grade, release.target))
    if release.setting is None:
        print("core PLL setting unknown: %s" % release.setting_error)
    else:
        path = os.path.relpath(os.path.abspath(arguments.clocks), ROOT)
        print("core PLL setting %g MHz (%s), floors %s" % (
            release.setting, os.path.abspath(arguments.clocks) if path.startswith("..") else path,
            " and ".join("%g MHz (%s)" % (mhz, name) for name, mhz in CORE_FLOORS_MHZ)))

    # record
    def record():
        lines = release.read(os.path.join(arguments.release, "commit")).split("\n")
        duration = int(release.read(os.path.join(arguments.release, "duration")).split()[0])
        changed = [line for line in lines[1:] if line.strip()]
        figure = "commit %s, %d changed files, %d h %02d min" % (
            lines[0].strip()[:12], len(changed), duration // 3600, duration % 3600 // 60)
        return figure, bool(lines[0].strip()) and not changed
    release.bar("clean checkout", record)
    release.bar("speed grade %d" % release.grade, lambda: judge_grade(release))

    # routes
    committed, others = arguments.seeds[0], arguments.seeds[1:]
    others_met = []
    for seed in arguments.seeds:
        seed_dir = os.path.join(arguments.pnr, "seed%s" % seed)
        print("seed %s%s" % (seed, ", committed" if seed == committed else ""))
        release.bar("route finished, no overuse", lambda: judge_route(release, seed, seed_dir),
                    ["route-%s" % seed])
        if seed == committed:
            for name, judge in timing_bars(release, seed_dir):
                release.bar(name, judge)
        else:
            # a clock below its bar on one of these seeds is reported, and an unreadable figure is a miss
            def reported():
                missed, figures = [], []
                core = core_bars(release)[-1][0]
                for name, judge in timing_bars(release, seed_dir):
                    if name.startswith("core_clk ") and name != core:
                        # core_clk is judged at the release setting on these seeds, and reported once
                        continue
                    figure, passed = judge()
                    short = figure.split(", ")[-1] if "receive" in name or "capture" in name else figure
                    label = name.split(" ")[0]
                    figures.append("%s %s" % ("receive" if "receive" in name else label, short))
                    if not passed:
                        missed.append(label)
                if not missed:
                    others_met.append(seed)
                return "%s; missed: %s" % (", ".join(figures), ", ".join(missed) or "none"), True
            release.bar("every clock and hold reported", reported)
        release.bar("crossing check", lambda: judge_crossing_check(release, seed_dir), ["route-checks-%s" % seed])
        release.bar("receive clock route check", lambda: judge_rx_routes(release, seed_dir))
        release.bar("SDRAM DQ route check", lambda: judge_sdram_routes(release, seed_dir))
        release.bar("QSPI pad route check", lambda: judge_qspi_routes(release, seed_dir))
        if seed == committed:
            release.bar("bitstream packs", lambda: judge_bitstream(release), ["bitstream"])
    print("other seeds")
    release.bar("every clock and hold on one of %s" % ", ".join(others),
                lambda: ("met on seed %s" % ", ".join(others_met) if others_met else "met on none", bool(others_met)))

    if not arguments.routes_only:
        # full-rate and top-level simulation
        print("simulation")
        for name, description in FULL_RATE_PHASES:
            release.bar("%s (%s)" % (name, description), lambda name=name: judge_phase(release, "fullrate", name),
                        ["fullrate"])
        release.bar("worst_case", lambda: judge_phase(release, "sim-review", "worst_case"))
        release.bar("every review scenario", lambda: judge_scenarios(release), ["sim-review"])
        release.bar("line coverage 90%", lambda: judge_coverage(release), ["tb-coverage"])
        release.bar("netlist-smoke", lambda: judge_netlist_smoke(release), ["netlist-smoke"])
        release.bar("four-state-top", lambda: judge_four_state(release), ["four-state-top"])

        print("units alone")
        for step in OOC_STEPS:
            release.bar(step, lambda step=step: judge_unit(release, step), [step])
        release.bar("unit-sizes", lambda: judge_unit_sizes(release), ["unit-sizes"])

        print("planted faults")
        release.bar("mutants", lambda: judge_mutants(release), ["mutants"])
        for step in ("unit-host-planted", "unit-mdio-planted"):
            release.bar(step, lambda step=step: judge_planted_list(release, step), [step])
        release.bar("unit-sdram-planted", lambda: judge_sdram_planted(release), ["unit-sdram-planted"])
        release.bar("unit-tests-selfcheck", lambda: judge_selfcheck(release), ["unit-tests-selfcheck"])
        release.bar("rx-clock-probe", lambda: judge_rx_probe(release), ["rx-clock-probe"])
        release.bar("sdram-io-probe", lambda: judge_sdram_probe(release), ["sdram-io-probe"])

        print("pins and interfaces")
        release.bar("flowcheck", lambda: judge_last_line(
            release, "flowcheck", r"^flow check: (\d+) errors$", lambda found: "%s errors" % found[-1],
            lambda found: found[-1] == "0"), ["flowcheck"])
        release.bar("pincheck", lambda: judge_last_line(
            release, "pincheck", r"^pin check: (\d+) pins, (\d+) errors$",
            lambda found: "%s pins, %s errors" % found[-1], lambda found: found[-1][1] == "0"), ["pincheck"])
        release.bar("pins-sdram", lambda: judge_last_line(
            release, "pins-sdram", r"^sdram pin stage: (.*), (\d+) failures$",
            lambda found: "%s, %s failures" % found[-1], lambda found: found[-1][1] == "0"), ["pins-sdram"])
        release.bar("unit-sdram-power-up", lambda: judge_last_line(
            release, "unit-sdram-power-up", r"^sdram unit: (\d+) checks, (\d+) failures, (\d+) model violations$",
            lambda found: "%s checks, %s failures, %s model violations" % found[-1],
            lambda found: found[-1][1:] == ("0", "0") and found[-1][0] != "0"), ["unit-sdram-power-up"])

        print("unit benches at the core clock")
        release.bar("unit-host", lambda: judge_unit_host(release), ["unit-host"])
        release.bar("unit-capture", lambda: judge_unit_capture(release), ["unit-capture"])
        release.bar("unit-mac", lambda: judge_mac_bench(release, "unit-mac"), ["unit-mac"])
        release.bar("netlist-mac", lambda: judge_mac_bench(release, "netlist-mac"), ["netlist-mac"])
        release.bar("unit-lane-cancel", lambda: judge_bench_runs(release, "unit-lane-cancel", "tb_short_cancel"),
                    ["unit-lane-cancel"])
        release.bar("unit-mdio", lambda: judge_unit_mdio(release), ["unit-mdio"])

        print("protocol models and merged registers")
        release.bar("model", lambda: judge_models(release), ["model"])
        release.bar("merged-registers", lambda: judge_merged_registers(release), ["merged-registers"])

    # a step that ran without a bar is a release item that nothing judges
    if os.path.isdir(release.steps):
        for name in sorted(os.listdir(release.steps)):
            if arguments.routes_only and not name.startswith(("route", "bitstream")):
                continue
            if name.endswith(".status") and name[:-7] not in release.judged_steps:
                release.bar(name[:-7], unjudged)

    missed = release.bars.count(False)
    print("%d bars, %d passed, %d missed" % (len(release.bars), len(release.bars) - missed, missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
