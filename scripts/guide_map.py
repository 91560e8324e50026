#!/usr/bin/env python3
"""Guide occupancy map of a global route, as a PNG.

usage: guide_map.py GUIDES IMAGE [BIN_UM]
Each bin is coloured by the nets whose guides cover it on M2 to M7, against the tracks that the bin offers on those
layers (pitches 36, 36, 48, 48, 64 and 64 nm, before any layer adjustment). White is empty, yellow half full, red
full and dark red over. Guides cover whole global-route cells, so the map overstates the wires that a cell holds.
"""
import collections
import math
import struct
import sys
import zlib

if len(sys.argv) not in (3, 4):
    sys.exit(__doc__)
guides, image = sys.argv[1], sys.argv[2]
bin_size = float(sys.argv[3]) if len(sys.argv) == 4 else 2.28
pitches = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}

# nets per bin and layer
demand = collections.Counter()
net_cells = None
extent_x = extent_y = 0.0
nets = 0
with open(guides) as file:
    for number, line in enumerate(file, 1):
        fields = line.split()
        if not fields:
            continue
        if fields == ["("]:
            net_cells = set()
        elif fields == [")"]:
            if net_cells is None:
                sys.exit(f"guide_map: {guides}:{number}: ')' without '('")
            demand.update(net_cells)
            net_cells = None
            nets += 1
        elif len(fields) == 5 and net_cells is not None:
            x0, y0, x1, y1 = (int(value) / 1000.0 for value in fields[:4])
            extent_x, extent_y = max(extent_x, x1), max(extent_y, y1)
            if fields[4] not in pitches:
                continue
            for column in range(int(x0 / bin_size), int((x1 - 1e-6) / bin_size) + 1):
                for row in range(int(y0 / bin_size), int((y1 - 1e-6) / bin_size) + 1):
                    net_cells.add((column, row, fields[4]))
        elif len(fields) == 1 and net_cells is None:
            pass
        else:
            sys.exit(f"guide_map: {guides}:{number}: unparsed line: {line.strip()}")
if net_cells is not None or not nets:
    sys.exit(f"guide_map: {guides}: no complete guides")

# occupancy against tracks
columns = math.ceil(extent_x / bin_size - 1e-6)
rows = math.ceil(extent_y / bin_size - 1e-6)
tracks = sum(bin_size / pitch for pitch in pitches.values())
occupancy = [[0.0] * columns for _ in range(rows)]
for (column, row, layer), count in demand.items():
    occupancy[row][column] += count / tracks

def colour(value):
    if value <= 0.5:
        shade = value / 0.5
        return (255, 255, int(255 * (1 - shade)))
    if value <= 1.0:
        shade = (value - 0.5) / 0.5
        return (255, int(255 * (1 - shade)), 0)
    return (139, 0, 0)

# image, north up
scale = max(1, int(1200 / columns))
raw = bytearray()
for row in reversed(range(rows)):
    line = bytearray([0])
    for column in range(columns):
        line.extend(bytes(colour(occupancy[row][column])) * scale)
    raw.extend(bytes(line) * scale)
width, height = columns * scale, rows * scale

def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

with open(image, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    file.write(chunk(b"IEND", b""))
values = sorted(value for line in occupancy for value in line)
print(f"guide_map: {nets} nets, {columns} x {rows} bins of {bin_size} um, occupancy median "
      f"{values[len(values) // 2]:.2f}, 99th percentile {values[int(len(values) * 0.99)]:.2f}, "
      f"highest {values[-1]:.2f}; wrote {image}")
