# nextpnr --post-route script: routed delays of qspi_sck from its pad to the clock buffer and on
# to the flip-flops, for sim/unit/review/qspi_pin_figures.py
for name, net in ctx.nets:
    if "qspi_sck" not in name:
        continue
    loads = []
    for user in net.users:
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        if str(user.cell.type) == "DCCA":
            print("sck tree: pad to clock buffer %.2f ns" % delay)
        elif str(user.cell.type) == "TRELLIS_FF":
            loads.append(delay)
    if loads:
        print("sck tree: clock buffer to %d flip-flops %.2f to %.2f ns" % (len(loads), min(loads), max(loads)))
