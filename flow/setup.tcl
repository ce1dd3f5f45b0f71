# Libraries and shared steps of every layout stage

source [file join [file dirname [info script]] config.tcl]
set flow_dir $::env(FLOW_DIR)
set design dismon

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_names { read_lef $platform/lef/$macro.lef }

# LVT gives flops, clock gates and clock buffers; SLVT only logic
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_${corner_tag}_nldm_2*]] { read_liberty $lib }
foreach kind {AO INVBUF OA SIMPLE} {
  read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${kind}_SLVT_${corner_tag}_nldm_2*]] 0]
}
foreach macro $macro_names { read_liberty $lib_dir/$macro.lib }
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
proc read_constraints {mode} {
  set ::dismon_mode $mode
  read_sdc constraints/dismon.sdc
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
proc read_constraints_after_tree {mode} {
  set ::clock_tree_built 1
  read_constraints $mode
}
