# Timing, size and high-fanout reports of a stage, with the parasitics that the stage has set

set reports $report_folder

report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/worst_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.txt
report_checks -path_delay max -group_path_count 100 -format end > $reports/endpoints.txt

set summary [open $reports/timing.txt w]
puts $summary [format "setup WNS %.1f ps" [sta::worst_slack -max]]
puts $summary [format "setup TNS %.1f ps" [sta::total_negative_slack -max]]
puts $summary [format "hold worst slack %.1f ps" [sta::worst_slack -min]]
puts $summary [format "hold TNS %.1f ps" [sta::total_negative_slack -min]]
close $summary
report_wns
report_tns
report_worst_slack -min

# size and threshold mix
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  set cell_area [expr {$cell_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set summary [open $reports/timing.txt a]
puts $summary [format "die %.2f x %.2f um, core %.2f x %.2f um" [to_microns [$die dx]] [to_microns [$die dy]] \
  [to_microns [$core dx]] [to_microns [$core dy]]]
puts $summary [format "standard cells %d, %.1f um2, SLVT %d (%.1f%%)" $cells $cell_area $slvt [expr {100.0 * $slvt / $cells}]]
close $summary

report_logic_depth_histogram -exclude_buffers -exclude_inverters > $reports/logic_depth.txt
report_design_area

# worst endpoints with their logic depth
proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [get_property $inst ref_name] }

set table [open $reports/top_endpoints.txt w]
puts $table [format "%8s %6s %6s  %-44s %s" slack cells logic startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  set cells 0
  set logic 0
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {![$pin is_driver] || [$pin is_top_level_port]} continue
    incr cells
    if {![is_repeater [$pin instance]]} { incr logic }
  }
  puts $table [format "%8.1f %6d %6d  %-44s %s" [expr {[$path_end slack] * 1e12}] $cells $logic \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}
close $table

# High-fanout registers, counted through buffer trees, with the worst slack through them.
# Scan inputs don't count, since they are shift loads.
proc leaf_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { incr count [leaf_loads [$output getNet]] }
      }
    } elseif {[[$iterm getMTerm] getName] ne "SI"} {
      incr count
    }
  }
  return $count
}

proc through_slack {name pin_name} {
  set pin [get_pins "[string map {\\ {}} $name]/$pin_name"]
  set paths [find_timing_paths -through $pin -path_delay max]
  expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : 1e30}
}

set fanouts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  if {[set net [[$inst findITerm QN] getNet]] eq "NULL"} continue
  dict set fanouts [$inst getName] [leaf_loads $net]
}

set table [open $reports/high_fanout.txt w]
puts $table [format "%8s %8s  %s" fanout slack register]
foreach {name loads} [lrange [lsort -stride 2 -index 1 -integer -decreasing $fanouts] 0 39] {
  puts $table [format "%8d %8.1f  %s" $loads [through_slack $name QN] $name]
}

# the broadcast registers that the plan names, by group
puts $table ""
puts $table [format "%-24s %9s %11s %10s" group registers max_fanout worst_slack]
foreach prefix $broadcast_registers {
  set members [dict filter $fanouts script {name loads} { string match "$prefix*" [string map {\\ {}} $name] }]
  if {![dict size $members]} { error "no register matches $prefix" }
  set worst 1e30
  dict for {name loads} $members { set worst [expr {min($worst, [through_slack $name QN])}] }
  puts $table [format "%-24s %9d %11d %10.1f" $prefix [dict size $members] \
    [tcl::mathfunc::max {*}[dict values $members]] $worst]
}
close $table
