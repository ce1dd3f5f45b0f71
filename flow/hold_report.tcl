# Hold buffers by path class and by the clock branches at their ends
#
# Classes: scan-in hops (the buffer chain ends on a scan input or a lockup latch), the window's
# rotation (window register to window register), port paths (from an input port or to an output
# port), SRAM pins (from or to a macro) and other. A chain of hold buffers is followed down to the pins it feeds and up to the
# pin that drives it; a buffer that feeds several classes counts in the first of that order.

set block [ord::get_db_block]

proc is_hold_buffer {inst} { string match hold* [$inst getName] }
proc is_register {inst} { regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName] }

proc hold_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_hold_buffer $inst]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend sinks {*}[hold_sinks [$output getNet]] }
    } else {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks $bterm }
  }
  return $sinks
}

proc hold_source {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_hold_buffer $inst]} { return [hold_source [[$inst findITerm A] getNet]] }
    return $iterm
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

# Clock branch of a register: the root gate that its clock passes (the clock gate nearest the
# clock port), or the free clock, and the leaf net of the tree.
proc clock_root {net} {
  set root free
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return $root }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set root [$driver getName]
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
}

proc clock_branch {inst} {
  if {![is_register $inst]} { return [list none none] }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return [list none none] }
  list [clock_root $net] [$net getName]
}

proc is_window {inst} { string match window.* [string map {\\ {}} [$inst getName]] }

# Ends of the shortest path through a pin, from timing: each an instance, or "port"
proc path_ends {sink} {
  set name [string map {\\ {}} [[$sink getInst] getName]]/[[$sink getMTerm] getName]
  set paths [find_timing_paths -path_delay min -through [get_pins $name]]
  if {![llength $paths]} { return [list "" ""] }
  set ends {}
  foreach point [list [[lindex $paths 0] startpoint] [[lindex $paths 0] endpoint]] {
    if {[$point is_top_level_port]} {
      lappend ends port
    } else {
      lappend ends [[ord::get_db_block] findInst [get_full_name [$point instance]]]
    }
  }
  return $ends
}

set counts {}
set branch_counts {}
set leaf_counts {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  incr total
  set sinks [hold_sinks [[$inst findITerm Y] getNet]]
  set source [hold_source [[$inst findITerm A] getNet]]
  set class ""
  set launch ""
  set capture ""
  foreach sink $sinks {
    if {[string match *dbBTerm* $sink]} {
      set class port
      break
    }
    set sink_inst [$sink getInst]
    if {[[$sink getMTerm] getName] eq "SI" || [string match scan_lockup_* [$sink_inst getName]]} {
      set class scan-in
      set capture $sink_inst
      if {$source ne "" && ![string match *dbBTerm* $source]} { set launch [$source getInst] }
      break
    }
  }
  if {$class eq "" && [llength $sinks]} {
    lassign [path_ends [lindex $sinks 0]] launch capture
    if {$capture eq "" || $capture eq "NULL"} { set capture [[lindex $sinks 0] getInst] }
    if {$launch eq "port" || $capture eq "port" || ($source ne "" && [string match *dbBTerm* $source])} {
      set class port
    } elseif {[[$capture getMaster] isBlock] || ($launch ne "" && $launch ne "NULL" && [[$launch getMaster] isBlock])} {
      set class sram
    } elseif {$launch ne "" && $launch ne "NULL" && [is_window $launch] && [is_window $capture]} {
      set class window
    } else {
      set class other
    }
  }
  if {$class eq ""} { set class other }
  dict incr counts $class

  if {$class ne "port" && $launch ne "" && $launch ne "NULL" && $capture ne ""} {
    lassign [clock_branch $launch] launch_root launch_leaf
    lassign [clock_branch $capture] capture_root capture_leaf
    if {$launch_root ne "none" && $capture_root ne "none"} {
      dict incr branch_counts [list $class $launch_root $capture_root]
      dict incr leaf_counts [list $class [expr {$launch_leaf eq $capture_leaf ? "same" : "different"}]]
    }
  }
}

set channel [open $report_folder/hold_buffers.txt w]
puts $channel "hold buffers: $total"
puts $channel ""
puts $channel [format "%-10s %7s %11s %16s" class buffers "same leaf" "different leaf"]
foreach class {scan-in window port sram other} {
  set row {}
  foreach key [list $class [list $class same] [list $class different]] table [list $counts $leaf_counts $leaf_counts] {
    lappend row [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
  }
  puts $channel [format "%-10s %7d %11d %16d" $class {*}$row]
}
puts $channel ""
puts $channel [format "%-10s %-28s %-28s %7s" class "launch root" "capture root" buffers]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $branch_counts] {
  lassign $key class launch capture
  puts $channel [format "%-10s %-28s %-28s %7d" $class [string map {\\ {}} $launch] [string map {\\ {}} $capture] $count]
}
close $channel
puts "Hold buffers: $total, by class $counts"
