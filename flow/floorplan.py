# each lane in the half of the die that holds its ports, with 14 columns shared in the middle
regions = {"left_lane": (0, 0, 70, 95), "right_lane": (56, 0, 126, 95)}
for name, (x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# ports, host and i/o cells stay with the placer; constraining the port MACs as well left the
# static placer unable to legalise
placeable = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
counts = {}
for name, cell in ctx.cells:
    if str(cell.type) not in placeable:
        continue
    region = None
    if name.startswith("u_core.lanes[0]."):
        region = "left_lane"
    elif name.startswith("u_core.lanes[1]."):
        region = "right_lane"
    if region:
        ctx.constrainCellToRegion(name, region)
        counts[region] = counts.get(region, 0) + 1
for region in sorted(counts):
    print("floorplan: %d cells in %s" % (counts[region], region))
