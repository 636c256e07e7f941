#!/usr/bin/env python3
# python3 scripts/ir_map.py VDD.voltage.csv out.png [supply_v]
# draws the worst static drop in each 1 um square of the die from sign-off's IR voltages
# (build/signoff/leaf_lb/ir/NET.voltage.csv), white at no drop and dark red at the worst.
import csv
import struct
import sys
import zlib

import numpy

source, target = sys.argv[1], sys.argv[2]
supply = float(sys.argv[3]) if len(sys.argv) > 3 else 0.7
points = []
with open(source) as file:
    for row in csv.DictReader(file):
        points.append((float(row["X location"]), float(row["Y location"]), supply - float(row["Voltage"])))
if not points:
    sys.exit(f"no voltages in {source}")

# grid
data = numpy.array(points)
width = int(numpy.ceil(data[:, 0].max())) + 1
height = int(numpy.ceil(data[:, 1].max())) + 1
drop = numpy.zeros((height, width))
for x, y, value in data:
    row, column = height - 1 - int(y), int(x)
    drop[row, column] = max(drop[row, column], value)
worst = drop.max()

# colours
level = drop / worst if worst > 0 else drop
red = numpy.where(level < 0.5, 255, 255 - (level - 0.5) * 2 * 115)
green = numpy.where(level < 0.5, 255 - level * 2 * 200, 55 - (level - 0.5) * 2 * 55)
blue = numpy.where(level < 0.5, 255 - level * 2 * 255, 0)
image = numpy.stack([red, green, blue], axis=2).clip(0, 255).astype(numpy.uint8)
image = image.repeat(4, axis=0).repeat(4, axis=1)

# png
def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

rows = b"".join(b"\x00" + line.tobytes() for line in image)
header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
with open(target, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
print(f"{source}: worst drop {worst * 1000:.2f} mV over {len(points)} points, {width} x {height} um")
