include = "signoff/dismon_1200_lp.limits.toml"
design = "build/grade_eco/design.json"

[files]
synth = "build/grade_eco/synth/dismon.v"
def = "build/grade_eco/final/dismon.def"
gds = "build/grade_eco/final/dismon.gds"

[[mode]]
name = "func"
sdc = ["build/grade_eco/source/constraints/dismon.sdc"]
vars = { dismon_mode = "func" }

[[mode]]
name = "shift"
sdc = ["build/grade_eco/source/constraints/dismon.sdc"]
vars = { dismon_mode = "shift" }

[[macro]]
name = "fakeram_256x128"
model = ["build/grade_eco/source/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/grade_eco/source/models/fakeram7_256x32.sv"]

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

# Release 2.2 is release 2.1's routed layout with six flops' reset values changed through its
# spare cells. Cells, places, fill and the clock tree stay as they are.
[frozen]
start = "build/grade_lp/final/dismon.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The ECO routes again only the nets whose pins it changes: the six D nets, the data and reset
# nets that the spare gates now load, the two nets between the AO32s and the new OR2s, and the two
# clusters' tie nets (grade1200_eco/eco.tcl).
[[goal]]
figure = "nets_rerouted"
max = 16

# Planted faults of release 2.2 (the block specification, Release 2.2). Release 2.1's final layout
# in 2.2's place keeps 2.1's reset values, which the equivalence check and the reset run's
# directed frames on the final netlist must both catch.
[[fault]]
name = "layout_of_2_1_equiv"
build = "for file in def v spef gds; do cp build/grade_lp/final/dismon.$file build/grade_eco/final/dismon.$file; done"
fails = "equiv"
needs = ["build/grade_lp/final/dismon.def", "build/grade_lp/final/dismon.v", "build/grade_lp/final/dismon.spef",
  "build/grade_lp/final/dismon.gds", "build/grade_eco/final/dismon.def", "build/grade_eco/final/dismon.v"]

[[fault]]
name = "layout_of_2_1_gatesim"
build = "for file in def v spef gds; do cp build/grade_lp/final/dismon.$file build/grade_eco/final/dismon.$file; done"
fails = "gatesim:final/test=reset"
needs = ["build/grade_lp/final/dismon.def", "build/grade_lp/final/dismon.v", "build/grade_lp/final/dismon.spef",
  "build/grade_lp/final/dismon.gds", "build/grade_eco/final/dismon.def", "build/grade_eco/final/dismon.v"]

# M3: the pending set alone would pass every bench run, since active takes pending at the first
# start of frame, so only the equivalence check can catch it.
[[fault]]
name = "pending_flops_only"
build = "make grade-eco-fault-pending-only"
fails = "equiv"
needs = ["build/grade_lp/final/dismon.odb", "build/grade_lp/final/dismon.spef", "build/grade_eco/final/dismon.def",
  "build/grade_eco/final/dismon.v"]

# M1: a gate on filler sites is a new cell, which changes the base layers.
[[fault]]
name = "new_cell_on_fillers"
build = "make grade-eco-fault-new-cell"
fails = "frozen:base_layers"
needs = ["build/grade_lp/final/dismon.odb", "build/grade_lp/final/dismon.spef", "build/grade_lp/final/dismon.def",
  "build/grade_eco/final/dismon.def", "build/grade_eco/final/dismon.v"]

# M2: the reset run's directed frames, after power-on and after a mid-stream reset, each need
# one of the new values. Release 2.1's values, and each field's old value alone, must fail it.
[[fault]]
name = "defaults_of_2_1"
build = "python3 grade1200_eco/faults/old_defaults.py"
fails = "bench:run/test=reset"

[[fault]]
name = "uniqueness_of_2_1"
build = "python3 grade1200_eco/faults/old_defaults.py u"
fails = "bench:run/test=reset"

[[fault]]
name = "edge_zone_of_2_1"
build = "python3 grade1200_eco/faults/old_defaults.py edge"
fails = "bench:run/test=reset"

[[fault]]
name = "divergence_limit_of_2_1"
build = "python3 grade1200_eco/faults/old_defaults.py divergence"
fails = "bench:run/test=reset"

# Planted faults of release 1.1, on 2.2's copy of the RTL
[[fault]]
name = "tlast_only_ends_line"
build = "python3 grade1200_eco/faults/remove_fix.py pixel_last"
fails = "bench:run/test=widths"

[[fault]]
name = "reads_during_clear"
build = "python3 grade1200_eco/faults/remove_fix.py scan_read"
command = "make grade-eco-check-xprop-whole"
says = "FAIL check-xprop-whole rtl"
needs = ["build/grade_eco/final/dismon.v", "build/grade_eco/source/tests/cases/recovery/stim.hex"]

# Release 2.1's faults on own checks, on the ECO layout
[[fault]]
name = "array_cells_slvt"
build = "python3 tests/faults/damage.py slvt build/grade_eco/final/dismon.v window lanes group"
command = "make grade-eco-check-vt"
says = "FAIL check-vt"
needs = ["build/grade_eco/final/dismon.v"]

[[fault]]
name = "window_gate_always_on"
build = "python3 tests/faults/damage.py tie build/grade_eco/final/dismon.v window_gate.gate ENA 1"
command = "make grade-eco-check-power"
says = "FAIL check-power: idle standard-cell power"
needs = ["build/grade_eco/final/dismon.v", "build/grade_eco/final/dismon.def", "build/grade_eco/final/dismon.spef"]

[[fault]]
name = "scan_enable_tied_off"
build = "python3 tests/faults/damage.py tie build/grade_eco/final/dismon.v 'configuration.active[10]' SE 0"
command = "make grade-eco-check-scan"
says = "FAIL check-scan: SCAN SHIFT FAIL"
needs = ["build/grade_eco/final/dismon.v"]

[[fault]]
name = "core_rows_dropped"
build = "python3 tests/faults/damage.py rows build/grade_lp/scan/dismon.def 50"
command = "make grade-eco-check-utilisation"
says = "FAIL check-utilisation"
needs = ["build/grade_lp/scan/dismon.def", "build/grade_eco/final/dismon.def"]

[[fault]]
name = "spare_flop_on_design_net"
build = "python3 tests/faults/damage.py wire build/grade_eco/final/dismon.v spare_lane_band_0_flop0 D 'configuration.active[10]' QN"
command = "make grade-eco-check-gating"
says = "FAIL check-gating"
needs = ["build/grade_eco/final/dismon.v"]

[[fault]]
name = "spare_flop_in_chain"
build = "python3 tests/faults/damage.py chain build/grade_eco/final/dismon.v spare_control_2_flop1 'configuration.active[10]'"
command = "make grade-eco-check-scan"
says = "FAIL check-scan"
needs = ["build/grade_eco/final/dismon.v"]

[[fault]]
name = "sram_read_paths_rvt"
build = "python3 grade1200_lp/faults/slow_read_paths.py build/grade_eco/final/dismon.v build/grade_eco/final/dismon.def"
command = "make grade-eco-check-sram-derate"
says = "FAIL check-sram-derate"
needs = ["build/grade_eco/final/dismon.v", "build/grade_eco/final/dismon.def", "build/grade_eco/final/dismon.spef"]

# Views of release 2.2, committed under handoff-2.2/ by make grade-eco-handoff-views

[[rebuilt]]
committed = "handoff-2.2/dismon.lef"
built = "build/grade_eco/handoff/dismon.lef"

[[rebuilt]]
committed = "handoff-2.2/dismon_ss.lib"
built = "build/grade_eco/handoff/dismon_ss.lib"

[[rebuilt]]
committed = "handoff-2.2/dismon_ff.lib"
built = "build/grade_eco/handoff/dismon_ff.lib"

[[rebuilt]]
committed = "handoff-2.2/dismon_func.sdc"
built = "build/grade_eco/handoff/dismon_func.sdc"

[[rebuilt]]
committed = "handoff-2.2/dismon_shift.sdc"
built = "build/grade_eco/handoff/dismon_shift.sdc"

[[rebuilt]]
committed = "handoff-2.2/dismon_budget_func_ss.sdc"
built = "build/grade_eco/handoff/dismon_budget_func_ss.sdc"

[[rebuilt]]
committed = "handoff-2.2/dismon_budget_shift_ss.sdc"
built = "build/grade_eco/handoff/dismon_budget_shift_ss.sdc"

[[rebuilt]]
committed = "handoff-2.2/dismon_budget_func_ff.sdc"
built = "build/grade_eco/handoff/dismon_budget_func_ff.sdc"

[[rebuilt]]
committed = "handoff-2.2/dismon_budget_shift_ff.sdc"
built = "build/grade_eco/handoff/dismon_budget_shift_ff.sdc"
