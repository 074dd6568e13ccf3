# The rule that every placement region holding block RAMs must keep, used by flow/floorplan.py
# inside nextpnr and by `make unit-region-rules` on its own.
#
# The static placer can leave a cell outside its region. The annealing refinement that follows
# then moves that cell to a random site of its type within a window of the cell's location,
# clamped into the region, and at its final temperature that window is one tile either side.
# It draws again until it finds a site inside the region, so a block RAM whose clamped window
# holds no block RAM column or row of the region is drawn for ever. Seed 3 of runs 62 and 64
# stopped there: a block RAM of the right lane (region from column 56) sat at column 55 or
# less, and columns 55 to 57 hold no block RAM site inside the region (the nearest columns are
# 55 and 58).
#
# A side of a region needs a block RAM column (or row) of the region within one tile of its
# edge whenever block RAM sites lie beyond that side; a side at the edge of the block RAM
# sites needs nothing, since no cell can sit beyond it.

WINDOW = 1


def side_problems(name, low, high, sites, axis):
    problems = []
    inside = [s for s in sites if low <= s <= high]
    if not inside:
        return ["region %s holds no block RAM %s between %d and %d" % (name, axis, low, high)]
    if any(s < low for s in sites) and not any(low <= s <= low + WINDOW for s in inside):
        problems.append("region %s: no block RAM %s within %d of its edge at %s %d, and sites lie beyond it"
                        % (name, axis, WINDOW, axis, low))
    if any(s > high for s in sites) and not any(high - WINDOW <= s <= high for s in inside):
        problems.append("region %s: no block RAM %s within %d of its edge at %s %d, and sites lie beyond it"
                        % (name, axis, WINDOW, axis, high))
    return problems


def ram_region_problems(regions, ram_regions, columns, rows):
    """regions: name -> (x0, y0, x1, y1); ram_regions: names of the regions that hold block
    RAM cells; columns, rows: the x and y of the device's block RAM sites."""
    problems = []
    for name in sorted(ram_regions):
        x0, y0, x1, y1 = regions[name]
        problems += side_problems(name, x0, x1, sorted(set(columns)), "column")
        problems += side_problems(name, y0, y1, sorted(set(rows)), "row")
    return problems
