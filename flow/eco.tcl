# ECO on the routed database: judge timing on the routed extraction at both corners and, where a
# path misses (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN, in ps, default 0), repair it with buffers and
# sizing, re-place only the changed cells and reroute only their nets. With nothing to repair
# the routed database passes on unchanged.

set stage_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_stage route
read_constraints_after_tree func
set_estimates
set setup_target [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_target [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]

# The route stage's extraction, for both corners, since one set of RC rules serves both. It is
# read rather than made here, because extraction drops the router's patches from the database.
foreach timing_corner $stage_corners {
  read_spef -corner $timing_corner $flow_dir/route/$design.spef
}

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
