#!/usr/bin/env python3
"""Deliberate test bug: puts release 2.1's reset values back into release 2.2's copy of the RTL

With no argument all three changed fields go back, and with u, edge or divergence only that one."""

# The copy sits behind the build folder's link, which patch does not follow, so the planted
# faults replace the line here.

import sys

PATH = "build/grade_eco/source/rtl/dismon_config.sv"
LINE = "localparam logic [54:0] DEFAULTS = {{{u}, {divergence}, 10'd200, {edge}, 10'd973, 10'd51}};"

# field: (release 2.2, release 2.1)
FIELDS = {
    "u": ("4'd3", "4'd2"),
    "divergence": ("10'd32", "10'd40"),
    "edge": ("11'd96", "11'd64"),
}

names = sys.argv[1:] or list(FIELDS)
unknown = [name for name in names if name not in FIELDS]
if unknown:
    sys.exit(f"old_defaults: unknown field {unknown[0]}, expected one of {', '.join(FIELDS)}")

fixed = LINE.format(**{name: new for name, (new, _) in FIELDS.items()})
broken = LINE.format(**{name: old if name in names else new for name, (new, old) in FIELDS.items()})
with open(PATH) as handle:
    text = handle.read()
if text.count(fixed) != 1:
    sys.exit(f"old_defaults: {PATH} does not hold release 2.2's reset values exactly once")
with open(PATH, "w") as handle:
    handle.write(text.replace(fixed, broken))
print(f"old_defaults: {', '.join(names)} of release 2.1 put back in {PATH}")
