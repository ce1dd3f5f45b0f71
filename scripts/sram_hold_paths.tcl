# Hold buffers on the SRAM paths of a final layout, at one corner (CORNER, DESIGN_DEF or DESIGN_DB,
# SDC, OUT, and optionally SPEF and PATHS from an earlier run)

source [file join [file dirname [info script]] .. flow config.tcl]

set corner $::env(CORNER)
set out_folder $::env(OUT)
file mkdir $out_folder

# libraries of the corner
suppress_message STA 1212
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_${corner}_nldm_2*]] { read_liberty $lib }
foreach kind {AO INVBUF OA SIMPLE} {
  read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${kind}_SLVT_${corner}_nldm_2*]] 0]
  read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${kind}_RVT_${corner}_nldm_2*]] 0]
}
foreach macro $macro_names { read_liberty $lib_dir/$macro.lib }

# layout, parasitics and constraints
if {[info exists ::env(DESIGN_DEF)]} {
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach macro $macro_names { read_lef $platform/lef/$macro.lef }
  read_def $::env(DESIGN_DEF)
} else {
  read_db $::env(DESIGN_DB)
}
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
}
set ::dismon_mode func
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {![info exists ::env(SPEF)]} { estimate_parasitics -placement }

set block [ord::get_db_block]

proc ps {seconds} { expr {$seconds * 1e12} }
proc plain {name} { string map {\\ {}} $name }
proc is_hold_buffer {inst} { string match hold* [$inst getName] }
proc is_macro {inst} { [$inst getMaster] isBlock }

proc pin_group {pin_name} {
  switch -glob -- [lindex [split $pin_name /] end] {
    addr_in* { return address }
    wd_in* { return write_data }
    we_in* { return write_enable }
    ce_in* { return chip_enable }
    rd_out* { return read_data }
    default { return other }
  }
}

# Chains of hold buffers: the pins they feed and the pin that drives them
proc chain_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_hold_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend sinks {*}[chain_sinks $output] }
    } else {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks $bterm }
  }
  return $sinks
}

proc chain_source {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_hold_buffer $inst]} { return [chain_source [[$inst findITerm A] getNet]] }
    return $iterm
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

# Clock gate nearest the clock port on the way to a register, or "free"
proc clock_root {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { return none }
  set net [$clock_pin getNet]
  set root free
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return $root }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set root [plain [$driver getName]]
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
}

# Rising clock arrival at a pin, early (min) or late (max)
proc clock_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set time ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "*(clock prop*" [$path tag]]} continue
    set arrival [ps [$path arrival]]
    if {$time eq "" || ($side eq "min" && $arrival < $time) || ($side eq "max" && $arrival > $time)} { set time $arrival }
  }
  $paths finish
  return $time
}

proc mid_arrival {pin} {
  set early [clock_arrival $pin min]
  set late [clock_arrival $pin max]
  if {$early eq "" || $late eq ""} { return "" }
  expr {($early + $late) / 2.0}
}

proc clock_pin_of {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin name] in {CLK clk}} { return $pin }
  }
}

proc mean {values} {
  if {![llength $values]} { return "" }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Figures of one hold path: clock arrivals at both ends, hold requirement, slack, and the hold
# buffers on it with the delay they add from the first buffer's input to the last one's load.
proc path_figures {end} {
  set buffers {}
  set in_chain 0
  set chain_delay 0.0
  set macro_pin ""
  foreach point [get_property $end points] {
    set pin [$point pin]
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[is_hold_buffer $inst]} {
      if {!$in_chain} {
        set chain_start [ps [$point arrival]]
        set in_chain 1
      }
      lappend buffers [$inst getName]
    } elseif {$in_chain} {
      set chain_delay [expr {$chain_delay + [ps [$point arrival]] - $chain_start}]
      set in_chain 0
    }
    if {[is_macro $inst] && [lindex [split [get_full_name $pin] /] end] ne "clk"} { set macro_pin [get_full_name $pin] }
  }
  set required [ps [$end data_required_time]]
  set capture [ps [$end target_clk_delay]]
  set margin [ps [$end margin]]
  set slack [ps [$end slack]]
  set start_cell [[get_property $end startpoint] instance]
  set launch_pin [clock_pin_of $start_cell]
  dict create start [get_full_name [get_property $end startpoint]] end [get_full_name [get_property $end endpoint]] \
    launch_clock [clock_arrival $launch_pin min] capture_clock $capture hold $margin \
    uncertainty_less_crpr [expr {$required - $capture - $margin}] slack $slack buffers [lsort -unique $buffers] \
    chain_delay $chain_delay unbuffered [expr {$slack - $chain_delay}] macro_pin $macro_pin
}

# Classes as the flow's hold report keeps them: scan-in, port, SRAM, other. Each SRAM buffer is
# placed by the macro pin at the end of the shortest path through the first pin its chain feeds.
set class_counts {}
set sram_buffers {}
set chains {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  set sinks [chain_sinks [[$inst findITerm Y] getNet]]
  set source [chain_source [[$inst findITerm A] getNet]]
  set class ""
  foreach sink $sinks {
    if {[string match *dbBTerm* $sink]} {
      set class port
      break
    }
    if {[[$sink getMTerm] getName] eq "SI" || [string match scan_lockup_* [[$sink getInst] getName]]} {
      set class scan-in
      break
    }
  }
  if {$class eq "" && [llength $sinks]} {
    set sink [lindex $sinks 0]
    set through [get_pins [plain [[$sink getInst] getName]]/[[$sink getMTerm] getName]]
    set ends [find_timing_paths -path_delay min -through $through]
    set class other
    if {[llength $ends]} {
      set end [lindex $ends 0]
      set start_pin [get_property $end startpoint]
      set end_pin [get_property $end endpoint]
      if {[$start_pin is_top_level_port] || [$end_pin is_top_level_port] || [string match *dbBTerm* $source]} {
        set class port
      } else {
        set launch [sta::sta_to_db_inst [$start_pin instance]]
        set capture [sta::sta_to_db_inst [$end_pin instance]]
        if {[is_macro $launch] || [is_macro $capture]} {
          set class sram
          set figures [path_figures $end]
          if {[is_macro $capture]} {
            set macro [plain [$capture getName]]
            set master [[$capture getMaster] getName]
            set direction into
            set register $launch
          } else {
            set macro [plain [$launch getName]]
            set master [[$launch getMaster] getName]
            set direction out
            set register $capture
          }
          set group [pin_group [dict get $figures macro_pin]]
          dict set sram_buffers [$inst getName] [list $macro $master \
            $group $direction [dict get $figures start] [dict get $figures end] [dict get $figures macro_pin] \
            [get_full_name $through] [clock_root $register]]
          dict set chains [dict get $figures buffers] [list $macro $group $direction [get_full_name $through] $figures]
        }
      }
    }
  }
  if {$class eq ""} { set class other }
  dict incr class_counts $class
}
puts "Hold buffers by class at $corner: $class_counts"

# macro instances by name, with their master
set macros {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} { dict set macros [plain [$inst getName]] [[$inst getMaster] getName] }
}
set macros [lsort -stride 2 -index 0 $macros]
set groups {address write_data write_enable chip_enable read_data}

# buffer counts by macro, pin group and direction
set counts {}
set channel [open $out_folder/buffers_$corner.tsv w]
puts $channel "buffer\tmacro\tgroup\tdirection\tstartpoint\tendpoint\tmacro_pin\tthrough\tregister_clock_root"
dict for {buffer row} $sram_buffers {
  lassign $row macro master group direction
  dict incr counts [list $macro $group]
  dict incr counts [list $macro $direction]
  dict incr counts [list $master $group]
  dict incr counts [list all $group]
  dict incr counts [list all $direction]
  puts $channel [join [concat [list [plain $buffer] $macro] [lrange $row 2 end]] \t]
}
close $channel

proc count {key} {
  upvar counts counts
  expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}

set channel [open $out_folder/counts_$corner.txt w]
puts $channel "hold buffers by class: $class_counts"
puts $channel "SRAM buffers: [dict size $sram_buffers]"
puts $channel ""
puts $channel [format "%-36s %-16s %7s %10s %12s %11s %9s %5s %4s %5s" macro master address write_data write_enable \
  chip_enable read_data into out total]
set columns [concat $groups into out]
foreach {macro master} [concat $macros {fakeram_256x128 {} fakeram7_256x32 {} all {}}] {
  set row [lmap column $columns { count [list $macro $column] }]
  puts $channel [format "%-36s %-16s %7d %10d %12d %11d %9d %5d %4d %5d" $macro $master {*}$row \
    [expr {[lindex $row end-1] + [lindex $row end]}]]
}
close $channel

# Representative paths: the longest chain of each of the largest groups, or the paths of PATHS
set chosen {}
if {[info exists ::env(PATHS)]} {
  set channel [open $::env(PATHS)]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] macro group start end through
    lappend chosen [list $macro $group $start $end $through]
  }
  close $channel
} else {
  set ranked {}
  foreach macro [dict keys $macros] {
    foreach group $groups {
      if {[count [list $macro $group]]} { lappend ranked [list $macro $group [count [list $macro $group]]] }
    }
  }
  set ranked [lsort -integer -decreasing -index 2 [lsort -index 0 $ranked]]

  # the largest group of each pin group first, then the next largest
  set picked {}
  foreach entry $ranked {
    if {[lindex $entry 1] ni [lmap one $picked { lindex $one 1 }]} { lappend picked $entry }
  }
  foreach entry $ranked {
    if {[llength $picked] < 6 && $entry ni $picked} { lappend picked $entry }
  }
  foreach entry [lrange $picked 0 5] {
    lassign $entry macro group
    set best ""
    dict for {buffers entry} $chains {
      lassign $entry chain_macro chain_group direction through figures
      if {$chain_macro ne $macro || $chain_group ne $group} continue
      set candidate [list [llength $buffers] [dict get $figures end] [dict get $figures start] $through]
      if {$best eq "" || [lindex $candidate 0] > [lindex $best 0] ||
          ([lindex $candidate 0] == [lindex $best 0] && [string compare [lindex $candidate 1] [lindex $best 1]] < 0)} {
        set best $candidate
      }
    }
    lappend chosen [list $macro $group [lindex $best 2] [lindex $best 1] [lindex $best 3]]
  }
}

set channel [open $out_folder/paths_$corner.tsv w]
puts $channel [join {macro group startpoint endpoint through launch_clock capture_clock hold uncertainty_less_crpr \
  slack buffers chain_delay unbuffered_slack} \t]
foreach entry $chosen {
  lassign $entry macro group start end through
  set ends [find_timing_paths -path_delay min -from [get_pins $start] -through [get_pins $through] -to [get_pins $end]]
  if {![llength $ends]} {
    puts $channel [join [list $macro $group $start $end $through] \t]
    continue
  }
  set figures [path_figures [lindex $ends 0]]
  set row [list $macro $group $start $end $through]
  foreach key {launch_clock capture_clock hold uncertainty_less_crpr slack} { lappend row [format %.1f [dict get $figures $key]] }
  lappend row [llength [dict get $figures buffers]] [format %.1f [dict get $figures chain_delay]] \
    [format %.1f [dict get $figures unbuffered]]
  puts $channel [join $row \t]
}
close $channel
set channel [open $out_folder/paths_$corner.txt w]
puts $channel "Representative SRAM hold paths at $corner"
close $channel
foreach entry $chosen {
  lassign $entry macro group start end through
  report_checks -path_delay min -from [get_pins $start] -through [get_pins $through] -to [get_pins $end] \
    -format full_clock_expanded -digits 1 >> $out_folder/paths_$corner.txt
}

# Clock arrivals at each macro clock pin, against all registers and the registers at its SRAM paths
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[regexp {^(SDF|DFF)} [get_property [$pin instance] ref_name]]} { lappend register_pins $pin }
}
set register_arrivals [lmap pin $register_pins { mid_arrival $pin }]
set register_mean [mean $register_arrivals]

set channel [open $out_folder/clock_$corner.txt w]
puts $channel [format "registers %d, clock arrival min %.1f mean %.1f max %.1f ps" [llength $register_pins] \
  [tcl::mathfunc::min {*}$register_arrivals] $register_mean [tcl::mathfunc::max {*}$register_arrivals]]
puts $channel ""
puts $channel [format "%-36s %8s %8s %8s %10s %10s %10s %10s %8s  %s" macro early late mid off_mean \
  feeding_mean buffered_mean capture_mean buffers "clock feed"]
foreach macro [dict keys $macros] {
  set clock_pin [get_pins $macro/clk]
  set early [clock_arrival $clock_pin min]
  set late [clock_arrival $clock_pin max]
  set mid [expr {($early + $late) / 2.0}]

  # registers behind the macro's inputs and ahead of its read data
  set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
  set feeding {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[$pin is_top_level_port]} continue
    set register_clock [get_pins -quiet -of_objects [$pin instance] -filter "name == CLK"]
    if {[llength $register_clock]} { dict set feeding [get_full_name $register_clock] [mid_arrival $register_clock] }
  }
  set capturing {}
  foreach pin [get_fanout -from [get_pins $macro/rd_out*] -endpoints_only] {
    if {[$pin is_top_level_port]} continue
    set register_clock [get_pins -quiet -of_objects [$pin instance] -filter "name == CLK"]
    if {[llength $register_clock]} { dict set capturing [get_full_name $register_clock] [mid_arrival $register_clock] }
  }
  set buffered {}
  set buffer_total 0
  dict for {buffer row} $sram_buffers {
    lassign $row buffer_macro master group direction start
    if {$buffer_macro ne $macro} continue
    incr buffer_total
    if {$direction eq "into"} {
      set register_clock [get_pins -quiet -of_objects [[get_pins $start] instance] -filter "name == CLK"]
      if {[llength $register_clock]} { dict set buffered [get_full_name $register_clock] [mid_arrival $register_clock] }
    }
  }

  # the leaf that feeds the macro's own clock buffer, and the buffers above it
  set clock_net [[[sta::sta_to_db_inst [get_cells $macro]] findITerm clk] getNet]
  set feed ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set input_net [[$driver findITerm A] getNet]
      set levels 0
      set net $input_net
      while {1} {
        set upper ""
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set upper [$term getInst] } }
        if {$upper eq ""} break
        incr levels
        set net [[$upper findITerm [expr {[string match ICG* [[$upper getMaster] getName]] ? "CLK" : "A"}]] getNet]
      }
      set driver_output [get_pins [plain [$driver getName]]/Y]
      set wire [expr {$late - [clock_arrival $driver_output max]}]
      set feed [format "%s from %s, %d cells below the port, %.1f ps buffer to pin" [plain [$driver getName]] \
        [plain [$input_net getName]] $levels $wire]
    }
  }
  set row [list $macro [format %.1f $early] [format %.1f $late] [format %.1f $mid] [format %+.1f [expr {$mid - $register_mean}]]]
  foreach table [list $feeding $buffered $capturing] {
    set value [mean [dict values $table]]
    lappend row [expr {$value eq "" ? "-" : [format %.1f $value]}]
  }
  puts $channel [format "%-36s %8s %8s %8s %10s %10s %10s %10s %8d  %s" {*}$row $buffer_total $feed]
}
close $channel

# SRAM paths' worst slacks at this corner, per macro: inputs by pin group, and read data
set channel [open $out_folder/slacks_$corner.txt w]
puts $channel [format "%-36s %-6s %-13s %10s %10s" macro side pins worst_ps paths_below_0]
foreach macro [dict keys $macros] {
  foreach side {max min} {
    foreach group $groups {
      set pattern [dict get {address addr_in* write_data wd_in* write_enable we_in* chip_enable ce_in* read_data rd_out*} $group]
      set pins [get_pins -quiet $macro/$pattern]
      if {![llength $pins]} continue
      if {$group eq "read_data"} {
        set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 100000 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -path_delay $side -to $pins -group_path_count 100000 -endpoint_path_count 1]
      }
      set slacks [lmap end $ends { ps [$end slack] }]
      set worst [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}]
      set failing [llength [lsearch -all -inline -regexp $slacks {^-}]]
      puts $channel [format "%-36s %-6s %-13s %10s %10d" $macro $side $group $worst $failing]
    }
  }
}
close $channel

# Buffers that an earlier macro clock would make needless: each chain keeps as many of its
# buffers as its slack without them, moved by the shift, still needs to reach the flow's hold
# margin at the chain's mean delay per buffer. An earlier macro clock earns hold slack on inputs
# and costs it on read data. A negative shift is a later macro clock.
set channel [open $out_folder/chains_$corner.tsv w]
puts $channel [join {macro group direction endpoint buffers slack chain_delay unbuffered_slack} \t]
dict for {buffers entry} $chains {
  lassign $entry macro group direction through figures
  puts $channel [join [list $macro $group $direction [dict get $figures end] [llength $buffers] \
    [format %.1f [dict get $figures slack]] [format %.1f [dict get $figures chain_delay]] \
    [format %.1f [dict get $figures unbuffered]]] \t]
}
close $channel

set channel [open $out_folder/shift_$corner.txt w]
puts $channel [format "%-10s %10s %10s %10s" earlier_ps chains needed kept_buffers]
set total_buffers [tcl::mathop::+ {*}[lmap {buffers entry} $chains { llength $buffers }]]
foreach shift {-40 -30 -20 -10 0 10 20 30 40 50 60 80 100} {
  set kept 0
  set needing 0
  dict for {buffers entry} $chains {
    lassign $entry macro group direction through figures
    set gain [expr {$direction eq "into" ? $shift : -$shift}]
    set short [expr {$hold_margin - ([dict get $figures unbuffered] + $gain)}]
    if {$short <= 0} continue
    incr needing
    set per_buffer [expr {[dict get $figures chain_delay] / max(1, [llength $buffers])}]
    incr kept [expr {min([llength $buffers], int(ceil($short / max($per_buffer, 1.0))))}]
  }
  puts $channel [format "%-10s %10d %10d %10d of %d" $shift [dict size $chains] $needing $kept $total_buffers]
}
close $channel
# Worst hold slack of the read paths, from each macro's clock through its read data
set channel [open $out_folder/read_paths_$corner.txt w]
puts $channel [format "%-36s %10s  %s" macro hold_slack endpoint]
foreach macro [dict keys $macros] {
  set paths [find_timing_paths -path_delay min -from [get_pins $macro/clk] -group_path_count 1]
  if {![llength $paths]} { error "no read path from $macro" }
  set path [lindex $paths 0]
  puts $channel [format "%-36s %10.1f  %s" $macro [ps [$path slack]] [get_full_name [[$path vertex] pin]]]
}
close $channel

puts "Tables in $out_folder"
