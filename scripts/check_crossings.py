#!/usr/bin/env python3
"""Checks the routed delay of every clock crossing against the bounds of the specification."""

import argparse
import json
import os
import re
import shutil
import sys

# routed delay bounds in ns of the Clock crossings section, by source and destination domain.
# nextpnr reports only the worst path of a clock pair, so a pair takes the smallest bound of its
# crossings: rx_clk to core_clk carries Gray pointers (8.0) as well as toggles (11.1)
BOUNDS = {
    ("rx", "core"): 8.0,
    ("core", "rx"): 8.0,
    ("core", "tx"): 8.0,
    ("tx", "core"): 8.0,
    ("qspi", "core"): 11.1,
    ("core", "qspi"): 20.0,
    ("core", "sdram"): 10.0,
    ("sdram", "core"): 10.0,
    ("sdram_capture", "sdram"): 5.5,
}
REQUIRED = [("rx", "core"), ("core", "rx"), ("core", "tx"), ("tx", "core"), ("qspi", "core"), ("core", "qspi"),
            ("core", "sdram"), ("sdram", "core"), ("sdram_capture", "sdram")]

# synchronizer flops by the file that declares them, their net name and the flops per synchronizer.
# a hop is the net from one flop to the next of the same synchronizer, and every kind must have one
SYNCHRONIZER_HOP_NS = 1.0
SYNCHRONIZERS = [
    ("sync_bit", "rtl/lib/sync_bit.v", r"(?:^|\.)chain\[(\d+)\]$", 2),
    ("reset_sync", "rtl/lib/reset_sync.v", r"(?:^|\.)chain\[(\d+)\]$", 3),
    ("reset_sync_clocked", "rtl/lib/reset_sync_clocked.v", r"(?:^|\.)chain\[(\d+)\]$", 3),
    ("capture FIFO read pointer", "rtl/capture/capture_core.v", r"\.read_sync_1\[\d+\]\[\d+\]$", 2),
    ("capture FIFO write pointer", "rtl/capture/capture_sdram.v", r"\.write_sync_1\[\d+\]\[\d+\]$", 2),
    ("PHY interrupt", "rtl/host/host_core.v", r"\.phy_int_meta\[\d+\]$", 2),
]
FLOP_INPUTS = ("M", "DI")

# LUT RAMs written on one clock and read without a clock into flip-flops of another, by the name
# of their cells, their write and read domains, and the read clock periods from a write to the first
# capture that uses the entry (Clock crossings section). nextpnr has no arc from a LUT RAM's write
# clock to its read data, so these reads are bounded here and not by its report.
LUTRAM_READS = [
    ("rx_buffer descriptors", r"(?:^|\.)u_rx_buffer\.descriptors\.\d+\.\d+\$DPRAM_COMB\d$", "rx", "core", 3),
]

# combinational arcs of the packed cells, by cell type and mode, from input to outputs
COMBINATIONAL = {
    ("TRELLIS_COMB", "LOGIC"): {"A": ("F", "OFX"), "B": ("F", "OFX"), "C": ("F", "OFX"), "D": ("F", "OFX"),
                                "M": ("OFX",), "FXA": ("OFX",), "FXB": ("OFX",), "F1": ("OFX",)},
    ("TRELLIS_COMB", "CCU2"): {"A": ("F", "FCO"), "B": ("F", "FCO"), "C": ("F", "FCO"), "D": ("F", "FCO"),
                               "FCI": ("F", "FCO")},
    ("TRELLIS_COMB", "DPRAM"): {"A": ("F",), "B": ("F",), "C": ("F",), "D": ("F",)},
    ("TRELLIS_RAMW", ""): {pin: ("WDO0", "WDO1", "WDO2", "WDO3", "WADO0", "WADO1", "WADO2", "WADO3")
                           for pin in ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1")},
}
RAM_WRITE_INPUTS = ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")
SETUP_TABLES = {"TRELLIS_FF": "SLOGICB", "TRELLIS_COMB": "SDPRAME", "DP16KD": "DP16KD:REGMODE_A=NOREG,REGMODE_B=NOREG"}


def domain(clock):
    if clock == "<async>":
        return "async"
    for pattern, name in ((r"rgmii_rxc\[\d\]", "rx"), (r"core_clk", "core"), (r"tx_clk", "tx"),
                          (r"qspi_sck", "qspi"), (r"sdram_capture", "sdram_capture"), (r"sdram", "sdram")):
        if re.search(pattern, clock):
            return name
    return None


def synchronizer_stage(net):
    """Returns the synchronizer kind, instance, flop index and flop count of a net, or None."""
    for kind, path, pattern, stages in SYNCHRONIZERS:
        match = re.search(pattern, net["net"])
        if not match:
            continue
        if not any(source.split(":")[0].endswith(path) for source in net.get("sources") or []):
            continue
        stage = int(match.group(1)) if match.groups() else 0
        return kind, net["net"][:match.start()], stage, stages
    return None


def clock_targets(final):
    """Returns the constrained frequency in MHz of every clock in the routed timing report."""
    targets = {}
    for line in final.splitlines():
        if "Max frequency" not in line:
            continue
        # nextpnr reports a missed clock as an error line
        match = re.fullmatch(r"(?:Info|ERROR): Max frequency for clock\s+'([^']+)': [\d.]+ MHz \((?:PASS|FAIL) at ([\d.]+) "
                             r"MHz\)\s*", line)
        if not match:
            errors.append("line not understood: %s" % line.strip())
            continue
        targets[match.group(1)] = float(match.group(2))
    return targets


def timing_database(speed):
    """Returns the cell timings of the speed grade from the Trellis database next to ecppack, or None."""
    tool = shutil.which("ecppack")
    if tool is None:
        errors.append("ecppack is not installed, so the Trellis timing database cannot be found")
        return None
    path = os.path.join(os.path.dirname(os.path.realpath(tool)), "..", "share", "trellis", "database", "ECP5",
                        "timing", "speed_" + speed, "cells.json")
    try:
        return json.load(open(path))
    except (OSError, ValueError) as error:
        errors.append("timing database %s cannot be read: %s" % (os.path.normpath(path), error))
        return None


def slowest_arc(database, cell_type, from_pin=None, to_pins=None, setup_pin=None):
    """Returns the slowest delay or setup in ns of a cell type's arcs in the database, or None."""
    values = []
    for arc in database.get(cell_type, []):
        if setup_pin is not None and arc.get("type") == "SetupHold" and re.fullmatch(setup_pin, arc.get("pin", "")):
            values.extend(arc["setup"])
        if from_pin is not None and arc.get("type") == "IOPath" and arc.get("from_pin") == from_pin \
                and re.fullmatch(to_pins, arc.get("to_pin", "")):
            values.extend(arc["rising"] + arc["falling"])
    return max(values) / 1000.0 if values else None


class Netlist:
    def __init__(self, data):
        modules = [module for module in data.get("modules", {}).values() if "top" in module.get("attributes", {})]
        if len(modules) != 1:
            raise ValueError("%d top modules" % len(modules))
        self.cells = modules[0]["cells"]
        self.names = {bit: name for name, net in modules[0]["netnames"].items() for bit in net["bits"]}
        self.drivers, self.sinks = {}, {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"].get(port)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.drivers[bit] = (name, port)
                    elif direction == "input":
                        self.sinks.setdefault(bit, []).append((name, port))

    def net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port) or []
        return bits[0] if bits and isinstance(bits[0], int) else None

    def mode(self, cell):
        return self.cells[cell]["parameters"].get("MODE", "LOGIC") if self.cells[cell]["type"] == "TRELLIS_COMB" else ""

    def arcs(self, cell):
        return COMBINATIONAL.get((self.cells[cell]["type"], self.mode(cell)))

    def clock(self, cell, port):
        """Returns the clock net and edge that capture a cell input, or None for an input of no register."""
        kind, parameters = self.cells[cell]["type"], self.cells[cell]["parameters"]
        if kind == "TRELLIS_FF" and port in ("DI", "M", "CE", "LSR"):
            pin, select = "CLK", "CLKMUX"
        elif kind == "TRELLIS_COMB" and self.mode(cell) == "DPRAM" and port in RAM_WRITE_INPUTS:
            pin, select = "WCK", "WCKMUX"
        elif kind == "DP16KD" and re.fullmatch(r"[A-Z]*[AB]\d*", port) and not port.startswith("CLK"):
            side = re.fullmatch(r"[A-Z]*([AB])\d*", port).group(1)
            pin, select = "CLK" + side, "CLK%sMUX" % side
        else:
            return None
        name = self.names.get(self.net(cell, pin))
        if name is None:
            return None
        return name, "negedge" if parameters.get(select, "").strip() == "INV" else "posedge"


def captures(netlist, cell):
    """Returns every cell input that takes the read data of a LUT RAM cell through logic."""
    found, seen, stack = set(), set(), [netlist.net(cell, "F")]
    while stack:
        bit = stack.pop()
        if bit is None or bit in seen:
            continue
        seen.add(bit)
        for sink, port in netlist.sinks.get(bit, []):
            arcs = netlist.arcs(sink)
            if arcs is not None and port in arcs:
                stack.extend(netlist.net(sink, output) for output in arcs[port])
            else:
                found.add((sink, port))
    return sorted(found)


def address_clocks(netlist, cell):
    """Returns the clocks of the flip-flops that drive the read address of a LUT RAM cell through logic."""
    clocks, seen, stack = set(), set(), [netlist.net(cell, pin) for pin in ("A", "B", "C", "D")]
    while stack:
        bit = stack.pop()
        if bit is None or bit in seen:
            continue
        seen.add(bit)
        driver = netlist.drivers.get(bit)
        if driver is None:
            continue
        name, port = driver
        arcs = netlist.arcs(name)
        if arcs is not None:
            stack.extend(netlist.net(name, pin) for pin, outputs in arcs.items() if port in outputs)
        elif netlist.cells[name]["type"] == "TRELLIS_FF" and port == "Q":
            clocks.add(netlist.names.get(netlist.net(name, "CLK")))
    return clocks


def check_lutram_reads(netlist, nets, targets, database):
    """Bounds every LUT RAM read into another clock, and returns one figure per listed read."""
    write_to_output = slowest_arc(database, "SDPRAME", from_pin="WCK", to_pins=r"F\d")
    if write_to_output is None:
        errors.append("the timing database has no write clock to output delay of a LUT RAM")
        return []

    # arrival at each register input from its own clock, which covers the read address through the RAM
    arrivals = {}
    for net in nets:
        for endpoint in net.get("endpoints") or []:
            launch, delay = net.get("event"), endpoint.get("delay")
            if launch != endpoint.get("event") or not str(launch).startswith("posedge "):
                continue
            if isinstance(delay, list) and delay and all(isinstance(value, (int, float)) for value in delay):
                key = (endpoint.get("cell"), endpoint.get("port"), launch[len("posedge "):])
                arrivals[key] = max(arrivals.get(key, 0.0), max(delay))

    found = {name: {"cells": set(), "captures": set(), "worst": None} for name, _, _, _, _ in LUTRAM_READS}
    for name in sorted(netlist.cells):
        if netlist.cells[name]["type"] != "TRELLIS_COMB" or netlist.mode(name) != "DPRAM":
            continue
        write_clock = netlist.names.get(netlist.net(name, "WCK"))
        if write_clock is None:
            errors.append("LUT RAM %s has no write clock" % name)
            continue
        listed = next((entry for entry in LUTRAM_READS if re.search(entry[1], name)), None)
        addressed = {}
        for sink, port in captures(netlist, name):
            clock = netlist.clock(sink, port)
            if clock is None:
                errors.append("LUT RAM %s reaches %s.%s, which is no register input the check can time"
                              % (name, sink, port))
                continue
            read_clock, edge = clock
            if read_clock == write_clock:
                continue
            pair = (domain(write_clock), domain(read_clock))
            if listed is None or pair != (listed[2], listed[3]):
                errors.append("LUT RAM %s, written on %s, is read into %s.%s on %s and has no bound in the crossings "
                              "table" % (name, write_clock, sink, port, read_clock))
                break
            title, _, _, _, periods = listed
            found[title]["cells"].add(name)
            if read_clock not in addressed:
                addressed[read_clock] = read_clock in address_clocks(netlist, name)
                if not addressed[read_clock]:
                    errors.append("LUT RAM %s has no read address from a flip-flop on %s, so the report has no "
                                  "arrival through its read" % (name, read_clock))
            if not addressed[read_clock]:
                continue
            if edge != "posedge" or read_clock not in targets:
                errors.append("LUT RAM %s is read into %s.%s on the %s of %s, which has no constrained period"
                              % (name, sink, port, edge, read_clock))
                continue
            arrival = arrivals.get((sink, port, read_clock))
            if arrival is None:
                errors.append("%s.%s, which takes the read of LUT RAM %s, has no %s arrival in the report"
                              % (sink, port, name, read_clock))
                continue
            setup = slowest_arc(database, SETUP_TABLES[netlist.cells[sink]["type"]],
                                setup_pin=re.escape(port) + r"\d?")
            if setup is None:
                errors.append("the timing database has no setup time for %s.%s" % (sink, port))
                continue
            delay = write_to_output + arrival + setup
            bound = periods * 1000.0 / targets[read_clock]
            figures = found[title]
            figures["captures"].add((sink, port))
            if figures["worst"] is None or delay - bound > figures["worst"][0] - figures["worst"][1]:
                figures["worst"] = (delay, bound, "%s.%s" % (sink, port))
            if delay > bound:
                errors.append("LUT RAM read %s -> %s.%s: %.2f ns over its bound of %.1f ns (%d periods of %s)"
                              % (name, sink, port, delay, bound, periods, read_clock))

    lines = []
    for title, _, source, destination, _ in LUTRAM_READS:
        figures = found[title]
        if not figures["cells"]:
            errors.append("no LUT RAM of the %s found read into another clock in the routed netlist" % title)
            continue
        if figures["worst"] is None:
            continue
        delay, bound, worst = figures["worst"]
        lines.append("LUT RAM reads, %s (%s to %s): %d RAM cells, %d captures, worst %.2f ns, bound %.1f ns, %s, at %s"
                     % (title, source, destination, len(figures["cells"]), len(figures["captures"]), delay, bound,
                        "ok" if delay <= bound else "OVER", worst))
    return lines


parser = argparse.ArgumentParser(description="routed delays of the clock crossings against their bounds")
parser.add_argument("log")
parser.add_argument("report")
parser.add_argument("routed")
parser.add_argument("--speed", choices=["6", "7", "8"], required=True)
parser.add_argument("--lutram-only", action="store_true",
                    help="check the LUT RAM reads alone, for a route of a few units")
arguments = parser.parse_args()
log_path, report_path, routed_path = arguments.log, arguments.report, arguments.routed
errors = []
rows = []
seen = set()
try:
    text = open(log_path).read()
except OSError as error:
    text = ""
    errors.append("log %s cannot be read: %s" % (log_path, error))
final = text.split("Info: Routing")[-1] if "Info: Routing" in text else ""
if not final:
    errors.append("no routed section in %s" % log_path)
for line in final.splitlines() if not arguments.lutram_only else []:
    if "Max delay" not in line:
        continue
    match = re.fullmatch(r"Info: Max delay (\S+ )?(\S+)\s+-> (\S+ )?(\S+)\s*: ([\d.]+) ns\s*", line)
    if not match:
        errors.append("line not understood: %s" % line.strip())
        continue
    source, destination, delay = match.group(2), match.group(4), float(match.group(5))
    pair = (domain(source), domain(destination))
    if None in pair:
        errors.append("unknown clock in crossing %s -> %s" % (source, destination))
        continue
    if "async" in pair or pair[0] == pair[1]:
        continue
    seen.add(pair)
    bound = BOUNDS.get(pair)
    if bound is None:
        errors.append("crossing %s -> %s has no bound in the specification" % (source, destination))
        continue
    verdict = "ok" if delay <= bound else "OVER"
    rows.append((source, destination, delay, bound, verdict))
    if delay > bound:
        errors.append("crossing %s -> %s: %.2f ns over its bound of %.1f ns" % (source, destination, delay, bound))
for pair in REQUIRED if not arguments.lutram_only else []:
    if pair not in seen:
        errors.append("no routed path found for the crossing %s -> %s" % pair)

# synchronizer hops
hops = {kind: [] for kind, _, _, _ in SYNCHRONIZERS}
chains = {}
try:
    report = json.load(open(report_path))
except (OSError, ValueError) as error:
    report = {}
    errors.append("report %s cannot be read: %s" % (report_path, error))
nets = report.get("detailed_net_timings")
if not nets:
    errors.append("report has no detailed net timings")
    nets = []
for net in nets if not arguments.lutram_only else []:
    found = synchronizer_stage(net)
    if found is None:
        continue
    kind, instance, stage, stages = found
    if stage >= stages:
        errors.append("%s net %s is stage %d of a %d-flop synchronizer" % (kind, net["net"], stage, stages))
        continue
    chains.setdefault((kind, instance, stages), set())
    if stage == stages - 1:
        continue
    endpoints = net.get("endpoints") or []
    if len(endpoints) != 1 or endpoints[0].get("port") not in FLOP_INPUTS:
        errors.append("%s net %s reaches %s, not only the data input of the next flop"
                      % (kind, net["net"], ", ".join("%s.%s" % (endpoint.get("cell"), endpoint.get("port"))
                                                     for endpoint in endpoints) or "nothing"))
        continue
    delay = endpoints[0].get("delay")
    if isinstance(delay, list) and delay and all(isinstance(value, (int, float)) for value in delay):
        delay = max(delay)
    if not isinstance(delay, (int, float)):
        errors.append("%s net %s has no delay that can be read" % (kind, net["net"]))
        continue
    hops[kind].append(delay)
    chains[(kind, instance, stages)].add(stage)
    if delay > SYNCHRONIZER_HOP_NS:
        errors.append("synchronizer hop %s -> %s: %.2f ns over %.1f ns"
                      % (net["net"], endpoints[0]["cell"], delay, SYNCHRONIZER_HOP_NS))
# a flop that synthesis merged into another carries another net name, so its hop would go unseen
for (kind, instance, stages), found in sorted(chains.items()):
    for stage in sorted(set(range(stages - 1)) - found):
        errors.append("%s %s: no hop from its flop %d, which may be merged or renamed" % (kind, instance, stage))
for kind, delays in hops.items():
    if nets and not delays and not arguments.lutram_only:
        errors.append("no %s hop found in the report" % kind)

# LUT RAM reads into another clock
lutram_lines = []
try:
    netlist = Netlist(json.load(open(routed_path)))
except (OSError, ValueError, KeyError, TypeError) as error:
    netlist = None
    errors.append("routed netlist %s cannot be read: %s" % (routed_path, error))
database = timing_database(arguments.speed)
targets = clock_targets(final)
if netlist is not None and database is not None:
    lutram_lines = check_lutram_reads(netlist, nets, targets, database)

for source, destination, delay, bound, verdict in sorted(rows):
    print("%-45s -> %-45s %6.2f ns  bound %5.1f  %s" % (source, destination, delay, bound, verdict))
if not arguments.lutram_only:
    for kind, delays in hops.items():
        print("synchronizer hops, %-27s %4d, worst %.2f ns" % (kind + ":", len(delays), max(delays, default=0.0)))
    every = [delay for delays in hops.values() for delay in delays]
    print("synchronizer hops: %d, worst %.2f ns, bound %.1f ns"
          % (len(every), max(every, default=0.0), SYNCHRONIZER_HOP_NS))
for line in lutram_lines:
    print(line)
for error in errors:
    print("error: " + error)
print("crossing check: %d errors" % len(errors))
sys.exit(1 if errors else 0)
