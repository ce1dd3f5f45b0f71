#!/usr/bin/env python3
"""Which windows of the die the sign-off's DRC draws took, read from the window GDS files that
each draw leaves in its drc folder: drc_windows.py DIE_WIDTH DIE_HEIGHT COLUMNS ROWS FOLDER...
[--def DEF --lef LEF...], where the DEF and its LEFs give each window's SRAM share and cell density.

The report names no window. Each window's GDS holds the shapes of one window with a margin, so a
window is taken to be the grid cell in which most of its short shapes lie. Straps and the die
boundary are passed over. A window over an SRAM, which has no layout, holds few shapes, so it can
be put one cell off; the count of such windows is printed."""

import argparse
import collections
import glob
import re
import sys

import klayout.db as db


def window_of(path, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    cells = collections.Counter()
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer == 235:
            continue
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            if box.width() < 2 * pitch_x and box.height() < 2 * pitch_y:
                centre = box.center()
                cells[(int(centre.x // pitch_x), int(centre.y // pitch_y))] += 1
            shapes.next()
    if not cells:
        raise ValueError(f"{path} holds no shape")
    ranked = cells.most_common(2)
    weak = len(ranked) > 1 and ranked[0][1] < 2 * ranked[1][1]
    return ranked[0][0], weak


# Window contents from a placed DEF

PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def cell_sizes(lefs):
    sizes = {}
    for path in lefs:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def window_contents(layout, lefs, pitch_x, pitch_y, columns, rows):
    sizes = cell_sizes(lefs)
    with open(layout) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.M)
    cells = collections.Counter()
    macros = []
    unknown = set()
    for name, master, x, y, orient in component.findall(text):
        if master.startswith(PHYSICAL):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        if master.startswith("fakeram"):
            macros.append((left, bottom, left + width, bottom + height))
        else:
            cells[(int((left + width / 2) // pitch_x), int((bottom + height / 2) // pitch_y))] += width * height
    if unknown:
        sys.exit(f"error: no LEF size for {', '.join(sorted(unknown))}")

    def overlap(x, y):
        box = (x * pitch_x, y * pitch_y, (x + 1) * pitch_x, (y + 1) * pitch_y)
        return sum(max(0.0, min(box[2], m[2]) - max(box[0], m[0])) * max(0.0, min(box[3], m[3]) - max(box[1], m[1]))
                   for m in macros)

    # Channels lie between two neighbouring SRAMs of one row, over the height that both share.
    channels = []
    for first, second in zip(sorted(macros), sorted(macros)[1:]):
        if second[0] > first[2] and min(first[3], second[3]) > max(first[1], second[1]):
            channels.append((first[2], max(first[1], second[1]), second[0], min(first[3], second[3])))
    contents = {}
    area = pitch_x * pitch_y
    for x in range(columns):
        for y in range(rows):
            sram = overlap(x, y) / area
            box = (x * pitch_x, y * pitch_y, (x + 1) * pitch_x, (y + 1) * pitch_y)
            channel = any(min(box[2], c[2]) > max(box[0], c[0]) and min(box[3], c[3]) > max(box[1], c[1])
                          for c in channels)
            free = area * (1.0 - sram)
            density = cells[(x, y)] / free if free > 0.05 * area else 0.0
            contents[(x, y)] = (sram, channel, density)
    return contents, len(channels)


def report_contents(contents, seen, channel_count, columns, rows):
    sram = [cell for cell, (share, _, _) in contents.items() if share >= 0.5]
    channel = [cell for cell, (share, near, _) in contents.items() if near and share < 0.5]
    logic = sorted((cell for cell, (share, _, _) in contents.items() if share < 0.5),
                   key=lambda cell: -contents[cell][2])
    densest = logic[:len(logic) // 10]
    print(f"windows at least half over an SRAM: {len(sram)}, drawn {len(set(sram) & seen)}")
    print(f"windows over the {channel_count} channels between SRAMs: {len(channel)}, "
          f"drawn {len(set(channel) & seen)}")
    print(f"densest tenth of the other windows (cell density {contents[densest[-1]][2]:.2f} to "
          f"{contents[densest[0]][2]:.2f}): {len(densest)}, drawn {len(set(densest) & seen)}")
    print("window row, mean cell density outside SRAMs, windows drawn")
    for y in reversed(range(rows)):
        row = [contents[(x, y)][2] for x in range(columns) if contents[(x, y)][0] < 0.5]
        mean = sum(row) / len(row) if row else 0.0
        drawn = sum((x, y) in seen for x in range(columns))
        print(f"{y:3d}  {mean:5.2f}  {drawn:2d} of {columns}")
    print("map: S SRAM, C channel, D densest tenth; lower case where not drawn")
    for y in reversed(range(rows)):
        line = ""
        for x in range(columns):
            mark = "S" if (x, y) in sram else "C" if (x, y) in channel else "D" if (x, y) in densest else "#"
            line += mark if (x, y) in seen else (mark.lower() if mark != "#" else ".")
        print(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("width", type=float)
    parser.add_argument("height", type=float)
    parser.add_argument("columns", type=int)
    parser.add_argument("rows", type=int)
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--def", dest="layout")
    parser.add_argument("--lef", nargs="+", default=[])
    args = parser.parse_args()
    width, height, columns, rows = args.width, args.height, args.columns, args.rows
    pitch_x, pitch_y = width / columns, height / rows
    seen = set()
    for folder in args.folders:
        files = sorted(glob.glob(f"{folder}/window*.gds"))
        if not files:
            sys.exit(f"error: no window GDS in {folder}")
        drawn = set()
        weak = 0
        for path in files:
            cell, unsure = window_of(path, pitch_x, pitch_y)
            drawn.add(cell)
            weak += unsure
        new = drawn - seen
        seen |= drawn
        print(f"{folder}: {len(files)} windows, {len(drawn)} distinct, {weak} unsure, "
              f"{len(new)} not drawn before, {len(seen)} of {columns * rows} so far")
    missing = sorted(set((x, y) for x in range(columns) for y in range(rows)) - seen)
    print(f"checked {len(seen)} of {columns * rows} windows ({100.0 * len(seen) / (columns * rows):.0f}%); "
          f"not drawn: {len(missing)}")
    for y in reversed(range(rows)):
        print("".join("#" if (x, y) in seen else "." for x in range(columns)))
    if args.layout:
        if not args.lef:
            sys.exit("error: --def needs the LEFs of its cells (--lef)")
        contents, channel_count = window_contents(args.layout, args.lef, pitch_x, pitch_y, columns, rows)
        report_contents(contents, seen, channel_count, columns, rows)


if __name__ == "__main__":
    main()
