include = "signoff/dismon_1200.limits.toml"
design = "build/grade/design.json"

[files]
synth = "build/grade/synth/dismon.v"
def = "build/grade/final/dismon.def"
gds = "build/grade/final/dismon.gds"

[[mode]]
name = "func"
sdc = ["build/grade/source/constraints/dismon.sdc"]
vars = { dismon_mode = "func" }

[[mode]]
name = "shift"
sdc = ["build/grade/source/constraints/dismon.sdc"]
vars = { dismon_mode = "shift" }

[[macro]]
name = "fakeram_256x128"
model = ["build/grade/source/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/grade/source/models/fakeram7_256x32.sv"]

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

# The grade drops into release 1.0's place in the SoC floorplan, so its ports, pins, pin order
# and outline are 1.0's. Everything inside is laid out again.
[frozen]
start = "build/flow/final/dismon.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Planted faults of release 1.1: each takes one fix out of the grade's copy of the RTL, and the
# run with that fix's directed stream must fail.
[[fault]]
name = "tlast_only_ends_line"
build = "python3 grade1200/faults/remove_fix.py pixel_last"
fails = "bench:run/test=widths"

[[fault]]
name = "no_clear_after_cut"
build = "python3 grade1200/faults/remove_fix.py clear_request"
fails = "bench:run/test=frames"

[[fault]]
name = "held_beat_stops_pads"
build = "python3 grade1200/faults/remove_fix.py line_continues"
fails = "bench:run/test=frames"

[[fault]]
name = "reads_during_clear"
build = "python3 grade1200/faults/remove_fix.py scan_read"
command = "make grade-check-xprop-whole"
says = "FAIL check-xprop-whole rtl"
needs = ["build/grade/final/dismon.v", "build/grade/source/tests/cases/recovery/stim.hex"]

# Own checks on the grade's final layout
[[fault]]
name = "array_cells_slvt"
build = "python3 tests/faults/damage.py slvt build/grade/final/dismon.v window lanes group"
command = "make grade-check-vt"
says = "FAIL check-vt"
needs = ["build/grade/final/dismon.v"]

[[fault]]
name = "window_gate_always_on"
build = "python3 tests/faults/damage.py tie build/grade/final/dismon.v window_gate.gate ENA 1"
command = "make grade-check-power"
says = "FAIL check-power: idle standard-cell power"
needs = ["build/grade/final/dismon.v", "build/grade/final/dismon.def", "build/grade/final/dismon.spef"]

[[fault]]
name = "scan_enable_tied_off"
build = "python3 tests/faults/damage.py tie build/grade/final/dismon.v 'configuration.active[10]' SE 0"
command = "make grade-check-scan"
says = "FAIL check-scan: SCAN SHIFT FAIL"
needs = ["build/grade/final/dismon.v"]

[[fault]]
name = "core_rows_dropped"
build = "python3 tests/faults/damage.py rows build/grade/scan/dismon.def 50"
command = "make grade-check-utilisation"
says = "FAIL check-utilisation"
needs = ["build/grade/scan/dismon.def", "build/grade/final/dismon.def"]

# Planted faults of the grade's review. The layout of release 1.1, built for 941 ps, brings back
# the failing cases of findings G1 to G3 at 833 ps (the sequencer's gate, slot and credit paths
# through line_continues, and the report FIFO's paths from m_axis_rpt_tready). The group stage
# without its SLVT cells brings back G5's (group B short by more than the LVT cells' delay).
[[fault]]
name = "layout_of_941_ps"
build = "cp build/eco/final/dismon.def build/grade/final/dismon.def"
fails = "slack:setup/func/SS"
needs = ["build/eco/final/dismon.def", "build/grade/final/dismon.def"]

[[fault]]
name = "group_without_slvt"
build = "python3 grade1200/faults/slow_cells.py build/grade/final/dismon.def group"
fails = "slack:setup/func/SS"
needs = ["build/grade/final/dismon.def"]

# G4: repair after the tree took out the buffer at m_axis_rpt_tready, which the held port
# buffers now keep. The port wired straight to the report FIFO's logic must fail port_buffers.
[[fault]]
name = "report_ready_port_unbuffered"
build = "python3 grade1200/faults/remove_port_buffer.py m_axis_rpt_tready build/grade/final/dismon.v build/grade/final/dismon.def"
fails = "electrical:port_buffers"
needs = ["build/grade/final/dismon.v", "build/grade/final/dismon.def"]

# Views of release 2.0, committed under handoff-2.0/ by make grade-handoff-views

[[rebuilt]]
committed = "handoff-2.0/dismon.lef"
built = "build/grade/handoff/dismon.lef"

[[rebuilt]]
committed = "handoff-2.0/dismon_ss.lib"
built = "build/grade/handoff/dismon_ss.lib"

[[rebuilt]]
committed = "handoff-2.0/dismon_ff.lib"
built = "build/grade/handoff/dismon_ff.lib"

[[rebuilt]]
committed = "handoff-2.0/dismon_func.sdc"
built = "build/grade/handoff/dismon_func.sdc"

[[rebuilt]]
committed = "handoff-2.0/dismon_shift.sdc"
built = "build/grade/handoff/dismon_shift.sdc"

[[rebuilt]]
committed = "handoff-2.0/dismon_budget_func_ss.sdc"
built = "build/grade/handoff/dismon_budget_func_ss.sdc"

[[rebuilt]]
committed = "handoff-2.0/dismon_budget_shift_ss.sdc"
built = "build/grade/handoff/dismon_budget_shift_ss.sdc"

[[rebuilt]]
committed = "handoff-2.0/dismon_budget_func_ff.sdc"
built = "build/grade/handoff/dismon_budget_func_ff.sdc"

[[rebuilt]]
committed = "handoff-2.0/dismon_budget_shift_ff.sdc"
built = "build/grade/handoff/dismon_budget_shift_ff.sdc"
