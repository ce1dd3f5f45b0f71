# Libraries and shared steps of every layout stage

source [file join [file dirname [info script]] config.tcl]
set flow_dir $::env(FLOW_DIR)
set design dismon

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_names { read_lef $platform/lef/$macro.lef }

# LVT gives flops, clock gates and clock buffers; SLVT only logic. Stages from the clock tree
# on set stage_corners to time hold at the fast corner in the same session.
if {![info exists stage_corners]} { set stage_corners {slow} }
if {[llength $stage_corners] > 1} { define_corners {*}$stage_corners }
foreach timing_corner $stage_corners {
  set tag [dict get $corner_tags $timing_corner]
  set corner_option [expr {[llength $stage_corners] > 1 ? [list -corner $timing_corner] : {}}]
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_${tag}_nldm_2*]] { read_liberty {*}$corner_option $lib }
  foreach kind {AO INVBUF OA SIMPLE} {
    read_liberty {*}$corner_option [lindex [lsort [glob $lib_dir/asap7sc7p5t_${kind}_SLVT_${tag}_nldm_2*]] 0]
  }
  # The SRAMs have one view for every corner, and a library name can be read only once, so the
  # second corner reads a copy under its own name.
  foreach macro $macro_names {
    set view $lib_dir/$macro.lib
    if {$timing_corner ne [lindex $stage_corners 0]} {
      file mkdir $flow_dir/libraries
      set text [read [set channel [open $view]]][close $channel]
      regsub {library\s*\(\s*([^ )]+)\s*\)} $text "library (\\1_$timing_corner)" text
      set view $flow_dir/libraries/${macro}_$timing_corner.lib
      set channel [open $view w]
      puts -nonewline $channel $text
      close $channel
    }
    read_liberty {*}$corner_option $view
  }
}
set_dont_use $dont_use_cells

proc microns {value} { expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])} }
proc to_microns {value} { expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]} }

proc load_stage {stage} {
  read_db $::flow_dir/$stage/$::design.odb
}

proc save_stage {stage} {
  file mkdir $::flow_dir/$stage
  write_db $::flow_dir/$stage/$::design.odb
  write_def $::flow_dir/$stage/$::design.def
}

# Constraints of one mode. A finding of check_setup stops the run, so that an unconstrained
# endpoint or an unclocked register can't slip through.
proc read_constraints {mode {constraints constraints/dismon.sdc}} {
  set ::dismon_mode $mode
  read_sdc $constraints
  set report $::flow_dir/check_setup_$mode.txt
  check_setup -verbose > $report
  set findings [string trim [read [set channel [open $report]]][close $channel]]
  if {$findings ne ""} {
    puts $findings
    error "check_setup found gaps in the $mode constraints ($report)"
  }
}

proc set_estimates {} {
  source $::platform/setRC.tcl
  # The platform takes clock wires at 51 ohm/um, which is far from the M5 that the tree uses.
  set_wire_rc -clock -layer $::clock_wire_layer
}

# Once the clock tree is built, the constraints are read again so that port budgets count
# from the tree's mean arrival at the registers.
proc read_constraints_after_tree {mode {constraints constraints/dismon.sdc}} {
  set ::clock_tree_built 1
  read_constraints $mode $constraints
}

# One line of the worst slacks over the corners, for a stage's summary
proc timing_line {label} {
  set line [format "%-14s setup WNS %7.1f ps  TNS %9.1f ps  hold worst %7.1f ps  TNS %9.1f ps" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
  puts $line
  return $line
}
