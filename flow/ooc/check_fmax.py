#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser(
    description="check nextpnr report files against a clock target: the first report is the committed "
    "seed and must meet it, and at least --others of the rest must meet it too")
parser.add_argument("--clock", required=True)
parser.add_argument("--target", type=float, required=True, help="MHz")
parser.add_argument("--others", type=int, default=0, help="how many of the other reports must meet the target")
parser.add_argument("reports", nargs="+")
arguments = parser.parse_args()

met = []
missing = 0
for path in arguments.reports:
    try:
        with open(path) as handle:
            report = json.load(handle)
        achieved = float(report["fmax"][arguments.clock]["achieved"])
        used = {name: cell["used"] for name, cell in report["utilization"].items() if cell["used"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"{path}: no {arguments.clock} figure ({error!r})")
        missing += 1
        met.append(False)
        continue
    met.append(achieved >= arguments.target)
    verdict = "met" if met[-1] else "FAILED"
    print(f"{path}: {arguments.clock} {achieved:.2f} MHz against {arguments.target:.2f}, {verdict}")
    print("    " + ", ".join(f"{name} {count}" for name, count in sorted(used.items())))

others_met = sum(met[1:])
if missing:
    print(f"{missing} reports without a figure")
    sys.exit(1)
if len(met) - 1 < arguments.others:
    print(f"{len(met) - 1} other reports given, {arguments.others} must meet the target")
    sys.exit(1)
if not met[0] or others_met < arguments.others:
    print(f"committed seed {'met' if met[0] else 'FAILED'}, {others_met} of {len(met) - 1} others met, "
          f"{arguments.others} needed")
    sys.exit(1)
print(f"committed seed met, {others_met} of {len(met) - 1} others met")
