# Placement: timing-driven global placement, design repair and legal rows

source [file join [file dirname [info script]] setup.tcl]
load_stage scan
read_constraints func
set_estimates

# Repair has to buffer scan_en, which case analysis would leave with all its loads: the
# enable is freed here and held again for the reports.
unset_case_analysis [get_ports scan_en]

global_placement -timing_driven -density $place_density

# The guides shape global placement only. Repair and hold buffers join no guide, so the guides
# go now, and legalization and every later repair may use the room beside each unit.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

estimate_parasitics -placement
repair_design

# Every port needs a buffer, an inverter or a register of its own between it and the logic.
# Repair gives most of them one, and the rest get a buffer here.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  insert_buffer -buffer_cell $port_buffer -net [get_nets [string map {\\ {}} [$net getName]]] \
    -buffer_name port_buffer -net_name port_net
}

detailed_placement
global_connect

check_placement -verbose -report_file_name $flow_dir/place/check_placement.txt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $flow_dir/place/$net.errors
}

save_stage place
write_verilog $flow_dir/place/$design.v

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set report_folder $flow_dir/place
source [file join [file dirname [info script]] report.tcl]
