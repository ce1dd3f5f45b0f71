# Timing view of one corner (HANDOFF_CORNER), in a session of its own so that no delay of the
# other corner mixes in

set stage_corners [list $::env(HANDOFF_CORNER)]
source [file join [file dirname [info script]] setup.tcl]
load_stage final
set handoff_dir $::env(HANDOFF_DIR)
set tag [string tolower [dict get $corner_tags $::env(HANDOFF_CORNER)]]

# The model would count the inputs' driving cell into every arc, so the view is timed from a
# copy of the constraints without it.
set channel [open constraints/dismon.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell}]
close $channel
set view_constraints $handoff_dir/view_constraints_$tag.sdc
set channel [open $view_constraints w]
puts $channel [join $lines \n]
close $channel

set ::dismon_mode func
set ::clock_tree_built 1
read_sdc $view_constraints
set_estimates
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_timing_model -library_name ${design}_$tag -cell_name $design $handoff_dir/${design}_$tag.lib
