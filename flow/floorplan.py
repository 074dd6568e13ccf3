import os
import re
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from region_rules import ram_region_problems  # noqa: E402

# Each lane in the half of the die that holds its ports, with 16 columns shared in the middle.
# The right lane starts at block RAM column 55 so that the annealing refinement always finds
# a block RAM site of the region beside its edge (flow/region_rules.py); from column 56 it
# drew for ever on seed 3 of the netlist of 1aaa931.
regions = {
    "left_lane": (0, 0, 70, 95),
    "right_lane": (55, 0, 126, 95),
    "left_edge": (0, 0, 34, 95),
    "right_edge": (92, 0, 126, 95),
}

# The write data and enable of the sdram DQ pins leave from fabric flip-flops (their i/o logic
# takes the capture clock), so those flip-flops go within 18 columns of the DQ pads and within
# four rows of their own pad's row. One region over all pad rows let a write data flip-flop sit
# 25 rows from its pad, 3.26 ns away (run 35). A region of 8 columns left the static placer's
# strict legalisation running for over 35 minutes on three seeds of five.
dq_pads = {}
for name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_IO" or "BEL" not in cell.attrs:
        continue
    for port, info in cell.ports:
        if port == "B" and info.net is not None and info.net.name.startswith("sdram_dq["):
            bit = int(info.net.name[len("sdram_dq["):-1])
            dq_pads[bit] = ctx.getBelLocation(str(cell.attrs["BEL"]))
if dq_pads:
    left = min(loc.x for loc in dq_pads.values())
    right = max(loc.x for loc in dq_pads.values())
    for row in sorted(set(loc.y for loc in dq_pads.values())):
        regions["sdram_pads_%d" % row] = (max(left - 18, 0), max(row - 4, 0), right, min(row + 4, 95))

# The qspi_io inputs reach their flip-flops through at most one LUT and must arrive within the
# 3.7 ns of setup that the host leaves at the pins. No clock constraint holds those cells near
# the pads, so the LUTs and flip-flops that each pad feeds go within 6 columns and rows of the
# QSPI balls.
qspi_pads = []
for name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_IO" or "BEL" not in cell.attrs:
        continue
    for port, info in cell.ports:
        if port == "B" and info.net is not None and re.fullmatch(r"qspi_io\[\d\]", info.net.name):
            qspi_pads.append(cell)
qspi_cells = set()
if qspi_pads:
    corners = [ctx.getBelLocation(str(cell.attrs["BEL"])) for cell in qspi_pads]
    regions["qspi_pads"] = (max(min(loc.x for loc in corners) - 6, 0), max(min(loc.y for loc in corners) - 6, 0),
                            min(max(loc.x for loc in corners) + 6, 126), min(max(loc.y for loc in corners) + 6, 95))
for pad in qspi_pads:
    for user in pad.ports["O"].net.users:
        if str(user.cell.type) == "TRELLIS_FF":
            qspi_cells.add(user.cell.name)
        elif str(user.cell.type) == "TRELLIS_COMB" and user.cell.ports["F"].net is not None:
            qspi_cells.add(user.cell.name)
            for load in user.cell.ports["F"].net.users:
                if str(load.cell.type) == "TRELLIS_FF":
                    qspi_cells.add(load.cell.name)


def dq_bit(name, cell):
    if name.startswith("u_sdram_io.dq["):
        return int(name[len("u_sdram_io.dq["):name.index("]")])
    for port, info in cell.ports:
        if port == "Q" and info.net is not None and info.net.name.startswith("u_sdram_io.data_out["):
            return int(info.net.name[len("u_sdram_io.data_out["):-1])
    return None


# block RAM sites by column group and row
ebr_bels = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "DP16KD":
        loc = ctx.getBelLocation(bel)
        ebr_bels[(loc.x, loc.y)] = str(bel)
ebr_rows = sorted(set(y for x, y in ebr_bels))
ebr_columns = sorted(set(x for x, y in ebr_bels))
ebr_groups = []
for x in ebr_columns:
    if ebr_groups and x - ebr_groups[-1][-1] <= 2:
        ebr_groups[-1].append(x)
    else:
        ebr_groups.append([x])
print("floorplan: block RAM rows %s, column groups %s" % (ebr_rows, [(g[0], g[-1]) for g in ebr_groups]))
if len(ebr_rows) != 4 or len(ebr_groups) != 13 or any(len(g) != 4 for g in ebr_groups):
    raise RuntimeError("floorplan: unexpected block RAM layout")

block_rams = []
for name, cell in ctx.cells:
    if str(cell.type) == "DP16KD":
        block_rams.append(name)

# The port FIFOs take the sites of row 22 nearest their pins, and ports 2 and 3 receive on
# row 46, nearer their receive pins. Left free beside locked parser RAMs, they went to the
# middle of the die, 50 columns from their transmit pins (run 25). Each entry is (column group,
# site in group, RAM row) for the two transmit and then the two receive block RAMs.
PORT_PLAN = {
    1: ((0, 0, 0), (0, 1, 0), (2, 0, 0), (2, 1, 0)),
    0: ((0, 2, 0), (0, 3, 0), (2, 2, 0), (2, 3, 0)),
    2: ((1, 0, 0), (1, 1, 0), (0, 0, 1), (0, 1, 1)),
    3: ((1, 2, 0), (1, 3, 0), (0, 2, 1), (0, 3, 1)),
    7: ((9, 0, 0), (9, 1, 0), (9, 2, 0), (9, 3, 0)),
    5: ((10, 0, 0), (10, 1, 0), (10, 2, 0), (10, 3, 0)),
    6: ((11, 0, 0), (11, 1, 0), (11, 2, 0), (11, 3, 0)),
    4: ((12, 0, 0), (12, 1, 0), (12, 2, 0), (12, 3, 0)),
}
# the probes of the pin stages place designs without ports, which lock nothing here
port_rams = {}
for port in PORT_PLAN:
    for side in ("u_tx_buffer", "u_rx_buffer"):
        prefix = "ports[%d].u_port.%s.u_data." % (port, side)
        port_rams.setdefault(port, []).extend(sorted(name for name in block_rams if name.startswith(prefix)))
locked = 0
for port, sites in PORT_PLAN.items():
    rams = port_rams[port]
    if not any(port_rams.values()):
        break
    if len(rams) != 4:
        raise RuntimeError("floorplan: port %d has %d FIFO block RAMs" % (port, len(rams)))
    for name, (group, index, row) in zip(rams, sites):
        ctx.cells[name].setAttr("BEL", ebr_bels[(ebr_groups[group][index], ebr_rows[row])])
        locked += 1
print("floorplan: %d port FIFO block RAMs locked" % locked)

# Each transition unit's 7 node and 4 window block RAMs take three adjacent column groups of one RAM
# row, so that its select loop spans about 25 columns instead of up to 62 columns and three rows,
# and every unit stays on rows 22 and 46, clear of the extractor and classifier rows below. Logic
# regions around these stretches kept the static placer in strict legalisation until it was stopped
# after 13 to 20 minutes (run 50), so the unit logic is held only by its lane half. Each entry is
# (RAM row, first column group).
UNIT_PLAN = {
    (0, 0): (0, 3),
    (0, 1): (1, 1),
    (0, 2): (1, 4),
    (1, 0): (0, 6),
    (1, 1): (1, 7),
    (1, 2): (1, 10),
}
UNIT_SITES = ("u_nodes.memory.0.1", "u_nodes.memory.0.2", "u_nodes.memory.0.3", "u_key_window.memory.0.0",
              "u_key_window.memory.0.1", "u_nodes.memory.0.0", "u_length_window.memory.0.0",
              "u_length_window.memory.0.1", "u_nodes.memory.0.4", "u_nodes.memory.0.5", "u_nodes.memory.0.6")
units = 0
for (lane, unit), (row, first) in UNIT_PLAN.items():
    prefix = "u_core.lanes[%d].u_lane.u_parser.unit[%d].u_unit." % (lane, unit)
    rams = sorted(name for name in block_rams if name.startswith(prefix))
    if not rams:
        continue
    if rams != sorted(prefix + suffix for suffix in UNIT_SITES):
        raise RuntimeError("floorplan: unit %d of lane %d has block RAMs %s" % (unit, lane, rams))
    sites = [x for group in ebr_groups[first:first + 3] for x in group]
    for suffix, x in zip(UNIT_SITES, sites):
        ctx.cells[prefix + suffix].setAttr("BEL", ebr_bels[(x, ebr_rows[row])])
    units += 1
print("floorplan: block RAMs of %d transition units locked" % units)

# Each entry check reads its four entry table block RAMs together. Left free they spread along
# rows 70 and 82 up to 52 columns apart, so each check gathered its entry words across the lane
# beside the key select, where the routes that turned upward kept their last overuse (runs 56,
# 58 and 59). Each table takes one column group of row 70 below its lane's slot groups, which let
# six of eight routes finish where one of four had (runs 60 and 61).
ENTRY_GROUPS = {0: 1, 1: 7}
tables = 0
for lane, first in ENTRY_GROUPS.items():
    for table in range(4):
        prefix = "u_core.lanes[%d].u_lane.u_classifier.entry_tables[%d].entries." % (lane, table)
        rams = sorted(name for name in block_rams if name.startswith(prefix))
        if not rams:
            continue
        if len(rams) != 4:
            raise RuntimeError("floorplan: entry table %d of lane %d has block RAMs %s" % (table, lane, rams))
        for name, x in zip(rams, ebr_groups[first + table]):
            ctx.cells[name].setAttr("BEL", ebr_bels[(x, ebr_rows[2])])
        tables += 1
print("floorplan: block RAMs of %d entry tables locked" % tables)

# The classifier's key select is split into four slot groups per lane, each placed in a square of
# its own below its lane's parser, 12 tiles apart. Left free, both lanes packed their select and
# field vector into about two blocks of 8 x 8 tiles, where router2 kept overuse on the tiles' local
# wires (heatmap route of run 34).
GROUP_REGIONS = {
    0: ((8, 60), (32, 60), (8, 80), (32, 80)),
    1: ((64, 60), (88, 60), (64, 80), (88, 80)),
}
GROUP_SIZE = 12
for lane, corners in GROUP_REGIONS.items():
    for group, (x0, y0) in enumerate(corners):
        regions["lane%d_group%d" % (lane, group)] = (x0, y0, x0 + GROUP_SIZE - 1, y0 + GROUP_SIZE - 1)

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
ram_regions = set()
for name, cell in ctx.cells:
    cell_type = str(cell.type)
    region = None
    if cell_type not in placeable + ("DP16KD",) or "BEL" in cell.attrs:
        continue
    group = re.match(r"u_core\.lanes\[(\d)\]\.u_lane\.u_classifier\.slot_groups\[(\d)\]\.", name)
    if name in qspi_cells:
        region = "qspi_pads"
    elif name.startswith(("u_sdram_io.data_out", "u_sdram_io.dq[")) and cell_type == "TRELLIS_FF" and dq_pads:
        region = "sdram_pads_%d" % dq_pads[dq_bit(name, cell)].y
    elif group:
        region = "lane%s_group%s" % group.groups()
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
        if cell_type == "DP16KD":
            ram_regions.add(region)
for region in sorted(counts):
    print("floorplan: %d cells in %s" % (counts[region], region))
problems = ram_region_problems(regions, ram_regions, ebr_columns, ebr_rows)
for problem in problems:
    print("floorplan: %s" % problem)
if problems:
    raise RuntimeError("floorplan: a block RAM region breaks the rule of flow/region_rules.py")
print("floorplan: %d block RAM regions keep the edge rule" % len(ram_regions))
