# nextpnr --pre-route script. The placer sees no timing on a crossing, so it leaves the
# flip-flops of a synchronizer apart and a register that only feeds another domain next to its
# sources. Before routing, each synchronizer chain is moved onto free flip-flop sites around
# the centre of its flip-flops, and each such register next to the cells it feeds, so that the
# hops and bounded crossings of the specification hold.

import re

SEARCH_RADIUS = 8
HOP_TILES = 1
FEEDER_TILES = 12


def fail(message):
    print("synchronizers: error: " + message)
    raise RuntimeError(message)


def clock_of(cell):
    port = cell.ports["CLK"] if "CLK" in cell.ports else None
    if port is None or port.net is None:
        return None
    return port.net.name


def location(cell):
    if cell.bel is None:
        fail("%s is not placed" % cell.name)
    loc = ctx.getBelLocation(cell.bel)
    return (loc.x, loc.y)


# free flip-flop sites by tile
sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        loc = ctx.getBelLocation(bel)
        sites.setdefault((loc.x, loc.y), []).append(bel)


def data_source(cell):
    for pin in ("DI", "M"):
        if pin in cell.ports and cell.ports[pin].net is not None and cell.ports[pin].net.driver is not None:
            if cell.ports[pin].net.driver.cell is not None:
                return cell.ports[pin].net.driver.cell
    return None


def pinned(cell):
    # A constant data input, or one on DI, which only the LUT of the flip-flop's own slice
    # drives, is routed from the slice the flip-flop was packed into, so such a flip-flop
    # stays and the rest of its chain comes to it.
    for pin in ("DI", "M"):
        port = cell.ports[pin] if pin in cell.ports else None
        if port is not None and port.net is not None and port.net.name in ("$PACKER_GND_NET", "$PACKER_VCC_NET"):
            return True
    port = cell.ports["DI"] if "DI" in cell.ports else None
    return port is not None and port.net is not None


def bind_in_tile(cells, tile):
    bound = []
    for cell in cells:
        placed = False
        for bel in sites.get(tile, ()):
            if not ctx.checkBelAvail(bel):
                continue
            ctx.bindBel(bel, cell, STRENGTH_LOCKED)
            if ctx.isBelLocationValid(bel, False):
                placed = True
                bound.append(cell)
                break
            ctx.unbindBel(bel)
        if not placed:
            for done in bound:
                ctx.unbindBel(done.bel)
            return False
    return True


def move_together(cells, target, old_bels):
    # all stages in one tile, the nearest with room for them, so that each hop stays local
    rings = sorted(((dx, dy) for dx in range(-SEARCH_RADIUS, SEARCH_RADIUS + 1)
                    for dy in range(-SEARCH_RADIUS, SEARCH_RADIUS + 1)),
                   key=lambda d: (abs(d[0]) + abs(d[1]), d))
    for cell in cells:
        ctx.unbindBel(cell.bel)
    for dx, dy in rings:
        if bind_in_tile(cells, (target[0] + dx, target[1] + dy)):
            return True
    for cell, bel in zip(cells, old_bels):
        ctx.bindBel(bel, cell, STRENGTH_WEAK)
    return False


def move(cell, target):
    old = cell.bel
    ctx.unbindBel(old)
    tx, ty = target
    rings = sorted(((dx, dy) for dx in range(-SEARCH_RADIUS, SEARCH_RADIUS + 1)
                    for dy in range(-SEARCH_RADIUS, SEARCH_RADIUS + 1)),
                   key=lambda d: (abs(d[0]) + abs(d[1]), d))
    for dx, dy in rings:
        for bel in sites.get((tx + dx, ty + dy), ()):
            if not ctx.checkBelAvail(bel):
                continue
            ctx.bindBel(bel, cell, STRENGTH_LOCKED)
            if ctx.isBelLocationValid(bel, False):
                return abs(dx) + abs(dy)
            ctx.unbindBel(bel)
    ctx.bindBel(old, cell, STRENGTH_WEAK)
    fail("no free flip-flop site within %d tiles of %s for %s" % (SEARCH_RADIUS, target, cell.name))


# Synchronizer chains, as the hop check of the crossing report counts them: the driver of each
# net named chain[0], then while a stage's output net is chain[k], the one flip-flop on the same
# clock that it feeds. The last stage takes the name of what it drives (synced, a reset output),
# so it is found through the net before it. The two-flop Gray pointer and PHY interrupt
# synchronizers are found by the name of their first net.
PAIRS = (r"(.*\.read_sync_1\[\d+\]\[\d+\])$", r"(.*\.write_sync_1\[\d+\]\[\d+\])$", r"(.*\.phy_int_meta\[\d+\])$")


def next_stage(cell):
    net = cell.ports["Q"].net if "Q" in cell.ports else None
    if net is None:
        return None
    # the port vector iterates in a for statement only
    found = []
    for user in net.users:
        if str(user.cell.type) == "TRELLIS_FF" and str(user.port) in ("DI", "M") and clock_of(user.cell) == clock_of(cell):
            found.append(user.cell)
    return found[0] if len(found) == 1 else None


def output_name(cell):
    net = cell.ports["Q"].net if "Q" in cell.ports else None
    return net.name if net is not None else None


chains = {}
for name, net in ctx.nets:
    if net.driver is None or net.driver.cell is None or str(net.driver.cell.type) != "TRELLIS_FF":
        continue
    match = re.match(r"(.*)chain\[0\]$", name)
    if match:
        stages = [net.driver.cell]
        while len(stages) < 4 and output_name(stages[-1]) == "%schain[%d]" % (match.group(1), len(stages) - 1):
            following = next_stage(stages[-1])
            if following is None:
                break
            stages.append(following)
        chains[match.group(1)] = dict(enumerate(stages))
        continue
    for pattern in PAIRS:
        match = re.match(pattern, name)
        if match:
            following = next_stage(net.driver.cell)
            chains[match.group(1)] = dict(enumerate([net.driver.cell] + ([following] if following else [])))
            break
if not chains:
    fail("no synchronizer chain found")

# registers that feed only flip-flops of another clock, directly or through one lut
feeders = []
chain_cells = set(cell.name for stages in chains.values() for cell in stages.values())
for name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_FF" or name in chain_cells or pinned(cell) or cell.ports["Q"].net is None:
        continue
    source_clock = clock_of(cell)
    sinks = []
    ok = True
    for user in cell.ports["Q"].net.users:
        sink = user.cell
        if str(sink.type) == "TRELLIS_FF":
            sinks.append(sink)
        elif str(sink.type) == "TRELLIS_COMB" and "F" in sink.ports and sink.ports["F"].net is not None:
            for further in sink.ports["F"].net.users:
                if str(further.cell.type) != "TRELLIS_FF":
                    ok = False
                sinks.append(further.cell)
        else:
            ok = False
    if not ok or not sinks:
        continue
    clocks = set(clock_of(sink) for sink in sinks)
    if len(clocks) == 1 and None not in clocks and source_clock not in clocks:
        feeders.append((cell, sinks))

# such a register is drawn along the line to its sinks until it lies within FEEDER_TILES of
# them, which keeps most of its own clock's path to it
moved_feeders = 0
for cell, sinks in feeders:
    points = [location(sink) for sink in sinks]
    centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    before = location(cell)
    distance = abs(before[0] - centre[0]) + abs(before[1] - centre[1])
    if distance > FEEDER_TILES:
        share = FEEDER_TILES / distance
        target = (round(centre[0] + (before[0] - centre[0]) * share), round(centre[1] + (before[1] - centre[1]) * share))
        move(cell, target)
        moved_feeders += 1

# every chain in one tile: that of a stage that must stay, or the nearest to the centre
# of its stages with room for all of them, else each stage next to the one before it
worst = 0
apart = 0
for prefix in sorted(chains):
    stages = [chains[prefix][i] for i in sorted(chains[prefix])]
    staying = [cell for cell in stages if pinned(cell)]
    movable = [cell for cell in stages if not pinned(cell)]
    if staying:
        centre = location(staying[0])
    else:
        points = [location(cell) for cell in stages]
        centre = (round(sum(p[0] for p in points) / len(points)), round(sum(p[1] for p in points) / len(points)))
    if movable and not move_together(movable, centre, [cell.bel for cell in movable]):
        apart += 1
        previous = None
        for cell in stages:
            if not pinned(cell):
                move(cell, centre if previous is None else location(previous))
            previous = cell
    for first, second in zip(stages, stages[1:]):
        here, there = location(first), location(second)
        worst = max(worst, abs(here[0] - there[0]) + abs(here[1] - there[1]))
# The router gives a hop no priority, because it has a whole period of slack, and took up to
# 0.3 ns of detour in the port MAC alone, so each hop is routed here on its fastest free path
# and locked.
import heapq


def pip_delay(pip):
    return ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay())


def lock_hop(net, source, sink, pin):
    start = str(ctx.getBelPinWire(source.bel, "Q"))
    goal = str(ctx.getBelPinWire(sink.bel, pin))
    (x0, y0), (x1, y1) = location(source), location(sink)
    box = (min(x0, x1) - 2, min(y0, y1) - 2, max(x0, x1) + 2, max(y0, y1) + 2)
    best = {start: 0.0}
    back = {}
    queue = [(0.0, start)]
    expanded = 0
    while queue and expanded < 40000:
        cost, wire = heapq.heappop(queue)
        if wire == goal:
            break
        if cost > best.get(wire, 1e9):
            continue
        expanded += 1
        for pip in ctx.getPipsDownhill(wire):
            if not ctx.checkPipAvail(pip):
                continue
            here = ctx.getPipLocation(pip)
            if not (box[0] <= here.x <= box[2] and box[1] <= here.y <= box[3]):
                continue
            following = str(ctx.getPipDstWire(pip))
            if following != goal and not ctx.checkWireAvail(following):
                continue
            total = cost + pip_delay(pip)
            if total < best.get(following, 1e9):
                best[following] = total
                back[following] = (wire, pip)
                heapq.heappush(queue, (total, following))
    if goal not in back:
        print("synchronizers: warning: no free path found for the hop %s, left to the router" % net.name)
        return None
    pips = []
    wire = goal
    while wire != start:
        wire, pip = back[wire]
        pips.append(pip)
    if ctx.getBoundWireNet(start) is None:
        ctx.bindWire(start, net, STRENGTH_LOCKED)
    for pip in reversed(pips):
        ctx.bindPip(pip, net, STRENGTH_LOCKED)
    return best[goal]


slowest = 0.0
locked = 0
for prefix in sorted(chains):
    stages = [chains[prefix][i] for i in sorted(chains[prefix])]
    for source, sink in zip(stages, stages[1:]):
        net = source.ports["Q"].net
        pin = None
        for candidate in ("DI", "M"):
            if candidate in sink.ports and sink.ports[candidate].net is not None \
                    and sink.ports[candidate].net.name == net.name:
                pin = candidate
        if pin is None:
            fail("%s does not feed the data input of %s" % (net.name, sink.name))
        delay = lock_hop(net, source, sink, pin)
        if delay is not None:
            slowest = max(slowest, delay)
            locked += 1

# the routed hop check decides, so a wide hop is reported here and left to it
if worst > HOP_TILES:
    print("synchronizers: warning: a synchronizer hop spans %d tiles" % worst)
print("synchronizers: %d chains, %d of them not in one tile, widest hop %d tiles, %d hops locked, slowest %.2f ns "
      "in pips; %d crossing registers moved next to their sinks"
      % (len(chains), apart, worst, locked, slowest, moved_feeders))
