# ECO on the routed database: judge timing on the routed extraction at both corners, with the
# ports taken as the hand-off views are read, and where a path misses (ECO_SETUP_MARGIN,
# ECO_HOLD_MARGIN, in ps, default 0), repair it with buffers and sizing, re-place only the
# changed cells and reroute only their nets. With nothing to repair the routed database passes
# on unchanged.

set stage_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_stage route

# Ports at the hand-off's pin transitions
# The hand-off's budgets count from the clk pin at an ideal edge, while the views' hold arcs are
# read at transitions up to handoff_pin_transition at clk and at the data pin. A slower clk edge
# delays the tree by a few picoseconds that the budget doesn't move by, and that came out of the
# scan inputs' hold. The ECO therefore times the ports as the views are read: no driving cell,
# that transition at every input, and each input's earliest arrival moved back by the tree's shift.
set channel [open constraints/dismon.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell}]
close $channel
file mkdir $flow_dir/eco
set eco_constraints $flow_dir/eco/eco_constraints.sdc
set channel [open $eco_constraints w]
puts $channel [join $lines \n]
close $channel
read_constraints_after_tree func $eco_constraints
set_estimates

# The route stage's extraction, for both corners, since one set of RC rules serves both. It is
# read rather than made here, because extraction drops the router's patches from the database.
foreach timing_corner $stage_corners {
  read_spef -corner $timing_corner $flow_dir/route/$design.spef
}

set ideal_arrival {}
foreach timing_corner $stage_corners {
  dict set ideal_arrival $timing_corner [mean_clock_arrival clk $timing_corner]
}
set_input_transition $handoff_pin_transition [all_inputs]
set tree_shift 0.0
foreach timing_corner $stage_corners {
  set shift [expr {[mean_clock_arrival clk $timing_corner] - [dict get $ideal_arrival $timing_corner]}]
  set tree_shift [expr {max($tree_shift, $shift)}]
}
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$tree_shift}] $data_inputs
puts [format "ECO: ports at %s ps transitions, earliest inputs %.1f ps sooner" $handoff_pin_transition $tree_shift]
set setup_target [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_target [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]

set summary [list [timing_line "routed"]]
set setup_worst [sta::worst_slack -max]
set hold_worst [sta::worst_slack -min]
if {$setup_worst >= $setup_target && $hold_worst >= $hold_target} {
  puts [format "ECO: nothing to repair (setup %.1f ps, hold %.1f ps, targets %s and %s ps)" \
    $setup_worst $hold_worst $setup_target $hold_target]
  lappend summary "no ECO: every path meets its target"
} else {
  set block [ord::get_db_block]

  # Cells as they stand: what repair adds, resizes or moves is set apart by this.
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # The shift paths need hold repair too, as in the stages before.
  unset_case_analysis [get_ports scan_en]
  global_route -start_incremental
  repair_timing -setup_margin $setup_target -hold_margin $hold_target

  # Only new and resized cells may move while the rows are legalised.
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] in {PLACED}} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged { $inst setPlacementStatus PLACED }

  # Nets of every cell that is new, resized or moved lose their wires and are routed again.
  set touched {}
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts [format "ECO: %d cells new, resized or moved, %d nets to route again" $changed_cells [dict size $touched]]
  global_route -end_incremental
  set_case_analysis 0 [get_ports scan_en]

  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
  detailed_route -output_drc $flow_dir/eco/violations.txt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  global_connect
  check_placement -verbose -report_file_name $flow_dir/eco/check_placement.txt
  lappend summary [format "ECO: %d cells new, resized or moved, %d nets routed again" $changed_cells \
    [dict size $touched]]
}

# Extraction drops the router's patches, so the database is written before it.
save_stage eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $flow_dir/eco/$design.spef
lappend summary [timing_line "extracted"]
set channel [open $flow_dir/eco/summary.txt w]
puts $channel [join $summary \n]
close $channel
