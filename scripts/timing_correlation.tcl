# Slack of listed endpoints in one corner, from a given DEF and SPEF, against the sign-off's figure
#
# The flow's own stages and the sign-off time the same layout with different extraction and
# sessions. Run once with the flow's SPEF and once with the sign-off's, and compare.
# Environment: CORNER (SS or FF), SIDE (max or min), DEF, SPEF, ENDS (lines of sign-off slack in
# ns, endpoint and startpoint, tab-separated), OUT (table), optional SEQ_DIR (sequential Liberty
# in place of the kit's).

source [file join [file dirname [info script]] .. flow config.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_names { read_lef $platform/lef/$macro.lef }

set tag $::env(CORNER)
foreach vt {LVT SLVT RVT} {
  foreach kind {AO INVBUF OA SEQ SIMPLE} {
    set lib [lindex [lsort [glob $lib_dir/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_2*]] 0]
    if {$kind eq "SEQ" && [info exists ::env(SEQ_DIR)]} {
      set lib $::env(SEQ_DIR)/[string map {.gz {}} [file tail $lib]]
    }
    read_liberty $lib
  }
}
foreach macro $macro_names { read_liberty $lib_dir/$macro.lib }

read_def $::env(DEF)
read_spef $::env(SPEF)
set ::dismon_mode func
set ::clock_tree_built 1
read_sdc constraints/dismon.sdc

# listed endpoints
set side $::env(SIDE)
set channel [open $::env(ENDS)]
set ends [split [string trim [read $channel]] \n]
close $channel
set out [open $::env(OUT) w]
puts $out "signoff_ps\tthis_ps\tendpoint\tstartpoint"
foreach line $ends {
  lassign [split $line \t] reference end start
  set from [get_pins -quiet [string map {\\ {}} $start]]
  if {![llength $from]} { set from [get_ports $start] }
  set to [get_pins -quiet [string map {\\ {}} $end]]
  if {![llength $to]} { set to [get_ports $end] }
  set paths [find_timing_paths -path_delay $side -from $from -to $to]
  if {![llength $paths]} { error "no $side path from $start to $end" }
  puts $out [format "%.1f\t%.1f\t%s\t%s" [expr {$reference * 1000}] [expr {[[lindex $paths 0] slack] * 1e12}] $end $start]
}
close $out
report_checks -path_delay $side -format full_clock_expanded -fields {cap slew} -digits 1 > $::env(OUT).path
