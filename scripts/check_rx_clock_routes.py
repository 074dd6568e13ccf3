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

delays_path, netlist_path = sys.argv[1], sys.argv[2]
errors = []
delays = json.load(open(delays_path))
netlist = json.load(open(netlist_path))
module = next(iter(netlist["modules"].values()))
cells = module["cells"]
bit_names = {}
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        bit_names.setdefault(bit, name)

# pad to buffer delay per port, written after routing by flow/rx_clock_delays.py
pad_delay = {}
buffer_of = {}
for net, entry in delays.items():
    match = re.fullmatch(r"rgmii_rxc\[(\d)\]\$TRELLIS_IO_IN", net)
    if not match:
        errors.append("unexpected net %s in %s" % (net, delays_path))
        continue
    port = int(match.group(1))
    pad_delay[port] = float(entry["delay_ns"])
    buffer_of[port] = entry["buffer"]

# buffer output net per port, and the clock of every receive capture cell
clock_net_of = {}
for port, buffer in buffer_of.items():
    if buffer not in cells:
        errors.append("port %d: clock buffer %s not in the netlist" % (port, buffer))
        continue
    bits = cells[buffer]["connections"].get("CLKO", [])
    if bits:
        clock_net_of[port] = bits[0]
# receive capture cells are named after their pads once packed into the i/o logic
captures = {}
for name, cell in cells.items():
    if cell["type"] not in ("IOLOGIC", "SIOLOGIC", "IDDRX1F"):
        continue
    match = re.match(r"rgmii_(rxd|rx_ctl)\[(\d+)\]\$tr_io", name) or re.search(r"ports\[(\d)\]()", name)
    if not match:
        continue
    if match.group(1) == "rxd":
        port = int(match.group(2)) // 4
    elif match.group(1) == "rx_ctl":
        port = int(match.group(2))
    else:
        port = int(match.group(1))
    clock = (cell["connections"].get("CLK") or cell["connections"].get("SCLK") or [None])[0]
    captures.setdefault(port, []).append((name, clock))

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
    bel = cells.get(buffer_of[port], {}).get("attributes", {}).get("NEXTPNR_BEL", "unplaced")
    pad_net = module["netnames"].get("rgmii_rxc[%d]$TRELLIS_IO_IN" % port, {})
    entry = re.search(r"G_J(\w*PCLK(?:CIB|T)\d+)", pad_net.get("attributes", {}).get("ROUTING", ""))
    print("port %d  rxc pad to buffer %s through %s %.3f ns  allowed %.2f to %.2f  %s"
          % (port, bel, entry.group(1) if entry else "unknown entry", delay, low, high, verdict))
    if verdict != "ok":
        errors.append("port %d: rxc pad to buffer %.3f ns outside %.2f to %.2f" % (port, delay, low, high))
    if not captures.get(port):
        errors.append("port %d: no receive capture cell found" % port)
    for name, clock in captures.get(port, []):
        if clock != clock_net_of.get(port):
            errors.append("port %d: %s is clocked by %s, not by its own buffer"
                          % (port, name, bit_names.get(clock, clock)))
    print("port %d  %d capture cells on the port's own buffer" % (port, len(captures.get(port, []))))
for error in errors:
    print("error: " + error)
print("rx clock route check: %d errors" % len(errors))
sys.exit(1 if errors else 0)
