#!/usr/bin/env python3
"""Deliberate test bug: takes one fix of release 1.1 out of the grade's copy of the RTL"""

# The copy sits behind the build folder's link, which patch does not follow, so the planted
# faults replace the line here.

import sys

COPY = "build/grade/source/rtl"

# fix: (file, line of release 1.1, the line that takes the fix out)
FIXES = {
    "pixel_last": ("dismon_input.sv",
                   "assign pixel_last = beat_last || (this_column == 11'd2047);",
                   "assign pixel_last = beat_last;"),
    "line_continues": ("dismon_input.sv",
                       "assign line_continues = line_open && !(beat_valid && closes && held);",
                       "assign line_continues = line_open;"),
    "clear_request": ("dismon_histogram.sv",
                      "clear_request <= (frame_report_done && counts_left) || (clear_request && !clearing);",
                      "clear_request <= clear_request && !clearing;"),
    "scan_read": ("dismon_histogram.sv",
                  "assign scan_read = reading && !scan_write && !read_address[8] && !clearing;",
                  "assign scan_read = reading && !scan_write && !read_address[8];"),
}

name = sys.argv[1]
file, fixed, broken = FIXES[name]
path = f"{COPY}/{file}"
with open(path) as handle:
    text = handle.read()
if text.count(fixed) != 1:
    sys.exit(f"remove_fix: {path} does not hold the line of fix {name} exactly once")
with open(path, "w") as handle:
    handle.write(text.replace(fixed, broken))
print(f"remove_fix: {name} taken out of {path}")
