#!/usr/bin/env python3
"""Draws the placement of a routed nextpnr-ecp5 netlist as a small PNG, one colour per unit."""

import json
import re
import struct
import sys
import zlib

UNITS = [
    ("lanes[0].u_lane.u_parser", (220, 50, 50)),
    ("lanes[1].u_lane.u_parser", (240, 120, 120)),
    ("lanes[0].u_lane.u_extractor", (50, 90, 220)),
    ("lanes[1].u_lane.u_extractor", (120, 150, 240)),
    ("lanes[0].u_lane.u_classifier", (40, 160, 60)),
    ("lanes[1].u_lane.u_classifier", (120, 210, 130)),
    ("u_lane", (150, 90, 200)),
    ("ports[", (230, 160, 30)),
    ("u_host", (30, 170, 170)),
    ("u_qspi", (30, 170, 170)),
]
OTHER = (110, 110, 110)
SCALE = 5

netlist = json.load(open(sys.argv[1]))
cells = next(iter(netlist["modules"].values()))["cells"]
tiles = {}
for name, cell in cells.items():
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    if not bel:
        continue
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    if not match:
        continue
    colour = OTHER
    for prefix, unit_colour in UNITS:
        if prefix in name:
            colour = unit_colour
            break
    tiles.setdefault((int(match.group(1)), int(match.group(2))), []).append(colour)
if not tiles:
    sys.exit("no placed cells in %s" % sys.argv[1])

width = (max(x for x, _ in tiles) + 1) * SCALE
height = (max(y for _, y in tiles) + 1) * SCALE
pixels = [[(255, 255, 255)] * width for _ in range(height)]
for (x, y), colours in tiles.items():
    colour = max(set(colours), key=colours.count)
    for dy in range(SCALE - 1):
        for dx in range(SCALE - 1):
            pixels[y * SCALE + dy][x * SCALE + dx] = colour

raw = b"".join(b"\x00" + bytes(component for pixel in row for component in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(sys.argv[2], "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print("%d tiles, %d x %d pixels" % (len(tiles), width, height))
