# Power recovery on the routed database: logic moves to slower threshold voltages where setup allows

set stage_corners {slow fast}
set recovery_stage 1
source [file join [file dirname [info script]] setup.tcl]
load_stage eco

# The database keeps only the cell libraries that the layout was built with, so the RVT view
# must be read again before any cell can take it.
foreach lef $cell_lefs {
  if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} { read_lef -library $lef }
}

# Setup is judged as fill and sign-off judge it, with the SDC's driving cells on the inputs, which
# is stricter on the input paths than the ECO stage's view of the hand-off (about 10 ps on rst_n).
# Slower cells only add delay, so hold gains in either view.
read_constraints_after_tree func
set_estimates

# A change of master within one footprint moves no wire, so the routed extraction stays valid.
set spef $flow_dir/eco/$design.spef
if {![file exists $spef]} { set spef $flow_dir/route/$design.spef }
foreach timing_corner $stage_corners {
  read_spef -corner $timing_corner $spef
}

# Measures of the whole block
proc leakage {timing_corner} {
  # design_power gives internal, switching, leakage and total power of the whole block, then of
  # the sequential, combinational, clock and macro groups.
  set power [sta::design_power [sta::find_scene $timing_corner]]
  lmap index {2 6 10 14} {
    expr {([lindex $power $index] - ($index == 2 ? [lindex $power 18] : 0.0)) * 1e3}
  }
}

proc threshold_mix {} {
  set mix {SL 0 L 0 R 0 cells 0 area 0.0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
    dict incr mix cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} { dict incr mix $vt }
    dict set mix area [expr {[dict get $mix area] + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  }
  return $mix
}

proc corner_line {label} {
  set line [format "%-14s setup WNS %7.1f ps at slow, hold worst %7.1f ps at fast, slew and load misses %d/%d" $label \
    [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $line
  return $line
}

set summary [list [timing_line "before"] [corner_line "before"]]
set leakage_before [dict create slow [leakage slow] fast [leakage fast]]
set mix_before [threshold_mix]
set setup_before [sta::worst_slack -max]

# The swaps are judged with scan_en free, as the ECO stage repairs. The case analysis would leave
# the scan enable tree untimed, and its slews unchecked, so that all of it would go to RVT and lose
# the slack that the earlier stages gave it at the functional clock.
unset_case_analysis [get_ports scan_en]
set free_before [corner_line "scan_en free"]
set hold_before [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
set electrical_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# Candidates
# Every logic cell with an output pin may change, except what the clock, the ports, the scan
# chains and the spare pool need as it is.
set block [ord::get_db_block]
set clock_cells {}
foreach pin [get_pins -of_objects [get_cells *]] {
  if {[sta::is_clock $pin]} { dict set clock_cells [get_full_name [$pin instance]] 1 }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] { dict set clock_cells [[$iterm getInst] getName] 1 }
}

set outputs {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
  dict lappend outputs [get_full_name [$pin instance]] $pin
}

proc footprint {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [$mterm getIoType] [lsort $shapes]]
  }
  # The threshold voltage is drawn as an implant obstruction, which the router never sees.
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
    lappend obstructions [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  list [$master getWidth] [$master getHeight] [lsort -index 0 $pins] [lsort $obstructions]
}

# Timing arcs of a Liberty cell, for comparing its views at the corners
proc arc_signature {lib_cell} {
  set arcs {}
  foreach arc_set [$lib_cell timing_arc_sets] {
    set edges [lmap arc [$arc_set timing_arcs] { list [$arc from_edge_name] [$arc to_edge_name] }]
    lappend arcs [list [get_name [$arc_set from]] [get_name [$arc_set to]] [$arc_set role] [$arc_set sdf_cond] \
      [lsort $edges]]
  }
  lsort $arcs
}

# Each master pair is compared once: the same size, pins and routing obstructions, and Liberty
# views with the same arcs at every corner. The kit's fast RVT view of XOR2, XNOR2 and HA adds an
# unconditional arc that the slow view lacks, which the timer refuses when it links such a cell.
set slower {SL L L R}
set twins {}
proc slower_master {master} {
  global twins slower stage_corners
  set name [$master getName]
  if {[dict exists $twins $name]} { return [dict get $twins $name] }
  set twin NULL
  if {[regexp {^(.+)_ASAP7_75t_(SL|L)$} $name -> base vt]} {
    set candidate [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $slower $vt]]
    set views [get_lib_cells -quiet */${base}_ASAP7_75t_[dict get $slower $vt]]
    if {$candidate ne "NULL" && [footprint $candidate] eq [footprint $master] && [llength $views] == [llength $stage_corners]
        && [llength [lsort -unique [lmap view $views { arc_signature $view }]]] == 1} {
      set twin $candidate
    }
  }
  dict set twins $name $twin
  return $twin
}

# Cells on the SRAMs' read paths keep their threshold voltage. The SRAMs' timing views are typical
# only, and on release 2.1's first layout recovery took the worst read path at SS from +157.7 to
# +40.6 ps, which a 30% slower macro would have failed.
set read_path_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set read_data [get_pins -quiet "[string map {\\ {}} [$inst getName]]/rd_out*"]
  foreach cell [get_fanout -from $read_data -only_cells -flat] { dict set read_path_cells [get_full_name $cell] 1 }
}

set candidates {}
set excluded {}
foreach name [lsort [dict keys $outputs]] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {![regexp {_ASAP7_75t_(SL|L)$} [$master getName]]} continue
  if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG|TIE|TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {[dict exists $clock_cells $name]} { dict incr excluded clock; continue }
  if {[$inst isDoNotTouch]} { dict incr excluded dont_touch; continue }
  if {[string match spare_* $name]} { dict incr excluded spare; continue }
  if {[dict exists $read_path_cells $name]} { dict incr excluded sram_read_path; continue }
  if {[slower_master $master] eq "NULL"} { dict incr excluded footprint; continue }
  dict set candidates $name $inst
}
puts "recover: [dict size $candidates] candidate cells, left as they are: $excluded"

# Swaps and their checks
proc through_slack {name {min_max max}} {
  set slack 1e30
  foreach pin [dict get $::outputs $name] { set slack [expr {min($slack, [$pin slack $min_max] * 1e12)}] }
  return $slack
}

proc change_master {names vt} {
  foreach name $names {
    set inst [dict get $::candidates $name]
    regexp {^(.+)_ASAP7_75t_} [[$inst getMaster] getName] -> base
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
  }
}

# Cells that drive a pin past its slew or load limit since the swap
proc electrical_misses {names} {
  lassign $::electrical_before slew_misses load_misses
  if {[sta::max_slew_violation_count] <= $slew_misses && [sta::max_capacitance_violation_count] <= $load_misses} {
    return {}
  }
  set misses {}
  foreach name $names {
    foreach pin [dict get $::outputs $name] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators -net $net }
      if {[string match *VIOLATED* $report]} { lappend misses $name }
    }
  }
  return $misses
}

# Setup is held at the guard, a few picoseconds above the target, so that the final stage's own
# extraction of the same wires has room. Hold is held at the flow's margin at the fast corner.
set setup_guard 5.0
set hold_bound [expr {min($hold_margin, $hold_before)}]
set bands {200 100 50 25 12 6 0}
set max_rounds 12

# Swapped cells that now miss the guard, hold or an electrical limit, worst first
proc late_cells {names} {
  global setup_guard hold_bound
  set late {}
  foreach name $names {
    set slack [through_slack $name]
    if {$slack < $setup_guard} { dict set late $name $slack }
  }
  if {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12 < $hold_bound} {
    foreach name $names {
      if {[through_slack $name min] < $hold_bound} { dict set late $name -1e30 }
    }
  }
  foreach name [electrical_misses $names] { dict set late $name -1e30 }
  set order {}
  foreach {name slack} $late { lappend order [list $name $slack] }
  lmap entry [lsort -real -index 1 [lsort -index 0 $order]] { lindex $entry 0 }
}

proc recover_threshold {from to} {
  global candidates setup_guard bands max_rounds
  set pending {}
  foreach name [dict keys $candidates] {
    set master [[dict get $candidates $name] getMaster]
    if {[string match *_ASAP7_75t_$from [$master getName]] && [slower_master $master] ne "NULL"} { lappend pending $name }
  }
  set kept 0
  set refused {}
  foreach band $bands {
    set batch {}
    set waiting {}
    foreach name $pending {
      set slack [through_slack $name]
      if {$slack >= $setup_guard + $band} { lappend batch [list $name $slack] } else { lappend waiting $name }
    }
    set pending $waiting
    set swapped [lmap entry [lsort -real -decreasing -index 1 $batch] { lindex $entry 0 }]
    change_master $swapped $to

    # Paths that fell below the guard give back half of their swapped cells, worst first, until
    # every cell of the batch meets it again.
    for {set round 1} {$round <= $max_rounds} {incr round} {
      set late [late_cells $swapped]
      if {![llength $late]} break
      set count [expr {$round == $max_rounds || [llength $late] <= 2 ? [llength $late] : ([llength $late] + 1) / 2}]
      set undone [lrange $late 0 [expr {$count - 1}]]
      change_master $undone $from
      set gone [dict create {*}[concat {*}[lmap name $undone { list $name 1 }]]]
      set swapped [lmap name $swapped { expr {[dict exists $gone $name] ? [continue] : $name} }]
      lappend refused {*}$undone
    }
    incr kept [llength $swapped]
    puts [format "recover: %s to %s above %3d ps: %5d tried, %5d kept, setup WNS %.1f ps" $from $to $band \
      [llength $batch] [llength $swapped] [sta::worst_slack -max]]
  }

  # Halving gives back more than the paths need, so every cell given back gets one more try on
  # its own, from the most slack down.
  set retry {}
  foreach name $refused {
    set slack [through_slack $name]
    if {$slack >= $setup_guard + 1.0} { lappend retry [list $name $slack] }
  }
  set retried 0
  foreach entry [lsort -real -decreasing -index 1 [lsort -index 0 $retry]] {
    set name [lindex $entry 0]
    change_master [list $name] $to
    if {[llength [late_cells [list $name]]]} { change_master [list $name] $from } else { incr retried }
  }
  puts [format "recover: %s to %s one at a time: %5d tried, %5d kept, setup WNS %.1f ps" $from $to \
    [llength $retry] $retried [sta::worst_slack -max]]
  list [expr {$kept + $retried}] [expr {[llength $refused] - $retried}]
}

set start [clock seconds]
lassign [recover_threshold SL L] slvt_swaps slvt_refused
lassign [recover_threshold L R] lvt_swaps lvt_refused
set swap_seconds [expr {[clock seconds] - $start}]

# Results
set free_after [corner_line "scan_en free"]
set_case_analysis 0 [get_ports scan_en]
set leakage_after [dict create slow [leakage slow] fast [leakage fast]]
set mix_after [threshold_mix]
lappend summary [timing_line "after"] [corner_line "after"] "with scan_en free, before and after:" $free_before $free_after
lappend summary [format "SLVT to LVT: %d cells swapped, %d given back" $slvt_swaps $slvt_refused]
lappend summary [format "LVT to RVT: %d cells swapped, %d given back" $lvt_swaps $lvt_refused]
lappend summary "cells resized: 0 (no smaller cell shares a footprint with a cell in use)"
foreach {label mix} [list before $mix_before after $mix_after] {
  set cells [dict get $mix cells]
  lappend summary [format "%-6s standard cells %d, %.1f um2: SLVT %d (%.1f%%), LVT %d (%.1f%%), RVT %d (%.1f%%)" \
    $label $cells [dict get $mix area] [dict get $mix SL] [expr {100.0 * [dict get $mix SL] / $cells}] \
    [dict get $mix L] [expr {100.0 * [dict get $mix L] / $cells}] [dict get $mix R] [expr {100.0 * [dict get $mix R] / $cells}]]
}
foreach timing_corner $stage_corners {
  foreach {label values} [list before [dict get $leakage_before $timing_corner] after [dict get $leakage_after $timing_corner]] {
    lappend summary [format "%-6s leakage at %s: standard cells %.4f mW (flops %.4f, logic %.4f, clock tree %.4f)" \
      $label $timing_corner {*}$values]
  }
  set before [lindex [dict get $leakage_before $timing_corner] 0]
  set after [lindex [dict get $leakage_after $timing_corner] 0]
  lappend summary [format "standard-cell leakage at %s %+.1f%%" $timing_corner [expr {100.0 * ($after - $before) / $before}]]
}
lappend summary [format "swaps took %d s" $swap_seconds]

set channel [open $flow_dir/recover/summary.txt w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]

if {[sta::worst_slack -max] < min($setup_before, 0.0) || [sta::worst_slack_scene [sta::find_scene fast] min] * 1e12 < $hold_bound} {
  error "power recovery left setup or hold below its bound"
}

save_stage recover
