#!/usr/bin/env python3
import json
import sys

TARGETS = {"rxc": 167.0, "tx_clk": 167.0, "core_clk": 120.0}

report = json.load(open(sys.argv[1]))
fmax = report.get("fmax", {})
failed = False
for clock, target in TARGETS.items():
    if clock not in fmax:
        print(f"{clock}: missing from the timing report")
        failed = True
        continue
    achieved = fmax[clock]["achieved"]
    print(f"{clock}: {achieved:.1f} MHz, target {target:.1f} MHz")
    if achieved < target:
        failed = True
for clock in sorted(set(fmax) - set(TARGETS)):
    print(f"{clock}: not expected in the report")
    failed = True

for cell, use in sorted(report.get("utilization", {}).items()):
    if use["used"]:
        print(f"{cell}: {use['used']} of {use['available']}")

sys.exit(1 if failed else 0)
