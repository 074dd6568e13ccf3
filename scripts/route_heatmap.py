#!/usr/bin/env python3
"""Reads the congestion maps that router2 writes with --router2-heatmap over a window of iterations."""

import argparse
import collections
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("prefix", help="the --router2-heatmap prefix of one route")
parser.add_argument("first", type=int)
parser.add_argument("last", type=int)
parser.add_argument("--top", type=int, default=15)
arguments = parser.parse_args()


def unit(net):
    # the hierarchy of a net down to its unit, without the names that synthesis appends
    net = re.sub(r"_(LUT4|TRELLIS|CCU2C|DPR16|DPRAM|RAMW)_.*", "", net)
    net = re.sub(r"\[\d+\]$", "", net)
    return ".".join(net.split(".")[:5])


iterations = 0
present = collections.Counter()
overuse = collections.Counter()
tiles = collections.Counter()
wire_types = collections.Counter()
for iteration in range(arguments.first, arguments.last + 1):
    names = {kind: "%s_congestion_by_%s_%d.csv" % (arguments.prefix, kind, iteration)
             for kind in ("net", "coordinate", "wiretype")}
    if not all(os.path.exists(path) for path in names.values()):
        continue
    iterations += 1
    for line in open(names["net"]):
        net, _, count = line.strip().rpartition(",")
        present[net] += 1
        overuse[net] += int(count)

    # one row per column x of the device, one value per row y
    for x, line in enumerate(open(names["coordinate"])):
        for y, count in enumerate(line.strip().rstrip(",").split(",")):
            if int(count) > 0:
                tiles[(x, y)] += int(count)

    # the count of wires of each type bound to two nets or more
    rows = list(open(names["wiretype"]))
    for row in rows[1:]:
        fields = row.strip().rstrip(",").split(",")
        wire_types[fields[0]] += sum(int(value) for value in fields[3:])

if iterations == 0:
    sys.exit("route_heatmap: no complete heat map between iterations %d and %d of %s"
             % (arguments.first, arguments.last, arguments.prefix))

print("iterations %d to %d, %d maps read, %d nets overused at least once"
      % (arguments.first, arguments.last, iterations, len(present)))

print("\nnets by iterations overused, with their overuse summed")
for net, count in present.most_common(arguments.top):
    print("%5d %6d  %s" % (count, overuse[net], net))

units = collections.Counter()
for net, count in overuse.items():
    units[unit(net)] += count
print("\nunits by overuse summed")
for name, count in units.most_common(arguments.top):
    print("%8d  %s" % (count, name))

print("\ntiles by overuse summed")
for (x, y), count in tiles.most_common(arguments.top):
    print("%8d  x %d, y %d" % (count, x, y))

print("\noverused wires by type, summed")
for name, count in wire_types.most_common(8):
    print("%8d  %s" % (count, name))
