# Functional ECO of release 1.1 on the final 1.0 layout, gate by gate

set stage_corners {slow fast}
source flow/setup.tcl
read_db $::env(ECO_START)
read_constraints_after_tree func
set_estimates
set block [ord::get_db_block]
set eco_dir $flow_dir/eco
file mkdir $eco_dir

# registers by their RTL names, without the suffix that synthesis gives the cell and without the
# escapes that the database keeps in bus names
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> rtl_name]} {
    dict set registers [string map {\\[ [ \\] ]} $rtl_name] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} { error "ECO: no register $name in the start layout" }
  dict get $::registers $name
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

# The true value of a register, from the inverter that its QN already drives.
proc true_output {name} {
  set qn [pin_net [register $name] QN]
  foreach iterm [$qn getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      return [pin_net $inst Y]
    }
  }
  error "ECO: no inverter on $name/QN"
}

# new cells, each with the net that its output drives
set added {}
set changed_nets {}
proc mark {net} { dict set ::changed_nets [$net getName] $net }

# A new gate is named after the signal that it drives, with eco_ in front. Given a net of the
# start layout as its output, it takes over the loads of that net.
proc add_cell {signal master inputs {output {}}} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} { error "ECO: no cell $master" }
  set inst [odb::dbInst_create $::block $lib_master [regsub {[^.]+$} $signal {eco_&}]]
  if {$output eq {}} {
    set output [odb::dbNet_create $::block $signal]
    if {$output eq "NULL"} { error "ECO: a net $signal is already there" }
  }
  [$inst findITerm Y] connect $output
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    mark $net
  }
  mark $output
  lappend ::added $inst
  return $output
}

# The driving cell of a net moves to a new net, so that a new gate can drive the old one.
proc split_driver {net signal} {
  set source [driver $net]
  set moved [odb::dbNet_create $::block $signal]
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $moved
    }
  }
  mark $net
  mark $moved
  return $moved
}

# A net of the start layout by its synthesized name, checked against the cell that drives it.
proc synthesized_net {name master} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "ECO: no net $name in the start layout" }
  set source [[driver $net] getMaster]
  if {![string match $master [$source getName]]} { error "ECO: $name is driven by [$source getName], not $master" }
  return $net
}

# Every load of a net must lie in one of the given cells or units.
proc loads_within {net patterns} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set name [[$iterm getInst] getName]
    set expected 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set expected 1 }
    }
    if {!$expected} { error "ECO: [$net getName] has an unexpected load $name" }
  }
}

proc move_input {iterm net} {
  mark [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  mark $net
}

# The patch reads register outputs and a few nets that the frozen 1.0 database keeps under the
# names that synthesis gave them, each checked by its driving cell. The final equivalence proof
# against the patched RTL stands behind every connection.

# Change A: a line ends after its 2048th pixel
# The true beat_last, which only right_last, the frame width's clock gate and the sequencer's pad
# count read, becomes pixel_last. The column count reads beat_last's QN and keeps it, since the
# column wraps to 0 after the 2048th pixel either way.
set column_qn {}
for {set bit 0} {$bit < 11} {incr bit} {
  lappend column_qn [pin_net [register "input_unit.column\[$bit\]"] QN]
}
set right_last_gate [driver [pin_net [register input_unit.right_last] D]]
set width_gate [driver [pin_net [register {input_unit.frame_width[0]}] CLK]]
set width_enable_gate [driver [pin_net $width_gate ENA]]
set pixel_last [true_output input_unit.beat_last]
loads_within $pixel_last [list [$right_last_gate getName] [$width_enable_gate getName] sequencer.*]
set beat_user_qn [pin_net [register {input_unit.beat_user[0]}] QN]
set config_beat [true_output {input_unit.beat_user[1]}]

set low [add_cell input_unit.column_low OR4x1_ASAP7_75t_L [dict create A [lindex $column_qn 0] \
  B [lindex $column_qn 1] C [lindex $column_qn 2] D [lindex $column_qn 3]]]
set middle [add_cell input_unit.column_middle OR4x1_ASAP7_75t_L [dict create A [lindex $column_qn 4] \
  B [lindex $column_qn 5] C [lindex $column_qn 6] D [lindex $column_qn 7]]]
set high [add_cell input_unit.column_high OR3x1_ASAP7_75t_L [dict create A [lindex $column_qn 8] \
  B [lindex $column_qn 9] C [lindex $column_qn 10]]]
set last_column [add_cell input_unit.last_column NOR3x1_ASAP7_75t_L [dict create A $low B $middle C $high]]
# not a start of frame: beat_user[0] low or beat_user[1] high
set full_line [add_cell input_unit.full_line OA21x2_ASAP7_75t_L [dict create A1 $beat_user_qn \
  A2 $config_beat B $last_column]]
set beat_last [split_driver $pixel_last input_unit.beat_last_true]
add_cell input_unit.pixel_last OR2x2_ASAP7_75t_L [dict create A $beat_last B $full_line] $pixel_last

# A closing beat held behind the previous frame report leaves the pad slots free.
# The sequencer's line_open becomes line_continues. The net names are those of synthesis:
# _1377_ is !closes and _1435_ is !held.
set line_open {}
foreach iterm [[pin_net [register input_unit.frame_open] QN] getITerms] {
  if {![$iterm isInputSignal]} continue
  set gate [$iterm getInst]
  if {![string match NOR2* [[$gate getMaster] getName]]} continue
  foreach load [[pin_net $gate Y] getITerms] {
    if {[string match sequencer.* [[$load getInst] getName]]} { set line_open [pin_net $gate Y] }
  }
}
if {$line_open eq {}} { error "ECO: no line_open net into the sequencer" }
set not_closing [synthesized_net input_unit._1377_ AO21x1_*]
set not_held [synthesized_net input_unit._1435_ AO32x1_*]
set beat_valid_qn [pin_net [register input_unit.beat_valid] QN]
set line_continues [add_cell input_unit.line_continues OA31x2_ASAP7_75t_L [dict create A1 $beat_valid_qn \
  A2 $not_closing A3 $not_held B1 $line_open]]
foreach iterm [$line_open getITerms] {
  if {[$iterm isInputSignal] && [string match sequencer.* [[$iterm getInst] getName]]} {
    move_input $iterm $line_continues
  }
}

# Change B: both histogram banks are cleared after the first frame report that follows a cut scan
# counts_left runs on the histogram's gated clock, as clearing does, and clear_request on the free
# clock, as clock_en does, so that a frame report wakes the gate.
set clearing [register histogram.clearing]
set clock_enable [register histogram.clock_en]
set reset_qn [pin_net [register sequencer.histogram_reset] QN]
set push_qn [pin_net [register winner.res_push] QN]
set last_qn [pin_net [register winner.res_last] QN]
set report_done_qn [pin_net [register monitor.frame_report_done] QN]
set multiplying [true_output histogram.multiplying]
set reading [true_output histogram.reading]
set clearing_true [true_output histogram.clearing]

# A new register gets its clock and scan pins once it has a place (below).
proc add_register {name master} {
  set lib_master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $::block $lib_master $name]
  set output [odb::dbNet_create $::block "[regsub {\$.*} $name {}]_qn"]
  [$inst findITerm QN] connect $output
  mark $output
  lappend ::added $inst
  return $inst
}

# The new registers take the cell names that synthesis of the patched RTL gave them, so that the
# equivalence checks pair them by name.
set synthesized [read [set channel [open $::env(ECO_NETLIST)]]][close $channel]
proc synthesized_name {rtl_name} {
  set pattern [format {\\(%s\$\S+)\s} [string map {. \\.} $rtl_name]]
  if {![regexp $pattern $::synthesized -> name]} { error "ECO: the patched netlist has no register $rtl_name" }
  return $name
}

set counts_left [add_register [synthesized_name histogram.counts_left] SDFHx1_ASAP7_75t_L]
set clear_request [add_register [synthesized_name histogram.clear_request] SDFHx1_ASAP7_75t_L]
set counts_left_qn [pin_net $counts_left QN]
set clear_request_qn [pin_net $clear_request QN]

set line_end [add_cell histogram.line_end NOR2x1_ASAP7_75t_L [dict create A $push_qn B $last_qn]]
set scan_cut [add_cell histogram.scan_cut OA21x2_ASAP7_75t_L [dict create A1 $multiplying A2 $reading B $line_end]]
set request [add_cell histogram.clear_request INVx1_ASAP7_75t_L [dict create A $clear_request_qn]]
set counts_kept [add_cell histogram.counts_kept NOR2x1_ASAP7_75t_L [dict create A $counts_left_qn B $request]]
set counts_next [add_cell histogram.counts_next OA21x2_ASAP7_75t_L [dict create A1 $scan_cut A2 $counts_kept \
  B $reset_qn]]
[$counts_left findITerm D] connect $counts_next
set report_cut [add_cell histogram.report_after_cut NOR2x1_ASAP7_75t_L [dict create A $report_done_qn \
  B $counts_left_qn]]
set request_waits [add_cell histogram.request_waits NOR2x1_ASAP7_75t_L [dict create A $clear_request_qn \
  B $clearing_true]]
set request_next [add_cell histogram.request_next OA21x2_ASAP7_75t_L [dict create A1 $report_cut \
  A2 $request_waits B $reset_qn]]
[$clear_request findITerm D] connect $request_next

# No bank read is issued while a clear runs.
set clearing_qn [pin_net $clearing QN]
set bump_read_d [[register histogram.bump_read] findITerm D]
set bump_next [add_cell histogram.bump_read_next AND2x2_ASAP7_75t_L [dict create A [$bump_read_d getNet] B $clearing_qn]]
move_input $bump_read_d $bump_next
set scan_read [synthesized_net histogram._0621_ AND3x1_*]
set scan_read_before [split_driver $scan_read histogram.scan_read_any]
add_cell histogram.scan_read AND2x2_ASAP7_75t_L [dict create A $scan_read_before B $clearing_qn] $scan_read

set clearing_d [$clearing findITerm D]
set clearing_next [add_cell histogram.clearing_next OR2x2_ASAP7_75t_L [dict create A [$clearing_d getNet] B $request]]
move_input $clearing_d $clearing_next
set enable_d [$clock_enable findITerm D]
set enable_next [add_cell histogram.clock_enable_next OR2x2_ASAP7_75t_L [dict create A [$enable_d getNet] B $request]]
move_input $enable_d $enable_next


# Placement
# Each new cell aims at the mean place of the old cells it connects to, or of the new ones where
# it has none, and takes the nearest space that fillers give up. No other cell moves.
proc neighbours {inst} {
  set cells {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getMTerm] getName] ni {SE SI}} { lappend cells [$other getInst] }
    }
  }
  return $cells
}

proc mean_place {cells} {
  set x 0.0
  set y 0.0
  foreach cell $cells {
    lassign [$cell getLocation] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  list [expr {round($x / [llength $cells])}] [expr {round($y / [llength $cells])}]
}

set placed {}
set waiting $added
while {[llength $waiting]} {
  set next {}
  foreach inst $waiting {
    set old {}
    set new {}
    foreach cell [neighbours $inst] {
      if {$cell ni $added} { lappend old $cell } elseif {$cell in $placed} { lappend new $cell }
    }
    if {[llength $old] == 0} { set old $new }
    if {[llength $old] == 0} { lappend next $inst; continue }
    $inst setLocation {*}[mean_place $old]
    $inst setPlacementStatus PLACED
    lappend placed $inst
  }
  if {[llength $next] == [llength $waiting]} { error "ECO: [llength $next] new cells have no placed neighbour" }
  set waiting $next
}

# Fillers by row, west to east
set row_fillers {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend row_fillers $y [list $x [[$inst getBBox] xMax] $inst]
}
dict for {y fillers} $row_fillers { dict set row_fillers $y [lsort -integer -index 0 $fillers] }
set rows {}
foreach row [$block getRows] { dict set rows [[$row getBBox] yMin] $row }

# Room for a new cell: the nearest run of abutting fillers, in a row within 2 um of its place,
# that is as wide as the cell. The fillers that it covers go, and the cell takes their place.
proc make_room {inst} {
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  set best {}
  dict for {row_y fillers} $::row_fillers {
    set dy [expr {abs($row_y - $y)}]
    if {$dy > [microns 2.0]} continue
    set site [[[dict get $::rows $row_y] getSite] getWidth]
    set run_start {}
    set run_end {}
    foreach filler [concat $fillers {{{} {} {}}}] {
      lassign $filler filler_x filler_end
      if {$run_end ne {} && $filler_x eq $run_end} {
        set run_end $filler_end
        continue
      }
      if {$run_end ne {} && $run_end - $run_start >= $width} {
        set cell_x [expr {min(max($x, $run_start), $run_end - $width)}]
        set cell_x [expr {$run_start + (($cell_x - $run_start) / $site) * $site}]
        set cost [expr {abs($cell_x - $x) + $dy}]
        if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $cell_x $row_y] }
      }
      set run_start $filler_x
      set run_end $filler_end
    }
  }
  if {$best eq {}} { error "ECO: no room near [$inst getName]" }
  lassign $best cost cell_x row_y
  set kept {}
  set removed 0
  foreach filler [dict get $::row_fillers $row_y] {
    lassign $filler filler_x filler_end filler_inst
    if {$filler_end > $cell_x && $filler_x < $cell_x + $width} {
      odb::dbInst_destroy $filler_inst
      incr removed
    } else {
      lappend kept $filler
    }
  }
  dict set ::row_fillers $row_y $kept
  $inst setOrient [[dict get $::rows $row_y] getOrient]
  $inst setLocation $cell_x $row_y
  $inst setPlacementStatus PLACED
  return $removed
}

set fillers_removed 0
foreach inst $added { incr fillers_removed [make_room $inst] }

# Clock and scan of the new registers
# Each takes the clock leaf, scan enable and chain place of the nearest register on the same
# branch of the tree (the histogram's gate for counts_left, the free clock for clear_request),
# and joins its chain just ahead of it.
proc clock_root {inst} {
  set net [pin_net $inst CLK]
  while 1 {
    set source [driver_or_port $net]
    if {$source eq "port" || [string match ICG* [[$source getMaster] getName]]} { return [list $source [$net getName]] }
    set net [pin_net $source A]
  }
}

proc driver_or_port {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  if {[llength [$net getBTerms]]} { return port }
  error "ECO: net [$net getName] has no driver"
}

proc nearest_register {place root} {
  lassign $place x y
  set best {}
  dict for {name inst} $::registers {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best ne {} && $distance >= [lindex $best 0]} continue
    if {[lindex [clock_root $inst] 0] ne $root} continue
    set best [list $distance $inst]
  }
  lindex $best 1
}

foreach {new sibling} [list $counts_left $clearing $clear_request $clock_enable] {
  set reference [nearest_register [$new getLocation] [lindex [clock_root $sibling] 0]]
  foreach pin {CLK SE} {
    set net [pin_net $reference $pin]
    [$new findITerm $pin] connect $net
    mark $net
  }
  set scan_in [$reference findITerm SI]
  [$new findITerm SI] connect [$scan_in getNet]
  move_input $scan_in [pin_net $new QN]
  puts [format "ECO: %s joins the chain ahead of %s, clock %s" [$new getName] [$reference getName] \
    [[pin_net $reference CLK] getName]]
}
check_placement -verbose -report_file_name $eco_dir/check_placement.txt
puts [format "ECO: %d fillers removed to make room" $fillers_removed]
puts [format "ECO: %d cells added, %d nets with new or moved pins" [llength $added] [dict size $changed_nets]]


# Routing of the changed nets only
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

# The new cells and nets, for the run record
set channel [open $eco_dir/changes.txt w]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $channel [format "%-44s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [to_microns $x] [to_microns $y]]
}
puts $channel "nets with new or moved pins: [dict size $changed_nets]"
foreach name [lsort [dict keys $changed_nets]] { puts $channel "  $name" }
close $channel

save_stage eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set channel [open $eco_dir/summary.txt w]
puts $channel [timing_line "extracted"]
puts $channel [format "ECO: %d cells added, %d fillers removed, %d nets routed again" [llength $added] \
  $fillers_removed [dict size $changed_nets]]
close $channel
