#!/usr/bin/env python3
"""Windows of the DRC grid that the routed nets of an ECO cross:
net_windows.py DEF CHANGES COLUMNS ROWS, where CHANGES is the ECO stage's changes.txt"""

import re
import sys

def_path, changes_path, columns, rows = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])

names = []
with open(changes_path) as handle:
    listing = False
    for line in handle:
        if line.startswith("nets with new or moved pins"):
            listing = True
        elif listing and line.startswith("  "):
            names.append(line.strip())
if not names:
    sys.exit(f"no net listed in {changes_path}")

text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
pitch_x = (die[2] - die[0]) / columns
pitch_y = (die[3] - die[1]) / rows
nets = text[text.index("\nNETS "):]

windows = {}
for name in names:
    # bus bits of synthesis's nets are escaped in the DEF, those of the ECO's own nets not
    for spelling in (name.replace("[", "\\[").replace("]", "\\]"), name):
        match = re.search(r"^\s*- " + re.escape(spelling) + r"\s(.*?);\s*$", nets, re.M | re.S)
        if match:
            break
    if not match:
        sys.exit(f"net {name} not in {def_path}")
    points = []
    last = None
    for x, y in re.findall(r"\( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)", match.group(1)):
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        points.append((x, y))
        last = (x, y)
    if not points:
        sys.exit(f"net {name} has no routed point in {def_path}")
    cells = set()
    # points along each segment, a quarter window apart
    for start, end in zip(points, points[1:] + points[-1:]):
        steps = 1 + int(max(abs(end[0] - start[0]) / pitch_x, abs(end[1] - start[1]) / pitch_y) * 4)
        for step in range(steps + 1):
            x = start[0] + (end[0] - start[0]) * step / steps
            y = start[1] + (end[1] - start[1]) * step / steps
            cells.add((int((x - die[0]) // pitch_x), int((y - die[1]) // pitch_y)))
    windows[name] = cells

crossed = sorted(set().union(*windows.values()))
for name in names:
    print(f"{name:40s} {' '.join(f'({x},{y})' for x, y in sorted(windows[name]))}")
print(f"windows crossed: {len(crossed)}: {' '.join(f'({x},{y})' for x, y in crossed)}")
