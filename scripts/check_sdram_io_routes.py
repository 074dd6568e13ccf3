#!/usr/bin/env python3
"""Checks the routed write data and enable of every SDRAM DQ pad against the SDRAM budget."""

import json
import re
import sys

# setup margin of the sdram budget in the specification, ns
SETUP_MARGIN = 3.1
PADS = 32

errors = []
delays = json.load(open(sys.argv[1]))
worst = {}
for pad, entry in sorted(delays.items()):
    if not re.fullmatch(r"sdram_dq\[\d+\]", pad):
        errors.append("unexpected pad %s" % pad)
        continue
    for port, role in (("I", "write data"), ("T", "output enable")):
        if port not in entry:
            errors.append("%s: no %s route" % (pad, role))
            continue
        route = entry[port]
        if route.get("driver_type") != "TRELLIS_FF":
            errors.append("%s: %s driven by %s (%s), not a flip-flop"
                          % (pad, role, route.get("driver"), route.get("driver_type")))
        delay = float(route["delay_ns"])
        if delay >= SETUP_MARGIN:
            errors.append("%s: %s route %.3f ns, at or above %.1f ns" % (pad, role, delay, SETUP_MARGIN))
        if role not in worst or delay > worst[role][0]:
            worst[role] = (delay, pad)
if len(delays) != PADS:
    errors.append("%d pads in %s, %d expected" % (len(delays), sys.argv[1], PADS))

for role, (delay, pad) in sorted(worst.items()):
    print("sdram %s: worst route %.3f ns (%s), margin %.1f ns" % (role, delay, pad, SETUP_MARGIN))
for error in errors:
    print("sdram io: " + error)
print("sdram io routes: %s" % ("FAIL, %d errors" % len(errors) if errors else "pass"))
sys.exit(1 if errors else 0)
