#!/usr/bin/env python3
"""Summarizes a nextpnr-ecp5 run and fails unless every clock meets its constraint with no hold violation."""

import json
import re
import sys

log_path, report_path = sys.argv[1], sys.argv[2]
runtime = sys.argv[3] if len(sys.argv) > 3 else None
text = open(log_path).read()
errors = []

if "Program finished normally" not in text:
    errors.append("nextpnr did not finish normally")
if "Info: Routing" not in text:
    errors.append("no routing section in the log")
routed = text.split("Info: Routing")[-1]

clocks = {}
for match in re.finditer(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", routed):
    clocks[match.group(1)] = (float(match.group(2)), float(match.group(4)), match.group(3))
if not clocks:
    errors.append("no clock figures after routing")
for name, (achieved, constraint, verdict) in clocks.items():
    if verdict != "PASS":
        errors.append("clock %s: %.2f MHz against %.2f MHz" % (name, achieved, constraint))

hold = re.search(r"(\d+) Hold/min time violations", routed)
hold_count = int(hold.group(1)) if hold else 0
if hold_count:
    errors.append("%d hold violations" % hold_count)

report = json.load(open(report_path))
usage = report.get("utilization", {})
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_IO", "EHXPLLL", "DCCA"):
    if cell not in usage:
        errors.append("no utilization figure for %s" % cell)

print("Clock                                      Achieved MHz  Target MHz  Result")
for name, (achieved, constraint, verdict) in sorted(clocks.items()):
    print("%-42s %12.2f  %10.2f  %s" % (name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", ""),
                                         achieved, constraint, verdict))
print("hold violations: %d" % hold_count)
print()
print("Cell            Used  Available")
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_IO", "EHXPLLL", "DCCA"):
    if cell in usage:
        print("%-13s %6d  %9d" % (cell, usage[cell]["used"], usage[cell]["available"]))
if runtime:
    print()
    print("runtime: %s s" % open(runtime).read().strip())
for error in errors:
    print("error: " + error)
print("pnr check: %d errors" % len(errors))
sys.exit(1 if errors else 0)
