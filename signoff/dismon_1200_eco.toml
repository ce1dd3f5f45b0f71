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
