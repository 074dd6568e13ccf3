#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser(description="check nextpnr report files against a clock target")
parser.add_argument("--clock", required=True)
parser.add_argument("--target", type=float, required=True, help="MHz")
parser.add_argument("reports", nargs="+")
arguments = parser.parse_args()

failures = 0
for path in arguments.reports:
    try:
        with open(path) as handle:
            report = json.load(handle)
        achieved = float(report["fmax"][arguments.clock]["achieved"])
        used = {name: cell["used"] for name, cell in report["utilization"].items() if cell["used"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"{path}: no {arguments.clock} figure ({error!r})")
        failures += 1
        continue
    verdict = "met" if achieved >= arguments.target else "FAILED"
    print(f"{path}: {arguments.clock} {achieved:.2f} MHz against {arguments.target:.2f}, {verdict}")
    print("    " + ", ".join(f"{name} {count}" for name, count in sorted(used.items())))
    if achieved < arguments.target:
        failures += 1

sys.exit(1 if failures else 0)
