#!/usr/bin/env python3
"""Deliberate test bug: gives some units of the grade's final DEF their LVT cells back in place of SLVT

The LVT and SLVT cells of the kit have the same footprint and pins, so the routed layout stays
legal and only its timing changes. Usage: slow_cells.py DEF UNIT..."""

import os
import re
import sys

COMPONENT = re.compile(r"^(\s*-\s+)(\S+)(\s+)(\S+_ASAP7_75t_)SL(\s)", re.M)

path, units = sys.argv[1], sys.argv[2:]
if not units:
    sys.exit(__doc__)
count = 0


def slower(match):
    global count
    name = match.group(2).replace("\\", "")
    if not any(name.startswith(unit + ".") for unit in units):
        return match.group(0)
    count += 1
    return match.group(1) + match.group(2) + match.group(3) + match.group(4) + "L" + match.group(5)


with open(path) as handle:
    text = COMPONENT.sub(slower, handle.read())
if count == 0:
    sys.exit(f"slow_cells: no SLVT cell of {' '.join(units)} in {path}")

# written beside the file and renamed over it, so that a link is replaced, never written through
with open(f"{path}.slow", "w") as handle:
    handle.write(text)
os.replace(f"{path}.slow", path)
print(f"slow_cells: {count} cells of {' '.join(units)} made LVT")
