# lanes by die half, ports beside their pins, host under its pins
regions = {
    "left_ports": (0, 0, 40, 95),
    "right_ports": (86, 0, 126, 95),
    "left_lane": (0, 0, 63, 95),
    "right_lane": (63, 0, 126, 95),
    "host": (40, 0, 86, 47),
}
for name, (x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

placeable = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")


def region_of(name):
    for port in range(8):
        if name.startswith("u_core.ports[%d]." % port):
            return "left_lane" if port < 4 else "right_lane"
    for port in range(8):
        if name.startswith("ports[%d]." % port):
            return "left_ports" if port < 4 else "right_ports"
    if name.startswith("u_core.lanes[0]."):
        return "left_lane"
    if name.startswith("u_core.lanes[1]."):
        return "right_lane"
    if name.startswith(("u_core.u_host_core.", "u_qspi.")):
        return "host"
    return None


counts = {}
for name, cell in ctx.cells:
    if str(cell.type) not in placeable:
        continue
    region = region_of(name)
    if region is None:
        continue
    ctx.constrainCellToRegion(name, region)
    counts[region] = counts.get(region, 0) + 1
for region in sorted(counts):
    print("floorplan: %d cells in %s" % (counts[region], region))
