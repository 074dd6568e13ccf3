# nextpnr --pre-route script. nextpnr reports critical paths only after routing, so this writes,
# from the placement alone: the longest register-to-register paths of one clock from the
# router's own delay estimates and rough cell delays for speed grade 8, a congestion map in
# which every net spreads its half-perimeter over its bounding box, and the cell locations for
# scripts/placement_png.py. With PLACEMENT_ONLY set it stops before routing.
import collections
import json
import os
import re
import sys

DIRECTORY = os.environ.get("PLACEMENT_REPORT", ".")
CLOCK = os.environ.get("ESTIMATE_CLOCK", "core_clk")
OUTPUT = os.path.join(DIRECTORY, "estimated_paths.txt")
COUNT = int(os.environ.get("ESTIMATE_COUNT", "40"))

CLOCK_TO_Q = {"TRELLIS_FF": 0.40, "DP16KD": 4.10, "TRELLIS_COMB": 0.60}
SETUP = {"TRELLIS_FF": 0.10, "DP16KD": 0.20, "TRELLIS_COMB": 0.10}
LUT = 0.25
CARRY = 0.06
CARRY_IN = 0.35
RAM_READ = 0.40


def items(mapping):
    iterator = iter(mapping)
    while True:
        try:
            pair = next(iterator)
        except StopIteration:
            return
        yield pair.first, pair.second


sys.setrecursionlimit(100000)
cells = dict(items(ctx.cells))
nets = dict(items(ctx.nets))

ports = {}
for name, cell in cells.items():
    ports[name] = {port: info.net.name if info.net else None for port, info in items(cell.ports)}


def clock_of(name, port):
    cell_type = str(cells[name].type)
    table = ports[name]
    if cell_type == "DP16KD":
        side = "A" if port.endswith("A") or port[:3] in ("DOA", "ADA", "DIA", "CSA") or port.startswith(("DOA", "ADA", "DIA", "CSA", "WEA", "CEA", "OCEA", "RSTA")) else "B"
        return table.get("CLK" + side)
    if "WCK" in table:
        return table.get("WCK")
    return table.get("CLK")


def is_sequential_input(name, port):
    cell_type = str(cells[name].type)
    table = ports[name]
    if cell_type == "TRELLIS_FF":
        return port in ("DI", "M", "CE") or (port == "LSR" and str(dict(items(cells[name].params)).get("SRMODE", "")) != "ASYNC")
    if cell_type == "DP16KD":
        return not port.startswith(("CLK", "DO"))
    if cell_type == "TRELLIS_COMB" and "WCK" in table:
        return port.startswith(("WAD", "WD", "WRE"))
    return False


def inputs_of(name, port):
    """combinational inputs feeding output port, with the cell delay"""
    cell_type = str(cells[name].type)
    table = ports[name]
    if cell_type == "TRELLIS_RAMW":
        return [(p, 0.10) for p, net in table.items() if net and p not in ("WADO0", "WADO1", "WADO2", "WADO3", "WDO0", "WDO1", "WDO2", "WDO3", "WCKO", "WREO")]
    if cell_type != "TRELLIS_COMB":
        return None
    if "WCK" in table:
        if port.startswith("F"):
            return [(p, RAM_READ) for p in ("A", "B", "C", "D") if table.get(p)] + \
                   [(p, RAM_READ) for p in ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1") if table.get(p)]
        return []
    result = []
    for p, net in table.items():
        if not net or p in ("F", "FCO", "OFX", "WCK"):
            continue
        if port == "FCO":
            result.append((p, CARRY if p == "FCI" else CARRY_IN))
        else:
            result.append((p, LUT))
    return result


arrival = {}
previous = {}


def arrive(name, port):
    key = (name, port)
    if key in arrival:
        return arrival[key]
    arrival[key] = (-1.0, None)
    cell_type = str(cells[name].type)
    feeds = inputs_of(name, port)
    if feeds is None or (cell_type == "TRELLIS_COMB" and "WCK" in ports[name] and not port.startswith("F")):
        clock = clock_of(name, port)
        if clock and CLOCK in clock:
            result = (CLOCK_TO_Q.get(cell_type, 0.0), None)
        else:
            result = (-1.0, None)
        arrival[key] = result
        return result
    best = (-1.0, None)
    for input_port, delay in feeds:
        value = net_arrival(name, input_port)
        if value[0] >= 0 and value[0] + delay > best[0]:
            best = (value[0] + delay, (name, input_port))
    arrival[key] = best
    return best


def net_arrival(name, port):
    net_name = ports[name].get(port)
    if net_name is None:
        return (-1.0, None)
    net = nets[net_name]
    if net.driver.cell is None:
        return (-1.0, None)
    driver = (net.driver.cell.name, net.driver.port)
    start = arrive(*driver)
    if start[0] < 0:
        return start
    route = 0.0
    for user in net.users:
        if user.cell.name == name and user.port == port:
            route = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            break
    previous[(name, port)] = (driver, route)
    return (start[0] + route, driver)


ends = []
for name, cell in cells.items():
    for port, net_name in ports[name].items():
        if net_name is None or not is_sequential_input(name, port):
            continue
        clock = clock_of(name, port)
        if not clock or CLOCK not in clock:
            continue
        value = net_arrival(name, port)
        if value[0] >= 0:
            ends.append((value[0] + SETUP.get(str(cell.type), 0.1), name, port))

ends.sort(reverse=True)
seen = set()
with open(OUTPUT, "w") as handle:
    handle.write("estimated register-to-register paths of %s, worst first\n" % CLOCK)
    shown = 0
    for total, name, port in ends:
        if shown >= COUNT:
            break
        steps = []
        node = (name, port)
        while node in previous:
            driver, route = previous[node]
            steps.append("    %6.2f ns route  %s.%s <- %s.%s" % (route, node[0], node[1], driver[0], driver[1]))
            back = arrival.get(driver, (0, None))[1]
            if back is None:
                steps.append("           start  %s (%s)" % (driver[0], cells[driver[0]].type))
                break
            node = back
        signature = steps[-1] if steps else name
        if signature in seen:
            continue
        seen.add(signature)
        shown += 1
        handle.write("%.2f ns to %s.%s, %d steps\n" % (total, name, port, len(steps)))
        handle.write("\n".join(reversed(steps)) + "\n\n")
print("estimate: %d endpoints of %s, worst %.2f ns, written to %s" % (len(ends), CLOCK, ends[0][0] if ends else 0, OUTPUT))

# congestion
WIDTH, HEIGHT = 128, 97
demand = [[0.0] * HEIGHT for _ in range(WIDTH)]
spans = []
located = {}
for name, cell in cells.items():
    if cell.bel is not None:
        location = ctx.getBelLocation(cell.bel)
        located[name] = (location.x, location.y, location.z)


def unit_of(name):
    parts = name.split(".")
    kept = []
    for part in parts:
        kept.append(part)
        if part.startswith("u_") and part not in ("u_core", "u_lane", "u_port"):
            break
    return ".".join(kept[:5])


for name, net in nets.items():
    if net.driver.cell is None or name.startswith("$glbnet") or "PACKER" in name:
        continue
    members = [net.driver.cell.name]
    for user in net.users:
        members.append(user.cell.name)
    points = [located[member][:2] for member in members if member in located]
    if len(points) < 2:
        continue
    x0, x1 = min(p[0] for p in points), max(p[0] for p in points)
    y0, y1 = min(p[1] for p in points), max(p[1] for p in points)
    perimeter = (x1 - x0 + 1) + (y1 - y0 + 1)
    weight = perimeter * (1 + 0.1 * len(points) ** 0.5)
    share = weight / ((x1 - x0 + 1) * (y1 - y0 + 1))
    for x in range(x0, x1 + 1):
        column = demand[x]
        for y in range(y0, y1 + 1):
            column[y] += share
    spans.append((weight, name, len(points), (x0, y0, x1, y1), share))

hottest = sorted(((demand[x][y], x, y) for x in range(WIDTH) for y in range(HEIGHT)), reverse=True)
hot_tiles = [(x, y) for _, x, y in hottest[:200]]
by_unit = collections.defaultdict(float)
by_group = collections.defaultdict(float)
for weight, name, count, (x0, y0, x1, y1), share in spans:
    inside = sum(1 for x, y in hot_tiles if x0 <= x <= x1 and y0 <= y <= y1)
    if inside:
        by_unit[unit_of(name)] += inside * share
        by_group[re.sub(r"\[\d+\]$", "", name)] += inside * share
with open(os.path.join(DIRECTORY, "congestion.txt"), "w") as handle:
    handle.write("hottest tiles: demand, x, y\n")
    for value, x, y in hottest[:20]:
        handle.write("%8.1f %3d %3d\n" % (value, x, y))
    handle.write("\nunits whose nets load the 200 hottest tiles\n")
    for unit, value in sorted(by_unit.items(), key=lambda pair: -pair[1])[:30]:
        handle.write("%9.1f %s\n" % (value, unit))
    handle.write("\nnet groups (bus names) that load the 200 hottest tiles\n")
    for group, value in sorted(by_group.items(), key=lambda pair: -pair[1])[:40]:
        handle.write("%9.1f %s\n" % (value, group))
    handle.write("\nlongest nets by weighted half-perimeter: weight, pins, box\n")
    for weight, name, count, box, share in sorted(spans, reverse=True)[:50]:
        handle.write("%7.1f %5d %s %s\n" % (weight, count, box, name))
    handle.write("\ndemand in blocks of 4 x 4 tiles, 0 to 9 of the hottest\n")
    peak = hottest[0][0] if hottest else 1.0
    for block_y in range(0, HEIGHT, 4):
        row = ""
        for block_x in range(0, WIDTH, 4):
            value = max(demand[x][y] for x in range(block_x, min(block_x + 4, WIDTH))
                        for y in range(block_y, min(block_y + 4, HEIGHT)))
            row += str(min(9, int(10 * value / peak)))
        handle.write(row + "\n")

# cell locations in the form that scripts/placement_png.py reads
placed = {name: {"attributes": {"NEXTPNR_BEL": "X%d/Y%d/%d" % where}} for name, where in located.items()}
with open(os.path.join(DIRECTORY, "placed_cells.json"), "w") as handle:
    json.dump({"modules": {"ipf_top": {"cells": placed}}}, handle)
print("placement report: %d nets, peak demand %.1f, written to %s" % (len(spans), hottest[0][0] if hottest else 0, DIRECTORY))

if os.environ.get("PLACEMENT_ONLY"):
    sys.exit(0)
