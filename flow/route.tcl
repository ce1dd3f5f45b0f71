# Detailed route on the global routes' guides

set stage_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_stage groute
read_constraints_after_tree func
set_estimates

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
detailed_route -output_drc $flow_dir/route/violations.txt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# Extraction drops the router's patches, so the database is written before it.
save_stage route
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $flow_dir/route/$design.spef
set channel [open $flow_dir/route/summary.txt w]
puts $channel [timing_line "extracted"]
close $channel
