include = "signoff/dismon_1200_lp.limits.toml"
design = "build/grade_lp/design.json"

[files]
synth = "build/grade_lp/synth/dismon.v"
def = "build/grade_lp/final/dismon.def"
gds = "build/grade_lp/final/dismon.gds"

[[mode]]
name = "func"
sdc = ["build/grade_lp/source/constraints/dismon.sdc"]
vars = { dismon_mode = "func" }

[[mode]]
name = "shift"
sdc = ["build/grade_lp/source/constraints/dismon.sdc"]
vars = { dismon_mode = "shift" }

[[macro]]
name = "fakeram_256x128"
model = ["build/grade_lp/source/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/grade_lp/source/models/fakeram7_256x32.sv"]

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

# Release 2.1 drops into release 1.0's place in the SoC floorplan, as release 2.0 does, so its
# ports, pins, pin order and outline are 1.0's.
[frozen]
start = "build/flow/final/dismon.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Planted faults of release 1.1: each takes one fix out of the grade's copy of the RTL, and the
# run with that fix's directed stream must fail.
[[fault]]
name = "tlast_only_ends_line"
build = "python3 grade1200_lp/faults/remove_fix.py pixel_last"
fails = "bench:run/test=widths"

[[fault]]
name = "no_clear_after_cut"
build = "python3 grade1200_lp/faults/remove_fix.py clear_request"
fails = "bench:run/test=frames"

[[fault]]
name = "held_beat_stops_pads"
build = "python3 grade1200_lp/faults/remove_fix.py line_continues"
fails = "bench:run/test=frames"

[[fault]]
name = "reads_during_clear"
build = "python3 grade1200_lp/faults/remove_fix.py scan_read"
command = "make grade-lp-check-xprop-whole"
says = "FAIL check-xprop-whole rtl"
needs = ["build/grade_lp/final/dismon.v", "build/grade_lp/source/tests/cases/recovery/stim.hex"]

# Own checks on the grade's final layout
[[fault]]
name = "array_cells_slvt"
build = "python3 tests/faults/damage.py slvt build/grade_lp/final/dismon.v window lanes group"
command = "make grade-lp-check-vt"
says = "FAIL check-vt"
needs = ["build/grade_lp/final/dismon.v"]

[[fault]]
name = "window_gate_always_on"
build = "python3 tests/faults/damage.py tie build/grade_lp/final/dismon.v window_gate.gate ENA 1"
command = "make grade-lp-check-power"
says = "FAIL check-power: idle standard-cell power"
needs = ["build/grade_lp/final/dismon.v", "build/grade_lp/final/dismon.def", "build/grade_lp/final/dismon.spef"]

[[fault]]
name = "scan_enable_tied_off"
build = "python3 tests/faults/damage.py tie build/grade_lp/final/dismon.v 'configuration.active[10]' SE 0"
command = "make grade-lp-check-scan"
says = "FAIL check-scan: SCAN SHIFT FAIL"
needs = ["build/grade_lp/final/dismon.v"]

[[fault]]
name = "core_rows_dropped"
build = "python3 tests/faults/damage.py rows build/grade_lp/scan/dismon.def 50"
command = "make grade-lp-check-utilisation"
says = "FAIL check-utilisation"
needs = ["build/grade_lp/scan/dismon.def", "build/grade_lp/final/dismon.def"]

# Spare cells wrongly counted: a spare flop whose D takes a design net is no longer a spare, and
# one stitched into a chain would shift a bit that no test expects.
[[fault]]
name = "spare_flop_on_design_net"
build = "python3 tests/faults/damage.py wire build/grade_lp/final/dismon.v spare_lane_band_0_flop0 D 'configuration.active[10]' QN"
command = "make grade-lp-check-gating"
says = "FAIL check-gating"
needs = ["build/grade_lp/final/dismon.v"]

[[fault]]
name = "spare_flop_in_chain"
build = "python3 tests/faults/damage.py chain build/grade_lp/final/dismon.v spare_control_2_flop1 'configuration.active[10]'"
command = "make grade-lp-check-scan"
says = "FAIL check-scan"
needs = ["build/grade_lp/final/dismon.v"]

# Planted faults of release 2.0's review, on release 2.1's layout. The layout of release 1.1, built
# for 941 ps, brings back the failing cases of findings G1 to G3 at 833 ps. The group stage without
# the SLVT cells that power recovery left it brings back G5's.
[[fault]]
name = "layout_of_941_ps"
build = "cp build/eco/final/dismon.def build/grade_lp/final/dismon.def"
fails = "slack:setup/func/SS"
needs = ["build/eco/final/dismon.def", "build/grade_lp/final/dismon.def"]

[[fault]]
name = "group_without_slvt"
build = "python3 grade1200/faults/slow_cells.py build/grade_lp/final/dismon.def group"
fails = "slack:setup/func/SS"
needs = ["build/grade_lp/final/dismon.def"]

# G4: the port wired straight to the report FIFO's logic must fail port_buffers. In release 2.1 a
# hold buffer sits between the port and its held buffer, so both are taken out.
[[fault]]
name = "report_ready_port_unbuffered"
build = "python3 grade1200/faults/remove_port_buffer.py m_axis_rpt_tready build/grade_lp/final/dismon.v build/grade_lp/final/dismon.def && python3 grade1200/faults/remove_port_buffer.py m_axis_rpt_tready build/grade_lp/final/dismon.v build/grade_lp/final/dismon.def"
fails = "electrical:port_buffers"
needs = ["build/grade_lp/final/dismon.v", "build/grade_lp/final/dismon.def"]

# Planted faults of release 2.1's review (the block specification, Release 2.1, review findings).
# L3: the SRAMs clocked as in release 2.0, over release 2.1's hold repair, must fail hold at the
# fast corner. The buffers' nets are routed again so that the extraction sees the new pins.
[[fault]]
name = "sram_clock_as_2_0"
build = "make grade-lp-fault-sram-clock"
fails = "slack:hold/func/FF"
needs = ["build/grade_lp/final/dismon.odb", "build/grade_lp/final/dismon.def"]

# L1: the spare flops left to the tree builder take clock branches of their own, which cost the
# workload's power at TT its goal (79.844 mW in run r11). The gating check fails on a spare flop
# whose clock net clocks no design flop.
[[fault]]
name = "spare_flops_on_tree"
patch = "grade1200_lp/faults/spare_flops_on_tree.patch"
build = "make grade-lp-source && rm -rf build/grade_lp/cts && make -o build/flow/final/dismon.def grade-lp-layout"
command = "make grade-lp-check-gating"
says = "FAIL check-gating"
needs = ["build/grade_lp/synth/dismon.v", "build/grade_lp/floorplan/dismon.odb", "build/grade_lp/pdn/dismon.odb",
  "build/grade_lp/scan/dismon.odb", "build/grade_lp/scan/dismon.def", "build/grade_lp/place/dismon.odb",
  "build/grade_lp/place/dismon.def", "build/flow/final/dismon.def"]

# L4: the SRAMs' read paths recovered to RVT leave no room for a slower SRAM.
[[fault]]
name = "sram_read_paths_rvt"
build = "python3 grade1200_lp/faults/slow_read_paths.py build/grade_lp/final/dismon.v build/grade_lp/final/dismon.def"
command = "make grade-lp-check-sram-derate"
says = "FAIL check-sram-derate"
needs = ["build/grade_lp/final/dismon.v", "build/grade_lp/final/dismon.def", "build/grade_lp/final/dismon.spef"]

# L2: release 2.0's fast view handed off for release 2.1, whose tree is later.
[[fault]]
name = "views_of_2_0"
build = "cp handoff-2.0/dismon_ff.lib handoff-2.1/dismon_ff.lib"
fails = "rebuilt"

# Views of release 2.1, committed under handoff-2.1/ by make grade-lp-handoff-views

[[rebuilt]]
committed = "handoff-2.1/dismon.lef"
built = "build/grade_lp/handoff/dismon.lef"

[[rebuilt]]
committed = "handoff-2.1/dismon_ss.lib"
built = "build/grade_lp/handoff/dismon_ss.lib"

[[rebuilt]]
committed = "handoff-2.1/dismon_ff.lib"
built = "build/grade_lp/handoff/dismon_ff.lib"

[[rebuilt]]
committed = "handoff-2.1/dismon_func.sdc"
built = "build/grade_lp/handoff/dismon_func.sdc"

[[rebuilt]]
committed = "handoff-2.1/dismon_shift.sdc"
built = "build/grade_lp/handoff/dismon_shift.sdc"

[[rebuilt]]
committed = "handoff-2.1/dismon_budget_func_ss.sdc"
built = "build/grade_lp/handoff/dismon_budget_func_ss.sdc"

[[rebuilt]]
committed = "handoff-2.1/dismon_budget_shift_ss.sdc"
built = "build/grade_lp/handoff/dismon_budget_shift_ss.sdc"

[[rebuilt]]
committed = "handoff-2.1/dismon_budget_func_ff.sdc"
built = "build/grade_lp/handoff/dismon_budget_func_ff.sdc"

[[rebuilt]]
committed = "handoff-2.1/dismon_budget_shift_ff.sdc"
built = "build/grade_lp/handoff/dismon_budget_shift_ff.sdc"
