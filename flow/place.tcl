# Placement: timing-driven global placement, design repair and legal rows

source [file join [file dirname [info script]] setup.tcl]
load_stage scan
read_constraints func
set_estimates

# Repair has to buffer scan_en, which case analysis would leave with all its loads: the
# enable is freed here and held again for the reports.
unset_case_analysis [get_ports scan_en]

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

check_placement -verbose -report_file_name $flow_dir/place/check_placement.txt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $flow_dir/place/$net.errors
}

save_stage place
write_verilog $flow_dir/place/$design.v

set_case_analysis 0 [get_ports scan_en]
source [file join [file dirname [info script]] report.tcl]
