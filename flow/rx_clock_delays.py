# routed delay from each rxc pad to its clock buffer, for scripts/check_rx_clock_routes.py
import json
import os

delays = {}
for name, net in ctx.nets:
    if not name.startswith("rgmii_rxc["):
        continue
    for user in net.users:
        if str(user.cell.type) == "DCCA":
            delay = ctx.getNetinfoRouteDelay(net, user)
            delays[name] = {"buffer": user.cell.name, "delay_ns": ctx.getDelayNS(delay)}
with open(os.environ.get("RX_CLOCK_DELAYS", "rx_clock_delays.json"), "w") as handle:
    json.dump(delays, handle, indent=1, sort_keys=True)
print("rx clock delays: %d nets" % len(delays))
