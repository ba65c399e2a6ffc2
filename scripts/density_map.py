"""Placement density map of a placed database, with one unit's cells marked.

Run as: openroad -python -no_init scripts/density_map.py DB IMAGE [PATTERN ...]

Each pixel is a 10 um square; grey levels give the share of the square's area that standard
cells cover (black empty, white full), macros are dark blue, and cells whose instance name
matches one of the patterns (fnmatch, e.g. '*u_loader*') are drawn in red over the map.
It prints the density of the fullest 100 um windows and where they lie.
"""
import fnmatch
import struct
import sys
import zlib

import numpy as np
from openroad import Design, Tech

if len(sys.argv) < 3:
    sys.exit("usage: density_map.py DB IMAGE [PATTERN ...]")
db_path, image = sys.argv[1], sys.argv[2]
patterns = sys.argv[3:]

tech = Tech()
design = Design(tech)
design.readDb(db_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
pixel = 10.0
width = int(np.ceil(die.dx() / dbu / pixel))
height = int(np.ceil(die.dy() / dbu / pixel))
area = np.zeros((height, width))
marked = np.zeros((height, width), dtype=bool)
macro = np.zeros((height, width), dtype=bool)
count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    x0, y0 = (box.xMin() - die.xMin()) / dbu / pixel, (box.yMin() - die.yMin()) / dbu / pixel
    x1, y1 = (box.xMax() - die.xMin()) / dbu / pixel, (box.yMax() - die.yMin()) / dbu / pixel
    if master.isBlock():
        macro[int(y0):int(np.ceil(y1)), int(x0):int(np.ceil(x1))] = True
        continue
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.isFiller():
        continue
    column, row = min(int((x0 + x1) / 2), width - 1), min(int((y0 + y1) / 2), height - 1)
    area[row, column] += (x1 - x0) * (y1 - y0)
    if patterns and any(fnmatch.fnmatchcase(inst.getName(), p) for p in patterns):
        marked[row, column] = True
        count += 1
density = np.clip(area, 0.0, 1.0)

# Fullest 100 um windows (10 by 10 pixels), away from macros
window = 10
sums = np.zeros((height - window + 1, width - window + 1))
for dy in range(window):
    for dx in range(window):
        sums += area[dy:dy + sums.shape[0], dx:dx + sums.shape[1]]
sums /= window * window
order = np.argsort(sums, axis=None)[::-1]
shown = []
for index in order:
    row, column = divmod(int(index), sums.shape[1])
    if any(abs(row - r) < window and abs(column - c) < window for r, c in shown):
        continue
    shown.append((row, column))
    print(f"density_map: window at ({column * pixel:.0f}, {row * pixel:.0f}) um: {sums[row, column] * 100:.1f}% of its area in cells")
    if len(shown) == 5:
        break
print(f"density_map: {count} cells matched {' '.join(patterns) or 'no pattern'}")
print(f"density_map: mean density {area[~macro].mean() * 100:.1f}% outside macros")

# Image, top row first, each pixel scaled to 3 by 3
grey = (density * 255).astype(np.uint8)
rgb = np.stack([grey, grey, grey], axis=-1)
rgb[macro] = (30, 60, 120)
rgb[marked] = (230, 40, 40)
rgb = rgb[::-1].repeat(3, axis=0).repeat(3, axis=1)
rows = b"".join(b"\x00" + row.tobytes() for row in rgb)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(image, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", rgb.shape[1], rgb.shape[0], 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    file.write(chunk(b"IEND", b""))
print(f"density_map: wrote {image}")
