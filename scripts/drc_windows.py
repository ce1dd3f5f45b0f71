#!/usr/bin/env python3
"""Which windows of the die the sign-off's DRC draws took, read from the window GDS files that
each draw leaves in its drc folder: drc_windows.py DIE_WIDTH DIE_HEIGHT COLUMNS ROWS FOLDER...

The report names no window. Each window's GDS holds the shapes of one window with a margin, so a
window is taken to be the grid cell in which most of its short shapes lie. Straps and the die
boundary are passed over. A window over an SRAM, which has no layout, holds few shapes, so it can
be put one cell off; the count of such windows is printed."""

import collections
import glob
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


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = int(sys.argv[3]), int(sys.argv[4])
    pitch_x, pitch_y = width / columns, height / rows
    seen = set()
    for folder in sys.argv[5:]:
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


if __name__ == "__main__":
    main()
