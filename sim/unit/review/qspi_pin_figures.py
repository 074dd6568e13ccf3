#!/usr/bin/env python3
import re
import sys

# routed figures of the qspi pin probe that the QSPI budget assumes rather than measures
WANTED = [
    ("pad to flip-flop before the rising edge", r"Max delay <async>\s+-> posedge \S*qspi_sck\S*\s*: ([\d.]+) ns"),
    ("falling-edge flip-flop to pad", r"Max delay negedge \S*qspi_sck\S*\s+-> <async>\s*: ([\d.]+) ns"),
    ("SCK pad to its clock buffer", r"sck tree: pad to clock buffer ([\d.]+) ns"),
    ("SCK clock buffer to the flip-flops", r"sck tree: clock buffer to \d+ flip-flops ([\d.]+ to [\d.]+) ns"),
]

text = open(sys.argv[1]).read()
routed = text.split("Info: Routing")[-1] if "Info: Routing" in text else ""
routed += "".join(open(path).read() for path in sys.argv[2:])
missing = 0
for label, pattern in WANTED:
    match = re.search(pattern, routed)
    if match is None:
        print("FAIL no routed figure for %s in %s" % (label, sys.argv[1]))
        missing += 1
    else:
        print("%-42s %s ns" % (label, match.group(1)))
sys.exit(1 if missing else 0)
