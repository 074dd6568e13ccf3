#!/usr/bin/env python3
"""Checks the routed delay of every clock crossing against the bounds of the specification."""

import json
import re
import sys

# routed delay bounds in ns, by source and destination domain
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
SYNCHRONIZER_HOP_NS = 1.0
REQUIRED = [("rx", "core"), ("core", "rx"), ("core", "tx"), ("tx", "core"), ("qspi", "core"), ("core", "qspi"),
            ("core", "sdram"), ("sdram", "core"), ("sdram_capture", "sdram")]


def domain(clock):
    if clock == "<async>":
        return "async"
    for pattern, name in ((r"rgmii_rxc\[\d\]", "rx"), (r"core_clk", "core"), (r"tx_clk", "tx"),
                          (r"qspi_sck", "qspi"), (r"sdram_capture", "sdram_capture"), (r"sdram", "sdram")):
        if re.search(pattern, clock):
            return name
    return None


log_path, report_path = sys.argv[1], sys.argv[2]
errors = []
rows = []
seen = set()
text = open(log_path).read()
final = text.split("Info: Routing")[-1] if "Info: Routing" in text else ""
if not final:
    errors.append("no routed section in %s" % log_path)
for match in re.finditer(r"Info: Max delay (\S+ )?(\S+)\s+-> (\S+ )?(\S+)\s*: ([\d.]+) ns", final):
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
report = json.load(open(report_path))
nets = report.get("detailed_net_timings")
hops = 0
worst = 0.0
if not nets:
    errors.append("report has no detailed net timings")
else:
    for net in nets:
        if not re.search(r"(sync|reset).*chain\[\d+\]$", net["net"]) and not re.search(r"chain\[\d+\]$", net["net"]):
            continue
        for endpoint in net["endpoints"]:
            if "chain" not in endpoint["cell"]:
                continue
            hops += 1
            delay = max(endpoint["delay"])
            worst = max(worst, delay)
            if delay > SYNCHRONIZER_HOP_NS:
                errors.append("synchronizer hop %s -> %s: %.2f ns over %.1f ns"
                              % (net["net"], endpoint["cell"], delay, SYNCHRONIZER_HOP_NS))
    if hops == 0:
        errors.append("no synchronizer hop found in the report")

for source, destination, delay, bound, verdict in sorted(rows):
    print("%-45s -> %-45s %6.2f ns  bound %5.1f  %s" % (source, destination, delay, bound, verdict))
print("synchronizer hops: %d, worst %.2f ns, bound %.1f ns" % (hops, worst, SYNCHRONIZER_HOP_NS))
for error in errors:
    print("error: " + error)
print("crossing check: %d errors" % len(errors))
sys.exit(1 if errors else 0)
