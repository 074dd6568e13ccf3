#!/usr/bin/env python3
"""Checks the routed delay of every clock crossing against the bounds of the specification."""

import json
import re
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
    ("capture FIFO read pointer", "rtl/capture/capture_core.v", r"\.read_sync_1\[\d+\]\[\d+\]$", 2),
    ("capture FIFO write pointer", "rtl/capture/capture_sdram.v", r"\.write_sync_1\[\d+\]\[\d+\]$", 2),
    ("PHY interrupt", "rtl/host/host_core.v", r"\.phy_int_meta\[\d+\]$", 2),
]
FLOP_INPUTS = ("M", "DI")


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


if len(sys.argv) != 3:
    print("usage: check_crossings.py NEXTPNR_LOG REPORT_JSON")
    sys.exit(2)
log_path, report_path = sys.argv[1], sys.argv[2]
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
for line in final.splitlines():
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
for pair in REQUIRED:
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
for net in nets:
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
    if nets and not delays:
        errors.append("no %s hop found in the report" % kind)

for source, destination, delay, bound, verdict in sorted(rows):
    print("%-45s -> %-45s %6.2f ns  bound %5.1f  %s" % (source, destination, delay, bound, verdict))
for kind, delays in hops.items():
    print("synchronizer hops, %-27s %4d, worst %.2f ns" % (kind + ":", len(delays), max(delays, default=0.0)))
every = [delay for delays in hops.values() for delay in delays]
print("synchronizer hops: %d, worst %.2f ns, bound %.1f ns" % (len(every), max(every, default=0.0), SYNCHRONIZER_HOP_NS))
for error in errors:
    print("error: " + error)
print("crossing check: %d errors" % len(errors))
sys.exit(1 if errors else 0)
