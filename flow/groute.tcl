# Global route: signal layers, congestion, repair on routed parasitics

set stage_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_stage cts
read_constraints_after_tree func
set_estimates

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $flow_dir/groute/congestion.rpt -verbose

# timing on the routes, before and after repair
estimate_parasitics -global_routing
set summary [list [timing_line "routed"]]

unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
lappend summary [timing_line "repaired"]

# No antenna repair: the kit's technology LEF has no antenna rules, so there is nothing to check.

global_connect
check_placement -verbose -report_file_name $flow_dir/groute/check_placement.txt
save_stage groute

set channel [open $flow_dir/groute/summary.txt w]
puts $channel [join $summary \n]
close $channel
set report_folder $flow_dir/groute
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] hold_report.tcl]
