#!/usr/bin/env python3
"""Deliberate test bug: puts one of release 2.2's widths or rules back into the derivative's copy of the RTL"""

import pathlib
import sys

COPY = pathlib.Path("build/uhd/source/rtl")

FAULTS = {
    # U3: one read per word, so the columns after the first see no read data
    "read_once_per_word": (
        "dismon_census.sv",
        "sram_ce <= (slot_start && pixel) || (phase1 && pixel_held && write_due);",
        "sram_ce <= (slot_start && pixel && column[3:0] == 4'd0) || (phase1 && pixel_held && write_due);",
    ),
    # U4: release 2.2's frame number, 8 bits at [63:56], over the twelfth bits
    "frame_number_8_bits": (
        "dismon_monitor.sv",
        "logic [5:0]  frame_number;",
        "logic [7:0]  frame_number;",
        "rpt_data <= {test_edge_count[11], test_count[11], frame_number, test_edge_count[10:0],",
        "rpt_data <= {frame_number, test_edge_count[10:0],",
        "rpt_data <= {empty_lines[11], flagged_lines[11], frame_number, empty_lines[10:0],",
        "rpt_data <= {frame_number, empty_lines[10:0],",
    ),
    # U5: each widened field cut back to 11 bits in the line report
    "line_number_11_bits": (
        "dismon_monitor.sv",
        "test_count[10:0], test_far, test_near, line_number[11], depth_budget,",
        "test_count[10:0], test_far, test_near, 1'b0, depth_budget,",
    ),
    "valid_count_11_bits": (
        "dismon_monitor.sv",
        "rpt_data <= {test_edge_count[11], test_count[11], frame_number, test_edge_count[10:0],",
        "rpt_data <= {test_edge_count[11], 1'b0, frame_number, test_edge_count[10:0],",
    ),
    "edge_count_11_bits": (
        "dismon_monitor.sv",
        "rpt_data <= {test_edge_count[11], test_count[11], frame_number, test_edge_count[10:0],",
        "rpt_data <= {1'b0, test_count[11], frame_number, test_edge_count[10:0],",
    ),
    "line_end_at_2048": (
        "dismon_input.sv",
        "assign pixel_last = beat_last || (this_column == 12'd4095);",
        "assign pixel_last = beat_last || (this_column[10:0] == 11'd2047);",
    ),
}

name = sys.argv[1]
if name not in FAULTS:
    sys.exit(f"narrow: no fault named {name}")
file_name, *edits = FAULTS[name]
path = COPY / file_name
text = path.read_text()
for old, new in zip(edits[0::2], edits[1::2]):
    if text.count(old) != 1:
        sys.exit(f"narrow: {path} does not hold a line of {name} exactly once: {old}")
    text = text.replace(old, new)
path.write_text(text)
print(f"narrow: {name} planted in {path}")
