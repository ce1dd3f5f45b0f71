# Metal-only ECO of release 2.2 on release 2.1's final layout: new reset values for six
# configuration flops, made with spare gates only

set stage_corners {slow fast}
source flow/setup.tcl
read_db $::env(ECO_START)
read_constraints_after_tree func
set_estimates
set block [ord::get_db_block]
set eco_dir $flow_dir/eco
file mkdir $eco_dir $flow_dir/final

# Planted faults: METAL_ECO_FLOPS limits the ECO to some flops, and METAL_ECO_NEW_CELL puts the
# first gate on filler sites as a new cell instead of taking a spare.
set only_flops [expr {[info exists ::env(METAL_ECO_FLOPS)] ? $::env(METAL_ECO_FLOPS) : {}}]
set new_cell_fault [expr {[info exists ::env(METAL_ECO_NEW_CELL)] && $::env(METAL_ECO_NEW_CELL)}]

proc register {name} {
  foreach inst [$::block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> rtl_name] &&
        [string map {\\[ [ \\] ]} $rtl_name] eq $name} {
      return $inst
    }
  }
  error "ECO: no register $name in the start layout"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "ECO: [$inst getName]/$pin is not connected" }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "ECO: net [$net getName] has no driving cell"
}

proc master_of {inst} { [$inst getMaster] getName }

proc expect_master {inst pattern} {
  if {![string match $pattern [master_of $inst]]} {
    error "ECO: [$inst getName] is [master_of $inst], not $pattern"
  }
}

# Reset polarity of a net: 1 where it carries config_reset, 0 where its inverse, found through the
# inverters and buffers between it and the reset register's QN
set reset_qn [pin_net [register sequencer.config_reset] QN]
proc reset_polarity {net} {
  set polarity 0
  for {set depth 0} {$depth < 6} {incr depth} {
    if {$net eq $::reset_qn} { return $polarity }
    set gate [driver $net]
    switch -glob [master_of $gate] {
      INV* { set polarity [expr {1 - $polarity}] }
      BUF* - HB* {}
      default { error "ECO: [$net getName] is not a copy of the configuration reset" }
    }
    set net [pin_net $gate A]
  }
  error "ECO: [$net getName] is too far from the configuration reset"
}

# The two inputs of an old gate: the data net and the reset net, told apart by the reset polarity
proc data_and_reset {gate} {
  set data {}
  set reset {}
  foreach pin {A B} {
    set net [pin_net $gate $pin]
    if {[catch {reset_polarity $net} polarity]} { lappend data $net } else { lappend reset [list $net $polarity] }
  }
  if {[llength $data] != 1 || [llength $reset] != 1} { error "ECO: [$gate getName] is not a gate of data and reset" }
  list [lindex $data 0] {*}[lindex $reset 0]
}

# changed nets, for routing
set changed_nets {}
proc mark {net} { dict set ::changed_nets [$net getName] $net }

proc move_input {iterm net} {
  mark [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  mark $net
}

# An old gate stays in place with its output cut.
set cut_gates {}
proc cut_output {gate} {
  set iterm [$gate findITerm Y]
  mark [$iterm getNet]
  $iterm disconnect
  lappend ::cut_gates $gate
}

# The nearest spare gate of a master, measured from the flop that it serves
set used_spares {}
proc take_spare {master flop} {
  lassign [$flop getLocation] x y
  set best {}
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [master_of $inst] ne $master || $inst in $::used_spares} continue
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $inst] }
  }
  if {$best eq {}} { error "ECO: no free spare $master" }
  lappend ::used_spares [lindex $best 1]
  lindex $best 1
}

# The spare's inputs leave its cluster's tie net, and its output drives the given net.
proc use_spare {spare inputs output} {
  if {$::new_cell_fault && [llength $::used_spares] == 1} { set spare [new_cell [$spare getMaster] $spare] }
  $spare setDoNotTouch 0
  dict for {pin net} $inputs {
    set iterm [$spare findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      if {![string match spare_*_low [$tie getName]]} { error "ECO: [$spare getName]/$pin is not tied low" }
      $tie setDoNotTouch 0
      move_input $iterm $net
      $tie setDoNotTouch 1
    } else {
      $iterm connect $net
      mark $net
    }
  }
  [$spare findITerm Y] connect $output
  mark $output
  return $spare
}

# Planted fault: a new cell of the spare's master on the nearest run of fillers in the spare's row
proc new_cell {master spare} {
  lassign [$spare getLocation] x y
  set fillers {}
  foreach inst [$::block getInsts] {
    if {![string match FILLER* [master_of $inst]]} continue
    lassign [$inst getLocation] filler_x filler_y
    if {$filler_y == $y} { lappend fillers [list $filler_x [[$inst getBBox] xMax] $inst] }
  }
  set run {}
  foreach filler [lsort -integer -index 0 $fillers] {
    if {[llength $run] && [lindex $run end 1] != [lindex $filler 0]} { set run {} }
    lappend run $filler
    if {[lindex $run end 1] - [lindex $run 0 0] >= [$master getWidth]} break
  }
  if {[lindex $run end 1] - [lindex $run 0 0] < [$master getWidth]} { error "ECO: no room for a new cell" }
  set cell [odb::dbInst_create $::block $master eco_new_cell]
  $cell setOrient [[lindex $run 0 2] getOrient]
  $cell setLocation [lindex $run 0 0] $y
  foreach filler $run { odb::dbInst_destroy [lindex $filler 2] }
  $cell setPlacementStatus PLACED
  return $cell
}


# The six flops
# pending[b] takes cfg_data[b] through a gate with the reset: NOR2(cfg_data_n, rst) clears it and
# NAND2(cfg_data_n, rst_n) sets it. active[b] takes its next value from an AO32 whose terms the
# reset already holds at 0, so a set is an OR2 with rst after it and a clear a NOR2 in place of
# the inverter that the AO32 drives.
set flops {}
foreach bit {51 25 44} {
  foreach set_name {pending active} {
    set flop [register "configuration.$set_name\[$bit\]"]
    if {[llength $only_flops] && "$set_name\[$bit\]" ni $only_flops} continue
    set kind [expr {[string match {*_PP1P_} [$flop getName]] ? "clear" : "set"}]
    dict set flops "$set_name\[$bit\]" [list $flop $kind]
  }
}

# Reset nets, taken from the old pending gates whose outputs are cut: the set gates' rst feeds
# the new clears and the active sets, and the clear gate's rst_n feeds the new pending sets.
set reset_nets {0 {} 1 {}}
foreach {name entry} $flops {
  lassign $entry flop kind
  if {![string match pending* $name]} continue
  set gate [driver [pin_net $flop D]]
  expect_master $gate [expr {$kind eq "set" ? "NOR2*" : "NAND2*"}]
  lassign [data_and_reset $gate] data reset polarity
  if {$polarity != ($kind eq "set")} { error "ECO: $name's old gate has the reset of the wrong polarity" }
  dict lappend reset_nets $polarity $reset
}
proc reset_net {polarity} {
  set nets [dict get $::reset_nets $polarity]
  if {![llength $nets]} {
    # a fault build may leave one polarity out; take the nearest copy from the old active gates
    foreach net [concat [dict get $::reset_nets 0] [dict get $::reset_nets 1]] {
      set gate [driver $net]
      if {[string match INV* [master_of $gate]]} { return [pin_net $gate A] }
    }
    error "ECO: no reset net of polarity $polarity"
  }
  lindex $nets 0
}

set table {}
foreach {name entry} $flops {
  lassign $entry flop kind
  set d_net [pin_net $flop D]
  set gate [driver $d_net]
  if {[string match pending* $name]} {
    lassign [data_and_reset $gate] data
    if {$kind eq "set"} {
      set spare [take_spare NAND2x1_ASAP7_75t_L $flop]
      set reset [reset_net 0]
    } else {
      set spare [take_spare NOR2x1_ASAP7_75t_L $flop]
      set reset [reset_net 1]
    }
    cut_output $gate
    set spare [use_spare $spare [dict create A $data B $reset] $d_net]
  } elseif {$kind eq "set"} {
    # A hold buffer before D stays where it is, after the new gate.
    set sink [$flop findITerm D]
    if {[string match BUF* [master_of $gate]]} {
      set sink [$gate findITerm A]
      set gate [driver [$sink getNet]]
    }
    expect_master $gate AO32*
    set spare [take_spare OR2x2_ASAP7_75t_L $flop]
    set reset [reset_net 1]
    set next [odb::dbNet_create $block "configuration.active_reset_set\[[string range $name 7 end-1]\]"]
    set spare [use_spare $spare [dict create A [$sink getNet] B $reset] $next]
    move_input $sink $next
  } else {
    expect_master $gate INV*
    set data [pin_net $gate A]
    expect_master [driver $data] AO32*
    set spare [take_spare NOR2x1_ASAP7_75t_L $flop]
    set reset [reset_net 1]
    cut_output $gate
    set spare [use_spare $spare [dict create A $data B $reset] $d_net]
  }
  lassign [$spare getLocation] spare_x spare_y
  lassign [$flop getLocation] flop_x flop_y
  lappend table [list $name $kind [$spare getName] [master_of $spare] \
    [format %.2f [to_microns [expr {abs($spare_x - $flop_x) + abs($spare_y - $flop_y)}]]] [$reset getName] \
    [$gate getName]]
}
puts [format "ECO: %d flops, %d spare gates, %d old outputs cut, %d nets with new or moved pins" \
  [dict size $flops] [llength $used_spares] [llength $cut_gates] [dict size $changed_nets]]


# Routing of the changed nets only
# The start layout is filled, so no cell moves and nothing is refilled.
set wire_before 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { incr wire_before [$wire getLength] }
}
global_connect
global_route -start_incremental
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
detailed_route -output_drc $eco_dir/violations.txt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
set wire_after 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { incr wire_after [$wire getLength] }
}
check_placement -verbose -report_file_name $eco_dir/check_placement.txt
save_stage eco

# final views, as release 2.1's final stage writes them
save_stage final
write_verilog -remove_cells [concat $filler_cells $tap_cell] $flow_dir/final/$design.v
write_abstract_lef -bloat_occupied_layers $flow_dir/final/$design.lef
write_sdc $flow_dir/final/$design.sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $flow_dir/final/$design.spef

# the ECO's record: flops, spares, reset sources, nets and wire
set channel [open $eco_dir/changes.txt w]
puts $channel [format "%-12s %-6s %-24s %-20s %9s  %-10s %s" flop change spare master "distance" "reset net" "old gate"]
foreach row $table { puts $channel [format "%-12s %-6s %-24s %-20s %9s  %-10s %s" {*}$row] }
puts $channel [format "wire length %.3f um before, %.3f um after, change %+.3f um" [to_microns $wire_before] \
  [to_microns $wire_after] [to_microns [expr {$wire_after - $wire_before}]]]
puts $channel "nets with new or moved pins: [dict size $changed_nets]"
foreach name [lsort [dict keys $changed_nets]] { puts $channel "  $name" }
close $channel
puts [read [set channel [open $eco_dir/changes.txt]]][close $channel]

set report_folder $flow_dir/final
source flow/report.tcl
source scripts/clock_report.tcl
source flow/hold_report.tcl
