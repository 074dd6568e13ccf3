# nextpnr --pre-route script. The placer sees no timing on a crossing, so it leaves the
# flip-flops of a synchronizer apart and a register that only feeds another domain next to its
# sources. Before routing, each synchronizer chain is moved onto free flip-flop sites around
# the centre of its flip-flops, and each such register next to the cells it feeds, so that the
# hops and bounded crossings of the specification hold.

import re

SEARCH_RADIUS = 8
HOP_TILES = 1
EVICT_TILES = 2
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


def nearest_site(cell, tile, radius):
    # the nearest free flip-flop site within radius of a tile and outside it on which the cell is legal
    rings = sorted(((dx, dy) for dx in range(-radius, radius + 1) for dy in range(-radius, radius + 1)
                    if 0 < abs(dx) + abs(dy) <= radius),
                   key=lambda d: (abs(d[0]) + abs(d[1]), d))
    for dx, dy in rings:
        for bel in sites.get((tile[0] + dx, tile[1] + dy), ()):
            if not ctx.checkBelAvail(bel):
                continue
            ctx.bindBel(bel, cell, STRENGTH_WEAK)
            if ctx.isBelLocationValid(bel, False):
                return abs(dx) + abs(dy)
            ctx.unbindBel(bel)
    return None


evicted = []
origins = {}


def evictable(cell):
    return cell is not None and str(cell.type) == "TRELLIS_FF" and cell.name not in chain_cells \
        and cell.belStrength == STRENGTH_WEAK and not pinned(cell)


def bind_by_eviction(cell, tile):
    # A flip-flop of the placer that needs no site of this tile goes to a free one outside it, and
    # the stage takes its site. The one that can stay nearest is moved, and none further than
    # EVICT_TILES from where the placer put it, to keep its own paths.
    for radius in range(1, EVICT_TILES + 1):
        for bel in sites.get(tile, ()):
            other = ctx.getBoundBelCell(bel)
            if not evictable(other):
                continue
            start = origins.get(other.name, location(other))
            ctx.unbindBel(bel)
            ctx.bindBel(bel, cell, STRENGTH_LOCKED)
            if ctx.isBelLocationValid(bel, False) and nearest_site(other, tile, radius) is not None:
                here = location(other)
                distance = abs(here[0] - start[0]) + abs(here[1] - start[1])
                if distance <= EVICT_TILES:
                    origins[other.name] = start
                    evicted.append((other, bel, distance))
                    return True
                ctx.unbindBel(other.bel)
            ctx.unbindBel(bel)
            ctx.bindBel(bel, other, STRENGTH_WEAK)
    return False


def bind_in_tile(cells, tile, evict=False):
    bound = []
    moved_out = len(evicted)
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
        if not placed and evict and bind_by_eviction(cell, tile):
            placed = True
            bound.append(cell)
        if not placed:
            for done in bound:
                ctx.unbindBel(done.bel)
            while len(evicted) > moved_out:
                other, bel, _ = evicted.pop()
                ctx.unbindBel(other.bel)
                ctx.bindBel(bel, other, STRENGTH_WEAK)
            return False
    return True


def move_together(cells, target, old_bels, fixed):
    # All stages in one tile, so that each hop stays local: the tile of a stage that stays, or
    # the centre tile or one next to it, with room made there by moving other flip-flops out when
    # it has none, else the nearest tile with room for them.
    rings = sorted(((dx, dy) for dx in range(-SEARCH_RADIUS, SEARCH_RADIUS + 1)
                    for dy in range(-SEARCH_RADIUS, SEARCH_RADIUS + 1)),
                   key=lambda d: (abs(d[0]) + abs(d[1]), d))
    tiles = [(target[0] + dx, target[1] + dy) for dx, dy in rings]
    near = tiles[:1] if fixed else [tile for tile, (dx, dy) in zip(tiles, rings) if abs(dx) + abs(dy) <= HOP_TILES]
    for cell in cells:
        ctx.unbindBel(cell.bel)
    for evict in (False, True):
        for tile in near:
            if bind_in_tile(cells, tile, evict):
                return True
    for tile in tiles:
        if bind_in_tile(cells, tile):
            return True
    for cell, bel in zip(cells, old_bels):
        ctx.bindBel(bel, cell, STRENGTH_WEAK)
    return False


def bind_free(cell, target, radius):
    tx, ty = target
    rings = sorted(((dx, dy) for dx in range(-radius, radius + 1) for dy in range(-radius, radius + 1)),
                   key=lambda d: (abs(d[0]) + abs(d[1]), d))
    for dx, dy in rings:
        for bel in sites.get((tx + dx, ty + dy), ()):
            if not ctx.checkBelAvail(bel):
                continue
            ctx.bindBel(bel, cell, STRENGTH_LOCKED)
            if ctx.isBelLocationValid(bel, False):
                return abs(dx) + abs(dy)
            ctx.unbindBel(bel)
    return None


def move(cell, target):
    # The nearest free site on which the cell is legal, else room made in the nearest tile by
    # moving a flip-flop of the placer out of it. Seed 3 of the grade 8 routes of 1aaa931 found
    # no free site within SEARCH_RADIUS for a capture reset stage in the lane 1 logic, where
    # the free sites share slices with flip-flops of other clock, set/reset or enable nets.
    old = cell.bel
    ctx.unbindBel(old)
    distance = bind_free(cell, target, SEARCH_RADIUS)
    if distance is not None:
        return distance
    rings = sorted(((dx, dy) for dx in range(-SEARCH_RADIUS, SEARCH_RADIUS + 1)
                    for dy in range(-SEARCH_RADIUS, SEARCH_RADIUS + 1)),
                   key=lambda d: (abs(d[0]) + abs(d[1]), d))
    for dx, dy in rings:
        if bind_in_tile([cell], (target[0] + dx, target[1] + dy), evict=True):
            print("synchronizers: %s placed by moving a flip-flop out of a tile %d from %s"
                  % (cell.name, abs(dx) + abs(dy), target))
            return abs(dx) + abs(dy)
    # Last, the nearest free site within twice the radius; the crossing check then judges the
    # hop, which is likely to leave its budget.
    distance = bind_free(cell, target, 2 * SEARCH_RADIUS)
    if distance is not None:
        print("synchronizers: warning: %s placed %d tiles from %s, the nearest site free for it"
              % (cell.name, distance, target))
        return distance
    ctx.bindBel(old, cell, STRENGTH_WEAK)
    fail("no flip-flop site within %d tiles of %s for %s, free or made free"
         % (2 * SEARCH_RADIUS, target, cell.name))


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
for prefix in sorted(chains):
    stages = [chains[prefix][i] for i in sorted(chains[prefix])]
    staying = [cell for cell in stages if pinned(cell)]
    movable = [cell for cell in stages if not pinned(cell)]
    if staying:
        centre = location(staying[0])
    else:
        points = [location(cell) for cell in stages]
        centre = (round(sum(p[0] for p in points) / len(points)), round(sum(p[1] for p in points) / len(points)))
    if movable and not move_together(movable, centre, [cell.bel for cell in movable], bool(staying)):
        previous = None
        for cell in stages:
            if not pinned(cell):
                move(cell, centre if previous is None else location(previous))
            previous = cell
# The router gives a hop no priority, because it has a whole period of slack, and took up to
# 0.3 ns of detour in the port MAC alone, so each hop is routed here on its fastest free path
# and locked.
import heapq


def fastest_path(start, goal, box, cap, free):
    best = {start: 0}
    back = {}
    queue = [(0, start)]
    expanded = 0
    while queue and expanded < 40000:
        cost, wire = heapq.heappop(queue)
        if wire == goal:
            break
        if cost > best[wire]:
            continue
        expanded += 1
        for pip in ctx.getPipsDownhill(wire):
            if free and not ctx.checkPipAvail(pip):
                continue
            here = ctx.getPipLocation(pip)
            if not (box[0] <= here.x <= box[2] and box[1] <= here.y <= box[3]):
                continue
            following = str(ctx.getPipDstWire(pip))
            if free and following != goal and not ctx.checkWireAvail(following):
                continue
            total = cost + ctx.getPipDelay(pip).maxDelay()
            if total < cap and (following not in best or total < best[following]):
                best[following] = total
                back[following] = (wire, pip)
                heapq.heappush(queue, (total, following))
    if goal not in back:
        return None, []
    pips = []
    wire = goal
    while wire != start:
        wire, pip = back[wire]
        pips.append(pip)
    return best[goal], pips[::-1]


def hop_path(source, sink, pin, cap):
    (x0, y0), (x1, y1) = location(source), location(sink)
    box = (min(x0, x1) - 2, min(y0, y1) - 2, max(x0, x1) + 2, max(y0, y1) + 2)
    return fastest_path(str(ctx.getBelPinWire(source.bel, "Q")), str(ctx.getBelPinWire(sink.bel, pin)), box, cap, True)


def tile_budget(tile, pin):
    slowest = 0
    box = (tile[0] - 2, tile[1] - 2, tile[0] + 2, tile[1] + 2)
    for first in sites[tile]:
        for second in sites[tile]:
            if first == second:
                continue
            delay, _ = fastest_path(str(ctx.getBelPinWire(first, "Q")), str(ctx.getBelPinWire(second, pin)),
                                    box, float("inf"), False)
            if delay is None:
                return None
            slowest = max(slowest, delay)
    return slowest


def resite(source, sink, pin, move_source, move_sink, budget, delay, pips):
    # The local wires of a tile are shared by pairs of flip-flop outputs and each reaches only
    # half of the data inputs, so a hop after others in the same tile can find its direct wire
    # taken and go out and back through the neighbours. The stages that may move are therefore
    # tried on the other sites of the tile, then the sink on the neighbouring tiles, and the
    # fastest path is kept.
    original = (source.bel, sink.bel)
    strengths = (source.belStrength, sink.belStrength)
    home = location(source)
    if move_source:
        ctx.unbindBel(source.bel)
    if move_sink:
        ctx.unbindBel(sink.bel)
    free = [bel for bel in sites[home] if ctx.checkBelAvail(bel)]
    best = [delay, pips, original]

    def candidates(bel, moving):
        if not moving:
            return [bel]
        return free + ([] if bel in free else [bel])

    def trial(source_bel, sink_bel, moving_source):
        if source_bel == sink_bel or (source_bel, sink_bel) == original:
            return
        if move_sink and not ctx.checkBelAvail(sink_bel):
            return
        if moving_source:
            ctx.bindBel(source_bel, source, STRENGTH_LOCKED)
        if move_sink:
            ctx.bindBel(sink_bel, sink, STRENGTH_LOCKED)
        if ctx.isBelLocationValid(source_bel, False) and ctx.isBelLocationValid(sink_bel, False):
            found, path = hop_path(source, sink, pin, float("inf") if best[0] is None else best[0])
            if found is not None:
                best[:] = [found, path, (source_bel, sink_bel)]
        if move_sink:
            ctx.unbindBel(sink_bel)
        if moving_source:
            ctx.unbindBel(source_bel)

    def reached():
        return best[0] is not None and best[0] <= budget

    for source_bel in candidates(original[0], move_source):
        for sink_bel in candidates(original[1], move_sink):
            if not reached():
                trial(source_bel, sink_bel, move_source)

    # neighbouring tiles
    if not reached() and move_sink:
        if move_source:
            ctx.bindBel(best[2][0], source, STRENGTH_LOCKED)
        here = ctx.getBelLocation(best[2][0])
        for tile in ((here.x - 1, here.y), (here.x + 1, here.y), (here.x, here.y - 1), (here.x, here.y + 1)):
            for sink_bel in sites.get(tile, ()):
                if not reached():
                    trial(best[2][0], sink_bel, False)
        if move_source:
            ctx.unbindBel(best[2][0])

    for cell, bel, before, strength, moving in ((source, best[2][0], original[0], strengths[0], move_source),
                                               (sink, best[2][1], original[1], strengths[1], move_sink)):
        if moving:
            ctx.bindBel(bel, cell, strength if bel == before else STRENGTH_LOCKED)
    return best[0], best[1]


hops = []
chain_of = {}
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
        hops.append((net, source, sink, pin))
        chain_of[net.name] = prefix

# Every pair of flip-flop sites in a logic tile is joined through one local wire of the tile, so
# the slowest such pair on the unrouted device is a delay that each hop can reach, and is its
# budget. The routed delay of a hop adds the clock to output time of its first flop to the pips,
# 0.46 ns at grade 7 in the trellis timing database (CLK to Q0, 0.40 ns at grade 8), so the bound
# of the Clock crossings section leaves 0.54 ns of pips.
budgets = {}
HOP_NS = 1.0
CLOCK_TO_OUT_NS = 0.46
for net, source, sink, pin in hops:
    if pin not in budgets:
        budgets[pin] = tile_budget(location(source), pin)

# a flip-flop with a locked hop stays where it is
holds = {}
delays = {}
routes = {}
first_sites = {net.name: (str(source.bel), str(sink.bel)) for net, source, sink, pin in hops}


def lock_hop(hop):
    net, source, sink, pin = hop
    delay, pips = hop_path(source, sink, pin, float("inf"))
    budget = budgets[pin]
    move_source = not pinned(source) and not holds.get(source.name)
    move_sink = not pinned(sink) and not holds.get(sink.name)
    if budget is not None and (delay is None or delay > budget) and (move_source or move_sink):
        delay, pips = resite(source, sink, pin, move_source, move_sink, budget, delay, pips)
    if delay is None:
        return
    start = str(ctx.getBelPinWire(source.bel, "Q"))
    if ctx.getBoundWireNet(start) is None:
        ctx.bindWire(start, net, STRENGTH_LOCKED)
    for pip in pips:
        ctx.bindPip(pip, net, STRENGTH_LOCKED)
    delays[net.name] = delay
    routes[net.name] = pips
    for cell in (source, sink):
        holds[cell.name] = holds.get(cell.name, 0) + 1


def unlock_hop(hop):
    net, source, sink, pin = hop
    if net.name not in delays:
        return
    wires = []
    for wire, _ in net.wires:
        wires.append(str(wire))
    for wire in wires:
        ctx.unbindWire(wire)
    del delays[net.name]
    del routes[net.name]
    for cell in (source, sink):
        holds[cell.name] -= 1


def over(hop):
    net, source, sink, pin = hop
    return net.name not in delays or (budgets[pin] is not None and delays[net.name] > budgets[pin])


def score(group):
    return (sum(over(hop) for hop in group), max(delays.get(hop[0].name, float("inf")) for hop in group))


def snapshot(group):
    cells = {}
    for net, source, sink, pin in group:
        cells[source.name] = (source, source.bel, source.belStrength)
        cells[sink.name] = (sink, sink.bel, sink.belStrength)
    return score(group), list(cells.values()), dict(delays), dict(routes)


def restore(group, state):
    _, cells, saved_delays, saved_routes = state
    for hop in group:
        unlock_hop(hop)
    for cell, bel, strength in cells:
        ctx.unbindBel(cell.bel)
    for cell, bel, strength in cells:
        ctx.bindBel(bel, cell, strength)
    for net, source, sink, pin in group:
        if net.name not in saved_delays:
            continue
        start = str(ctx.getBelPinWire(source.bel, "Q"))
        if ctx.getBoundWireNet(start) is None:
            ctx.bindWire(start, net, STRENGTH_LOCKED)
        for pip in saved_routes[net.name]:
            ctx.bindPip(pip, net, STRENGTH_LOCKED)
        delays[net.name] = saved_delays[net.name]
        routes[net.name] = saved_routes[net.name]
        for cell in (source, sink):
            holds[cell.name] = holds.get(cell.name, 0) + 1


for hop in hops:
    lock_hop(hop)

# A hop still over its budget has had the direct wires of its tile taken by the hops locked
# before it, so the hops of every chain with a stage in that tile are locked again with each
# failing hop first, and the order that leaves the fewest over budget is kept.
for hop in hops:
    if not over(hop):
        continue
    tile = location(hop[1])
    near = set(chain_of[other[0].name] for other in hops if tile in (location(other[1]), location(other[2])))
    group = [hop] + [other for other in hops if other is not hop and chain_of[other[0].name] in near]
    best = snapshot(group)
    for first in [other for other in group if over(other)]:
        if best[0][0] == 0:
            break
        restore(group, best)
        for other in group:
            unlock_hop(other)
        for other in [first] + [other for other in group if other is not first]:
            lock_hop(other)
        if score(group) < best[0]:
            best = snapshot(group)
    restore(group, best)

for net, source, sink, pin in hops:
    if net.name not in delays:
        print("synchronizers: warning: no free path found for the hop %s, left to the router" % net.name)
locked = len(delays)
slowest = max(delays.values(), default=0)
over_budget = sum(over(hop) for hop in hops if hop[0].name in delays)
over_bound = sum(ctx.getDelayNS(delay) + CLOCK_TO_OUT_NS > HOP_NS for delay in delays.values())
moved_out = {other.name: other for other, _, _ in evicted}
moved_out_tiles = max((abs(location(cell)[0] - origins[name][0]) + abs(location(cell)[1] - origins[name][1])
                       for name, cell in moved_out.items()), default=0)
moved = sum(first_sites[net.name] != (str(source.bel), str(sink.bel)) for net, source, sink, pin in hops)

worst = 0
apart = 0
for prefix in sorted(chains):
    stages = [chains[prefix][i] for i in sorted(chains[prefix])]
    if len(set(location(cell) for cell in stages)) > 1:
        apart += 1
    for first, second in zip(stages, stages[1:]):
        here, there = location(first), location(second)
        worst = max(worst, abs(here[0] - there[0]) + abs(here[1] - there[1]))

# the routed hop check decides, so a wide hop is reported here and left to it
if worst > HOP_TILES:
    print("synchronizers: warning: a synchronizer hop spans %d tiles" % worst)
if over_bound:
    print("synchronizers: warning: %d hops over %.1f ns routed" % (over_bound, HOP_NS))
print("synchronizers: %d chains, %d of them not in one tile, widest hop %d tiles, %d hops locked, slowest %.3f ns "
      "in pips against a budget of %s, %d hops on other sites, %d over budget, %d over %.1f ns routed; %d flip-flops "
      "moved out of chain tiles, at most %d tiles; %d crossing registers moved next to their sinks"
      % (len(chains), apart, worst, locked, ctx.getDelayNS(slowest),
         ", ".join("%.3f ns into %s" % (ctx.getDelayNS(budgets[pin]), pin) for pin in sorted(budgets)
                   if budgets[pin] is not None) or "none", moved, over_budget, over_bound, HOP_NS, len(moved_out),
         moved_out_tiles, moved_feeders))
