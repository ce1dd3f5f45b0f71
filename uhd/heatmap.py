#!/usr/bin/env python3
"""heatmap.py CSV DEF PNG: routing congestion per gcell (OpenROAD's dump) with macro outlines"""
import re, struct, sys, zlib

csv, def_file, out = sys.argv[1:4]
cells = []
for line in open(csv).read().splitlines()[1:]:
    x0, y0, x1, y1, v = map(float, line.split(","))
    cells.append((x0, y0, x1, y1, v))
text = open(def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / dbu for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
scale = 4  # pixels per um
width, height = int(die[2] * scale) + 1, int(die[3] * scale) + 1
image = [[(0, 0, 0)] * width for _ in range(height)]

def colour(value):
    # 0 % dark blue, 50 % green, 80 % yellow, 100 % and more red
    stops = [(0, (20, 20, 90)), (50, (30, 160, 60)), (80, (240, 220, 40)), (100, (230, 30, 30))]
    if value >= 100:
        return stops[-1][1]
    for (a, ca), (b, cb) in zip(stops, stops[1:]):
        if value <= b:
            t = (value - a) / (b - a)
            return tuple(int(ca[i] + t * (cb[i] - ca[i])) for i in range(3))
    return stops[-1][1]

for x0, y0, x1, y1, v in cells:
    c = colour(v)
    for py in range(int(y0 * scale), min(height, int(y1 * scale) + 1)):
        row = image[height - 1 - py]
        for px in range(int(x0 * scale), min(width, int(x1 * scale) + 1)):
            row[px] = c

sizes = {}
for lef in sys.argv[4:]:
    for name, w, h in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
        sizes[name] = (float(w), float(h))
for name, master, x, y in re.findall(r"- (\S+) (fakeram\S+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \)", text):
    w, h = sizes[master]
    x0, y0 = int(x) / dbu, int(y) / dbu
    for px in range(int(x0 * scale), int((x0 + w) * scale) + 1):
        for py in (int(y0 * scale), int((y0 + h) * scale)):
            image[height - 1 - min(py, height - 1)][min(px, width - 1)] = (255, 255, 255)
    for py in range(int(y0 * scale), int((y0 + h) * scale) + 1):
        for px in (int(x0 * scale), int((x0 + w) * scale)):
            image[height - 1 - min(py, height - 1)][min(px, width - 1)] = (255, 255, 255)

raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in image)
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)) \
    + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(out, "wb").write(png)
values = sorted(v for *_, v in cells)
print(f"{out}: {len(cells)} gcells, max {values[-1]:.0f} %, 99th percentile {values[int(0.99 * len(values))]:.0f} %, "
      f"over 80 %: {sum(v > 80 for v in values)}, over 100 %: {sum(v > 100 for v in values)}")
