#!/usr/bin/env python3
"""Checks the routed receive clock paths of the eight RGMII ports against the receive budget."""

import json
import re
import sys

# pad to clock buffer, ns, from the receive budget of the specification
DEDICATED_MAX = 0.30
FABRIC_MIN = 0.45
FABRIC_MAX = 1.05
FABRIC_PORTS = (6, 7)

report_path, netlist_path = sys.argv[1], sys.argv[2]
errors = []
report = json.load(open(report_path))
netlist = json.load(open(netlist_path))
module = next(iter(netlist["modules"].values()))
cells = module["cells"]
bit_names = {}
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        bit_names.setdefault(bit, name)

# pad to buffer delay per port
pad_delay = {}
buffer_of = {}
for net in report.get("detailed_net_timings", []):
    match = re.fullmatch(r"rgmii_rxc\[(\d)\]\$tr_io", net["driver"])
    if not match:
        continue
    port = int(match.group(1))
    for endpoint in net["endpoints"]:
        if cells.get(endpoint["cell"], {}).get("type") == "DCCA":
            pad_delay[port] = max(pad_delay.get(port, 0.0), max(endpoint["delay"]))
            buffer_of[port] = endpoint["cell"]

# buffer output net per port, and the clock of every receive capture cell
clock_net_of = {}
for port, buffer in buffer_of.items():
    bits = cells[buffer]["connections"].get("CLKO", [])
    if bits:
        clock_net_of[port] = bits[0]
captures = {}
for name, cell in cells.items():
    if cell["type"] != "IDDRX1F":
        continue
    match = re.search(r"ports\[(\d)\]", name)
    if match:
        captures.setdefault(int(match.group(1)), []).append((name, cell["connections"].get("SCLK", [None])[0]))

for port in range(8):
    if port not in pad_delay:
        errors.append("port %d: no routed path from the rxc pad to a clock buffer" % port)
        continue
    delay = pad_delay[port]
    if port in FABRIC_PORTS:
        low, high = FABRIC_MIN, FABRIC_MAX
    else:
        low, high = 0.0, DEDICATED_MAX
    verdict = "ok" if low <= delay <= high else "OUTSIDE"
    print("port %d  rxc pad to buffer %.3f ns  allowed %.2f to %.2f  %s" % (port, delay, low, high, verdict))
    if verdict != "ok":
        errors.append("port %d: rxc pad to buffer %.3f ns outside %.2f to %.2f" % (port, delay, low, high))
    if not captures.get(port):
        errors.append("port %d: no IDDRX1F found" % port)
    for name, clock in captures.get(port, []):
        if clock != clock_net_of.get(port):
            errors.append("port %d: %s is clocked by %s, not by its own buffer"
                          % (port, name, bit_names.get(clock, clock)))
    print("port %d  %d IDDRX1F on the port's own buffer" % (port, len(captures.get(port, []))))
for error in errors:
    print("error: " + error)
print("rx clock route check: %d errors" % len(errors))
sys.exit(1 if errors else 0)
