#!/usr/bin/env python3
"""Reads a nextpnr-ecp5 pack log and fails unless the whole design fits with every pin placed."""

import re
import sys

EXPECTED_PINS = 168
EXPECTED_PLLS = 2
REQUIRED_CELLS = ["TRELLIS_IO", "TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "EHXPLLL", "IOLOGIC", "SIOLOGIC"]

log = open(sys.argv[1]).read()
errors = []
if "Program finished normally" not in log:
    errors.append("nextpnr did not finish normally")
for line in log.splitlines():
    if line.startswith("ERROR"):
        errors.append(line)

usage = {}
section = log.split("Device utilisation:")
if len(section) < 2:
    errors.append("no device utilisation section")
else:
    for line in section[-1].splitlines()[1:]:
        match = re.match(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", line)
        if not match:
            break
        usage[match.group(1)] = (int(match.group(2)), int(match.group(3)))
for cell in REQUIRED_CELLS:
    if cell not in usage:
        errors.append("no utilisation figure for %s" % cell)
for cell, (used, available) in usage.items():
    if used > available:
        errors.append("%s: %d used of %d" % (cell, used, available))
if "TRELLIS_IO" in usage and usage["TRELLIS_IO"][0] != EXPECTED_PINS:
    errors.append("TRELLIS_IO: %d pins, the pin plan has %d" % (usage["TRELLIS_IO"][0], EXPECTED_PINS))
if "EHXPLLL" in usage and usage["EHXPLLL"][0] != EXPECTED_PLLS:
    errors.append("EHXPLLL: %d, expected %d" % (usage["EHXPLLL"][0], EXPECTED_PLLS))

for cell in REQUIRED_CELLS:
    if cell in usage:
        used, available = usage[cell]
        print("%-13s %6d / %6d  %3d%%" % (cell, used, available, 100 * used // available))
for error in errors:
    print("error: " + error)
print("pack check: %d errors" % len(errors))
sys.exit(1 if errors else 0)
