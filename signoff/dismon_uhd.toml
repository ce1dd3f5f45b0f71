include = "signoff/dismon_uhd.limits.toml"
design = "build/uhd/design.json"

[files]
synth = "build/uhd/synth/dismon.v"
def = "build/uhd/final/dismon.def"
gds = "build/uhd/final/dismon.gds"

[[mode]]
name = "func"
sdc = ["build/uhd/source/constraints/dismon.sdc"]
vars = { dismon_mode = "func" }

[[mode]]
name = "shift"
sdc = ["build/uhd/source/constraints/dismon.sdc"]
vars = { dismon_mode = "shift" }

[[macro]]
name = "fakeram7_256x256"
model = ["build/uhd/source/models/fakeram7_256x256.sv"]

# Release 1.0's line SRAM, placed nowhere in the derivative. It is listed only so that the frozen
# check can read release 1.0's final layout, whose SRAMs it is.
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"

[[macro]]
name = "fakeram7_256x32"
model = ["build/uhd/source/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches the chains after a first placement; scan_en is 0 in functional operation"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one root clock gate's domain to another"

[[retimed]]
registers = ["group.*", "winner.term_product"]
reason = "synthesis joins equal bits of the group stage's cost, minimum and index registers and of the winner's product register, which the check can't pair by name; the equivalence check of the flow proves the final netlist equal to the RTL, and equiv proves it equal to the synthesized one"

# The derivative is a new hard macro with a new outline, and keeps release 1.0's ports and the
# edge and order of its pins, so that the SoC's wiring to each instance is unchanged.
[frozen]
start = "build/flow/final/dismon.def"
keep = ["ports", "pin_order"]

# Planted faults of the review of release 3.0: each puts one of release 2.2's widths or rules back
# into the derivative's copy of the RTL, and the run whose stream reaches past it must fail. The
# empty run's case files are over 1 MB, which the faults' copies of the project leave out unless
# they are named.
[[fault]]
name = "uhd_read_once_per_word"
build = "python3 uhd/faults/narrow.py read_once_per_word"
fails = "bench:run/test=workload"

[[fault]]
name = "uhd_frame_number_8_bits"
build = "python3 uhd/faults/narrow.py frame_number_8_bits"
fails = "bench:run/test=empty"
needs = ["build/uhd/source/tests/cases/empty/stim.hex", "build/uhd/source/tests/cases/empty/disp.hex"]

[[fault]]
name = "uhd_line_number_11_bits"
build = "python3 uhd/faults/narrow.py line_number_11_bits"
fails = "bench:run/test=empty"
needs = ["build/uhd/source/tests/cases/empty/stim.hex", "build/uhd/source/tests/cases/empty/disp.hex"]

[[fault]]
name = "uhd_valid_count_11_bits"
build = "python3 uhd/faults/narrow.py valid_count_11_bits"
fails = "bench:run/test=workload"

[[fault]]
name = "uhd_edge_count_11_bits"
build = "python3 uhd/faults/narrow.py edge_count_11_bits"
fails = "bench:run/test=widths"

[[fault]]
name = "uhd_line_end_at_2048"
build = "python3 uhd/faults/narrow.py line_end_at_2048"
fails = "bench:run/test=widths"

# Own checks on the derivative's layout (review findings C4 and C1)
[[fault]]
name = "uhd_line_macro_turned"
build = "python3 tests/faults/damage.py turn build/uhd/place/dismon.def left_front.lines23.memory FS"
command = "make uhd-check-floorplan"
says = "left_front.lines23.memory is turned"
needs = ["build/uhd/place/dismon.def"]

[[fault]]
name = "uhd_core_rows_dropped"
build = "python3 tests/faults/damage.py rows build/uhd/scan/dismon.def 50"
command = "make uhd-check-utilisation"
says = "FAIL check-utilisation"
needs = ["build/uhd/scan/dismon.def", "build/uhd/final/dismon.def"]
