# Setup and hold slack at SS and FF into the D pins of the flops that the ECO changed (CHECK_DB,
# SPEF, CHANGES), with the sign-off's 5% OCV

set stage_corners {slow fast}
source flow/setup.tcl
read_db $::env(CHECK_DB)
read_spef $::env(SPEF)
read_constraints_after_tree func
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -cell_delay 0.95

set flops {}
foreach line [split [read [set channel [open $::env(CHANGES)]]][close $channel] \n] {
  if {[regexp {^((pending|active)\[\d+\])\s} $line -> flop]} { lappend flops $flop }
}
if {![llength $flops]} { error "no changed flop in $::env(CHANGES)" }

puts [format "%-12s %9s %9s %9s %9s" flop "SS setup" "SS hold" "FF setup" "FF hold"]
foreach flop $flops {
  set pins [get_pins "configuration.[string map {[ \\[ ] \\]} $flop]*/D"]
  if {[llength $pins] != 1} { error "no D pin of configuration.$flop" }
  set line [format "%-12s" $flop]
  foreach corner {slow fast} {
    foreach delay {max min} {
      set paths [find_timing_paths -to $pins -path_delay $delay -corner $corner]
      if {![llength $paths]} { error "no $delay path to configuration.$flop at $corner" }
      append line [format " %9.1f" [expr {[[lindex $paths 0] slack] * 1e12}]]
    }
  }
  puts $line
}
