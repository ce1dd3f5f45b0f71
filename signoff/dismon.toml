include = "signoff/dismon.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/dismon.v"
def = "build/flow/final/dismon.def"
gds = "build/flow/final/dismon.gds"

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
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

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
reason = "synthesis joins equal bits of the group stage's cost, minimum and index registers and of the winner's product register, which the check can't pair by name; the equivalence check of the flow proves the placed netlist equal to the RTL, and equiv proves the final netlist equal to the synthesized one"

# Planted faults: the design review findings, each caught by the testbench run that covers it
[[fault]]
name = "equal_cost_lowest_index"
patch = "tests/faults/equal_cost_lowest_index.patch"
fails = "bench:run/test=bars"

[[fault]]
name = "config_swap_at_frame_start"
patch = "tests/faults/config_swap_at_frame_start.patch"
fails = "bench:run/test=frames"

[[fault]]
name = "merge_tail_inside_neighbours"
patch = "tests/faults/merge_tail_inside_neighbours.patch"
fails = "bench:run/test=merge"

[[fault]]
name = "shared_winner_gate"
patch = "tests/faults/shared_winner_gate.patch"
fails = "bench:run/test=gaps,seed=2"

[[fault]]
name = "four_disparity_credits"
patch = "tests/faults/four_disparity_credits.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "partial_line_word"
patch = "tests/faults/partial_line_word.patch"
fails = "bench:run/test=widths"

[[fault]]
name = "sram_write_or"
patch = "tests/faults/sram_write_or.patch"
fails = "bench:run/test=bars"

[[fault]]
name = "config_capture_at_close"
patch = "tests/faults/config_capture_at_close.patch"
fails = "bench:run/test=frames"

[[fault]]
name = "report_without_reservation"
patch = "tests/faults/report_without_reservation.patch"
fails = "bench:run/test=rptstall"

[[fault]]
name = "pixels_before_frame"
patch = "tests/faults/pixels_before_frame.patch"
fails = "bench:run/test=reset"

[[fault]]
name = "empty_line_stale_percentiles"
patch = "tests/faults/empty_line_stale_percentiles.patch"
fails = "bench:run/test=empty"

# Lanes placed in the interleaved order 0, 2 ... 3, 1 of finding R5
[[fault]]
name = "lane_order_interleaved"
build = "python3 tests/faults/damage.py lanes build/flow/place/dismon.def"
command = "make -o build/flow/place/dismon.odb check-floorplan"
says = "are not west to east in the order"
needs = ["build/flow/place/dismon.def", "build/flow/place/dismon.odb"]

# Planted faults for the project's own checks. They damage the built layout files, and make
# is kept from rebuilding the stage that wrote them.
[[fault]]
name = "line_macro_turned"
build = "python3 tests/faults/damage.py turn build/flow/place/dismon.def left_front.lines23.memory FS"
command = "make -o build/flow/place/dismon.odb check-floorplan"
says = "left_front.lines23.memory is turned"
needs = ["build/flow/place/dismon.def", "build/flow/place/dismon.odb"]

[[fault]]
name = "scan_enable_tied_off"
build = "python3 tests/faults/damage.py tie build/flow/final/dismon.v 'configuration.active[10]' SE 0"
command = "make check-scan"
says = "FAIL check-scan: SCAN SHIFT FAIL"
needs = ["build/flow/final/dismon.v"]

[[fault]]
name = "window_gate_bypassed"
build = "python3 tests/faults/damage.py bypass build/flow/final/dismon.v window_gate.gate BUFx4_ASAP7_75t_L"
command = "make check-gating"
says = "FAIL check-gating"
needs = ["build/flow/final/dismon.v"]

[[fault]]
name = "array_cells_slvt"
build = "python3 tests/faults/damage.py slvt build/flow/final/dismon.v window lanes group"
command = "make check-vt"
says = "FAIL check-vt"
needs = ["build/flow/final/dismon.v"]

[[fault]]
name = "core_rows_dropped"
build = "python3 tests/faults/damage.py rows build/flow/scan/dismon.def 50"
command = "make check-utilisation"
says = "FAIL check-utilisation"
needs = ["build/flow/scan/dismon.def", "build/flow/final/dismon.def"]

[[fault]]
name = "window_gate_always_on"
build = "python3 tests/faults/damage.py tie build/flow/final/dismon.v window_gate.gate ENA 1"
command = "make check-power"
says = "FAIL check-power: idle standard-cell power"
needs = ["build/flow/final/dismon.v", "build/flow/final/dismon.def", "build/flow/final/dismon.spef"]

[[fault]]
name = "report_count_unreset"
patch = "tests/faults/report_count_unreset.patch"
command = "make check-xprop"
says = "FAIL check-xprop rtl"
needs = ["build/flow/final/dismon.v"]

[[fault]]
name = "output_gate_swapped"
build = "python3 tests/faults/damage.py swap build/flow/final/dismon.v output_unit AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L"
command = "make -o build/flow/final/dismon.odb equivalence-final"
says = "equivalence-final] Error"
needs = ["build/flow/final/dismon.v", "build/flow/final/dismon.odb", "build/flow/synth/hints/*"]

# Survivor 12 of the default mutant draw: the winner root gate's test enable stuck at 1, so the
# winner clock runs on while the input is idle.
[[fault]]
name = "winner_gate_test_enable_high"
build = "python3 tests/faults/damage.py tie build/flow/final/dismon.v winner_gate.gate SE 1"
command = "make check-power"
says = "root clock gate winner_gate.gate toggles its output"
needs = ["build/flow/final/dismon.v", "build/flow/final/dismon.def", "build/flow/final/dismon.spef"]

# Views that integration reads, committed under handoff/ by make handoff-views
[[rebuilt]]
committed = "handoff/dismon.lef"
built = "build/handoff/dismon.lef"

[[rebuilt]]
committed = "handoff/dismon_ss.lib"
built = "build/handoff/dismon_ss.lib"

[[rebuilt]]
committed = "handoff/dismon_ff.lib"
built = "build/handoff/dismon_ff.lib"

[[rebuilt]]
committed = "handoff/dismon_func.sdc"
built = "build/handoff/dismon_func.sdc"

[[rebuilt]]
committed = "handoff/dismon_shift.sdc"
built = "build/handoff/dismon_shift.sdc"

[[rebuilt]]
committed = "handoff/dismon_budget_func_ss.sdc"
built = "build/handoff/dismon_budget_func_ss.sdc"

[[rebuilt]]
committed = "handoff/dismon_budget_shift_ss.sdc"
built = "build/handoff/dismon_budget_shift_ss.sdc"

[[rebuilt]]
committed = "handoff/dismon_budget_func_ff.sdc"
built = "build/handoff/dismon_budget_func_ff.sdc"

[[rebuilt]]
committed = "handoff/dismon_budget_shift_ff.sdc"
built = "build/handoff/dismon_budget_shift_ff.sdc"
