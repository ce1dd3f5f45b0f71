# Standard-cell power of one activity window on a placed or final DEF

source [file join [file dirname [info script]] .. flow config.tcl]
set def_file $::env(POWER_DEF)
set saif_file $::env(POWER_SAIF)
set result [file rootname $::env(POWER_RESULT)]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_names { read_lef $platform/lef/$macro.lef }

# the libraries of the layout stages, at the slow corner of the targets unless POWER_CORNER names another
set corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "SS"}]
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_${corner}_nldm_2*]] { read_liberty $lib }
foreach kind {AO INVBUF OA SIMPLE} {
  read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${kind}_SLVT_${corner}_nldm_2*]] 0]
  read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${kind}_RVT_${corner}_nldm_2*]] 0]
}
foreach macro $macro_names { read_liberty $lib_dir/$macro.lib }

read_def $def_file
set ::dismon_mode func
read_sdc constraints/dismon.sdc

# The extracted parasitics of a routed layout; placement estimates stand in before routing.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set_propagated_clock [all_clocks]
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

read_saif -scope $::env(POWER_SCOPE) $saif_file
report_activity_annotation > $result.annotation.txt
report_power > $result.report.txt
report_power -digits 4 -format json > $result.json
