# Final (after the ECO stage): filler cells, supply connections, database, DEF, netlist and abstract, then extracted timing

set stage_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_stage eco
read_constraints_after_tree func
set_estimates

filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $flow_dir/final/check_placement.txt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $flow_dir/final/$net.errors
}

# Extraction drops the router's patches, so the database and DEF are written before it.
save_stage final
write_verilog -remove_cells [concat $filler_cells $tap_cell] $flow_dir/final/$design.v
write_abstract_lef -bloat_occupied_layers $flow_dir/final/$design.lef
write_sdc $flow_dir/final/$design.sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $flow_dir/final/$design.spef
set report_folder $flow_dir/final
source [file join [file dirname [info script]] report.tcl]
source scripts/clock_report.tcl
source [file join [file dirname [info script]] hold_report.tcl]
