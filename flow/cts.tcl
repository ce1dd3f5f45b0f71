# Clock tree: one tree from clk through the root gates, then repair at both corners

set stage_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_stage place
read_constraints func
set_estimates

set block [ord::get_db_block]

# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers. Their clock pins are taken off while the tree is built and hung on it afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set sram_clocks [$inst getName] [$pin getNet]
  $pin disconnect
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

proc is_register {inst} { regexp {^(SDF|DFF)} [[$inst getMaster] getName] }
proc is_clock_buffer {inst} { regexp {^BUF} [[$inst getMaster] getName] }

# Nets of the tree below a net, through buffers only, that clock registers.
proc register_leaves {net} {
  set leaves {}
  set clocks_registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      set clocks_registers 1
    } elseif {[is_clock_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[register_leaves [$output getNet]]
        }
      }
    }
  }
  if {$clocks_registers} { lappend leaves $net }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "[$net getName] has no driver"
}

# Arrival of the rising clock edge at a pin at the slow corner, midway between early and late
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clock arrival at $pin" }
  expr {($early + $late) / 2.0}
}

# SRAM clocks. Every clock pin sits at the top of its SRAM, about 85 um from the nearest row, so
# each SRAM gets a buffer of its own at the foot of its channel. The buffer is fed from the level
# of its gated tree, near it, at which the SRAM's arrival comes closest to the registers' mean.
estimate_parasitics -placement
set register_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[regexp {^(SDF|DFF)} [get_property [$pin instance] ref_name]]} { lappend register_arrivals [clock_arrival $pin] }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "Clock: mean register arrival %.1f ps at the slow corner" $mean_arrival]

set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
dict for {name net} $sram_clocks {
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  foreach leaf [register_leaves $net] {
    lassign [[driver_of $leaf] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} { error "no register leaf under [$net getName] for $name" }

  set buffer [odb::dbInst_create $block $sram_buffer_master "$name.clock_buffer"]
  $buffer setLocation $x [expr {[[$sram getBBox] yMin] - [microns $macro_halo_south]}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "$name.clock"]
  [$buffer findITerm Y] connect $output
  $pin connect $output
  set input [$buffer findITerm A]

  # Candidates from the leaf up to the first buffer below the root gate. The gate's own output
  # net is left out: a wire from the clock pin up to an SRAM's channel there loads the whole
  # branch, and in run r05 it made every front-end register 80 ps later than the mean.
  set candidates {}
  set level $nearest
  while {1} {
    set driver [[driver_of $level] getInst]
    if {![is_clock_buffer $driver]} break
    lappend candidates $level
    set level [[$driver findITerm A] getNet]
  }
  if {![llength $candidates]} { lappend candidates $nearest }
  set chosen ""
  foreach candidate $candidates {
    $input connect $candidate
    estimate_parasitics -placement
    set gap [expr {[clock_arrival [get_pins "[string map {\\ {}} $name]/clk"]] - $mean_arrival}]
    if {$chosen eq "" || abs($gap) < abs($chosen_gap)} {
      set chosen $candidate
      set chosen_gap $gap
    }
    $input disconnect
  }
  $input connect $chosen
  set_dont_touch [get_cells [string map {\\ {}} [$buffer getName]]]
  puts [format "Clock: %s fed from %s, %+.1f ps from the mean" $name [$chosen getName] $chosen_gap]
}
detailed_placement

# Scan chains again, leaf by leaf. They were stitched by location before the tree existed, so
# most hops ran between flops on different leaf nets, and each such hop, with no logic in it,
# took hold buffers for the skew between its two leaves. Inside each stretch of a chain between
# lockup latches the flops are now taken one leaf at a time, the leaves and the flops of a leaf
# each in the order of a walk to the nearest one not yet taken, so a chain changes leaf only
# where it passes from one leaf to the next.
proc is_repeater {inst} { regexp {^(BUF|INV)} [[$inst getMaster] getName] }

# Where the chain goes on from a net: the next flop, a lockup latch or the scan output port,
# found directly or through repeaters, with the scan input, latch input or port itself.
proc chain_exit {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list port $bterm $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst $iterm] }
    if {[string match DLL* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} { return [list latch $inst $iterm] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_repeater [$iterm getInst]]} continue
    set found [chain_exit [[[$iterm getInst] findITerm Y] getNet]]
    if {$found ne ""} { return $found }
  }
  return ""
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} { $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName].$pin"] }
  $iterm getNet
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

# Walk from a point through a list of {item point}, always to the nearest item not yet taken.
proc nearest_walk {start entries} {
  set order {}
  set here $start
  while {[llength $entries]} {
    set best 0
    for {set i 1} {$i < [llength $entries]} {incr i} {
      if {[distance $here [lindex $entries $i 1]] < [distance $here [lindex $entries $best 1]]} { set best $i }
    }
    lappend order [lindex $entries $best 0]
    set here [lindex $entries $best 1]
    set entries [lreplace $entries $best $best]
  }
  return $order
}

# The flops next to the scan ports are port registers, whose clock must arrive near the mean:
# the leaf whose arrival is nearest the mean takes that end of the chain.
proc leaf_nearest_mean {by_leaf} {
  set best ""
  dict for {leaf members} $by_leaf {
    set name [string map {\\ {}} [[lindex $members 0] getName]]
    set gap [expr {abs([clock_arrival [get_pins $name/CLK]] - $::mean_arrival)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $leaf
      set best_gap $gap
    }
  }
  return $best
}

# The chain's repeaters may also drive logic, so the stretch's new last flop reaches the latch
# directly, and the scan output through a port buffer of its own.
proc restitch {chain flops entry_net entry_point entry_kind exit_kind exit_pin} {
  set by_leaf {}
  foreach flop $flops { dict lappend by_leaf [[$flop findITerm CLK] getNet] $flop }
  set leaves {}
  dict for {leaf members} $by_leaf {
    set x 0
    set y 0
    foreach flop $members { lassign [location $flop] fx fy; incr x $fx; incr y $fy }
    lappend leaves [list $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]]
  }
  set first {}
  set last {}
  if {$entry_kind eq "port"} { set first [leaf_nearest_mean $by_leaf] }
  if {$exit_kind eq "port"} { set last [leaf_nearest_mean [dict remove $by_leaf {*}$first]] }
  if {$last eq ""} { set last {} }
  set middle [lsearch -all -inline -not -index 0 -exact [lsearch -all -inline -not -index 0 -exact $leaves $first] $last]
  set walk [nearest_walk $entry_point $middle]
  set leaf_order [concat $first $walk $last]
  set order {}
  set here $entry_point
  foreach leaf $leaf_order {
    set members [lmap flop [dict get $by_leaf $leaf] { list $flop [location $flop] }]
    set walk [nearest_walk $here $members]
    lappend order {*}$walk
    set here [location [lindex $walk end]]
  }

  foreach flop $flops { [$flop findITerm SI] disconnect }
  set link $entry_net
  foreach flop $order {
    [$flop findITerm SI] connect $link
    set link [output_net $flop QN]
  }
  set last [lindex $order end]
  if {$exit_kind eq "latch"} {
    set latch [$exit_pin getInst]
    $exit_pin disconnect
    $exit_pin connect $link
    [$latch findITerm CLK] disconnect
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    $latch setLocation {*}[location $last]
  } else {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$buffer findITerm A] connect $link
    [$buffer findITerm Y] connect $port_net
    $exit_pin disconnect
    $exit_pin connect $port_net
    set box [[lindex [$exit_pin getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMax] + [microns 1.0]}]
    $buffer setPlacementStatus PLACED
  }
}

set restitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  set box [[lindex [$scan_in getBPins] 0] getBBox]
  set entry_point [list [$box xMin] [$box yMin]]
  set entry_kind port
  set flops {}
  while {1} {
    set found [chain_exit $net]
    if {$found eq ""} { error "scan chain $chain breaks after [llength $flops] flops at [$net getName]" }
    lassign $found kind stage pin
    if {$kind eq "flop"} {
      if {![llength $flops]} { set entry_net [$pin getNet] }
      lappend flops $stage
      set net [[$stage findITerm QN] getNet]
      continue
    }
    restitch $chain $flops $entry_net $entry_point $entry_kind $kind $pin
    incr restitched [llength $flops]
    if {$kind eq "port"} break
    set flops {}
    set entry_kind latch
    set entry_point [location $stage]
    set net [[$stage findITerm Q] getNet]
  }
}

# repeaters that no longer drive anything
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_repeater $inst]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
    }
  }
}
puts "Scan: $restitched flops restitched by clock leaf"
detailed_placement

# Port budgets now count from the tree's mean arrival. Repair frees scan_en, as placement did,
# so that the shift paths get their hold buffers too.
estimate_parasitics -placement
read_constraints_after_tree func
unset_case_analysis [get_ports scan_en]
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_connect

check_placement -verbose -report_file_name $flow_dir/cts/check_placement.txt
save_stage cts
write_verilog $flow_dir/cts/$design.v

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set report_folder $flow_dir/cts
source [file join [file dirname [info script]] report.tcl]
source scripts/clock_report.tcl
source [file join [file dirname [info script]] hold_report.tcl]
