# each lane in the half of the die that holds its ports, with 14 columns shared in the middle
regions = {
    "left_lane": (0, 0, 70, 95),
    "right_lane": (56, 0, 126, 95),
    "left_edge": (0, 0, 34, 95),
    "right_edge": (92, 0, 126, 95),
}

# The write data and enable of the sdram DQ pins leave from fabric flip-flops (their i/o logic
# takes the capture clock), so those flip-flops go within 18 columns of the DQ pads. A region
# of 8 columns left the static placer's strict legalisation running for over 35 minutes on
# three seeds of five.
dq_pads = []
for name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_IO" or "BEL" not in cell.attrs:
        continue
    for port, info in cell.ports:
        if port == "B" and info.net is not None and info.net.name.startswith("sdram_dq["):
            dq_pads.append(ctx.getBelLocation(str(cell.attrs["BEL"])))
if dq_pads:
    left = min(loc.x for loc in dq_pads)
    right = max(loc.x for loc in dq_pads)
    top = min(loc.y for loc in dq_pads)
    bottom = max(loc.y for loc in dq_pads)
    regions["sdram_pads"] = (max(left - 18, 0), max(top - 10, 0), right, min(bottom + 8, 95))

for name, (x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    print("floorplan: region %s from (%d, %d) to (%d, %d)" % (name, x0, y0, x1, y1))

# The capture copy and capture FIFO of each lane go with the lane, whose window ring they read.
# The receive and transmit MACs go within 34 columns of their pins, and each port's verdict
# queue and forwarder into the half of its pins, next to its receive FIFO. The block RAMs of
# each lane stay in its half, and those of each port's FIFOs in the half of its pins, because
# the placer otherwise spreads a transition unit's node and window RAMs along whole RAM rows.
# The other FIFO, counter, host and i/o cells stay with the placer, because constraining whole
# port MACs left the static placer unable to legalise.
placeable = ("TRELLIS_COMB", "TRELLIS_FF")


def port_half(port):
    return "left_lane" if port < 4 else "right_lane"


counts = {}
for name, cell in ctx.cells:
    cell_type = str(cell.type)
    region = None
    if cell_type not in placeable + ("DP16KD",):
        continue
    if name.startswith(("u_sdram_io.data_out", "u_sdram_io.dq[")) and cell_type == "TRELLIS_FF" and dq_pads:
        region = "sdram_pads"
    elif name.startswith(("u_core.lanes[0].", "u_capture.u_core.copies[0].", "u_capture.fifos[0].")):
        region = "left_lane"
    elif name.startswith(("u_core.lanes[1].", "u_capture.u_core.copies[1].", "u_capture.fifos[1].")):
        region = "right_lane"
    else:
        for port in range(8):
            if cell_type == "DP16KD":
                if name.startswith("ports[%d].u_port." % port):
                    region = port_half(port)
            elif name.startswith(("ports[%d].u_port.u_mac" % port, "ports[%d].u_port.u_rgmii" % port)):
                region = "left_edge" if port < 4 else "right_edge"
            elif name.startswith("u_core.ports[%d]." % port):
                region = port_half(port)
    if region:
        ctx.constrainCellToRegion(name, region)
        counts[region] = counts.get(region, 0) + 1
for region in sorted(counts):
    print("floorplan: %d cells in %s" % (counts[region], region))
