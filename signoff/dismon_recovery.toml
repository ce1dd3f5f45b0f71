include = "signoff/dismon.limits.toml"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/dismon.v"
def = "build/eco/final/dismon.def"
gds = "build/eco/final/dismon.gds"

[[mode]]
name = "func"
sdc = ["constraints/dismon.sdc"]
vars = { dismon_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dismon.sdc"]
vars = { dismon_mode = "shift" }

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/source/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/source/models/fakeram7_256x32.sv"]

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

[frozen]
start = "build/flow/final/dismon.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The two new registers are new sinks of the tree, on the leaves of the registers whose chain
# places they take. No other cell, place or sink of the tree changes.
except = ["histogram.clear_request$_SDFF_PP0_", "histogram.counts_left$_SDFFE_PP0P_"]
reason = "the ECO adds two registers, counts_left and clear_request, on existing clock leaves"

# Plan of the ECO (eco/recovery/functional_eco.tcl): 6 gates end a line after its 2048th pixel,
# 1 gate keeps the pad slots free behind a held closing beat, 12 cells (2 registers, 10 gates)
# clear the banks after a cut scan, and 2 gates hold bank reads back during a clear. Nothing is
# resized, moved or removed. The 57 nets whose pins change are routed again, and the router may
# move a few neighbours aside.
[[goal]]
figure = "cells_added"
max = 21

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# Planted faults: each takes one fix of release 1.1 out of the patched copy's RTL, and the run
# with that fix's directed stream must fail.
[[fault]]
name = "tlast_only_ends_line"
build = "python3 eco/recovery/faults/remove_fix.py pixel_last"
fails = "bench:run/test=widths"

[[fault]]
name = "no_clear_after_cut"
build = "python3 eco/recovery/faults/remove_fix.py clear_request"
fails = "bench:run/test=frames"

[[fault]]
name = "held_beat_stops_pads"
build = "python3 eco/recovery/faults/remove_fix.py line_continues"
fails = "bench:run/test=frames"

# A scan that reads during a clear takes the data of write cycles, which only a four-state run
# shows (review finding E3).
[[fault]]
name = "reads_during_clear"
build = "python3 eco/recovery/faults/remove_fix.py scan_read"
command = "make eco-xprop-whole"
says = "FAIL check-xprop-whole rtl"
needs = ["build/eco/final/dismon.v", "build/eco/source/tests/cases/recovery/stim.hex"]

# Views of release 1.1, committed under handoff-1.1/ by make eco-handoff-views

[[rebuilt]]
committed = "handoff-1.1/dismon.lef"
built = "build/eco/handoff/dismon.lef"

[[rebuilt]]
committed = "handoff-1.1/dismon_ss.lib"
built = "build/eco/handoff/dismon_ss.lib"

[[rebuilt]]
committed = "handoff-1.1/dismon_ff.lib"
built = "build/eco/handoff/dismon_ff.lib"

[[rebuilt]]
committed = "handoff-1.1/dismon_func.sdc"
built = "build/eco/handoff/dismon_func.sdc"

[[rebuilt]]
committed = "handoff-1.1/dismon_shift.sdc"
built = "build/eco/handoff/dismon_shift.sdc"

[[rebuilt]]
committed = "handoff-1.1/dismon_budget_func_ss.sdc"
built = "build/eco/handoff/dismon_budget_func_ss.sdc"

[[rebuilt]]
committed = "handoff-1.1/dismon_budget_shift_ss.sdc"
built = "build/eco/handoff/dismon_budget_shift_ss.sdc"

[[rebuilt]]
committed = "handoff-1.1/dismon_budget_func_ff.sdc"
built = "build/eco/handoff/dismon_budget_func_ff.sdc"

[[rebuilt]]
committed = "handoff-1.1/dismon_budget_shift_ff.sdc"
built = "build/eco/handoff/dismon_budget_shift_ff.sdc"
