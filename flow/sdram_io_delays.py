# routed delay from the fabric flip-flops to each sdram_dq pad's data and enable, for
# scripts/check_sdram_io_routes.py
import json
import os

delays = {}
for name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_IO":
        continue
    pad = None
    for port, info in cell.ports:
        if port == "B" and info.net is not None and info.net.name.startswith("sdram_dq["):
            pad = info.net.name
    if pad is None:
        continue
    entry = {}
    for port, info in cell.ports:
        if port not in ("I", "T") or info.net is None:
            continue
        net = info.net
        for user in net.users:
            if user.cell.name == name and str(user.port) == port:
                delay = ctx.getNetinfoRouteDelay(net, user)
                driver = net.driver.cell
                entry[port] = {
                    "net": net.name,
                    "driver": driver.name if driver is not None else None,
                    "driver_type": str(driver.type) if driver is not None else None,
                    "delay_ns": ctx.getDelayNS(delay),
                }
    delays[pad] = entry
with open(os.environ.get("SDRAM_IO_DELAYS", "sdram_io_delays.json"), "w") as handle:
    json.dump(delays, handle, indent=1, sort_keys=True)
print("sdram io delays: %d pads" % len(delays))
