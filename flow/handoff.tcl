# Timing view and port budgets of one corner (HANDOFF_CORNER), in a session of its own so that
# no delay of the other corner mixes in

set stage_corners [list $::env(HANDOFF_CORNER)]
source [file join [file dirname [info script]] setup.tcl]
load_stage final
set handoff_dir $::env(HANDOFF_DIR)
set tag [string tolower [dict get $corner_tags $::env(HANDOFF_CORNER)]]

# The model would count the inputs' driving cell into every arc, so the view is timed from a
# copy of the constraints without it.
set channel [open constraints/dismon.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell}]
close $channel
set view_constraints $handoff_dir/view_constraints_$tag.sdc
set channel [open $view_constraints w]
puts $channel [join $lines \n]
close $channel

set ::dismon_mode func
set ::clock_tree_built 1
read_sdc $view_constraints
set_estimates
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_timing_model -library_name ${design}_$tag -cell_name $design $handoff_dir/${design}_$tag.lib

# Port budgets from the clk pin, for an SoC that times this view. The hand-off SDC counts them
# from a register's clock pin inside the block, which the SoC can't name, so each delay moves by
# the tree's mean arrival at this corner. Derates and the propagated clock stay with the block.
set arrival [mean_clock_arrival clk]
foreach mode {func shift} {
  set channel [open $handoff_dir/${design}_$mode.sdc]
  set lines [split [read $channel] \n]
  close $channel
  set budget {}
  set moved 0
  foreach line $lines {
    if {[regexp {^(set_input_delay|set_output_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{[^\}]*\}\] (.*)$} \
          $line -> command value options ports]} {
      if {!$moved} {
        lappend budget [format "# delays counted from the clk pin, with a mean clock arrival of %.1f ps at %s" \
          $arrival [string toupper $tag]]
      }
      set value [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
      lappend budget [format "%s %.1f %s %s" $command $value $options $ports]
      incr moved
    } elseif {[regexp {^set_(input|output)_delay } $line]} {
      error "port delay without a reference pin in ${design}_$mode.sdc: $line"
    } elseif {[regexp {^set_driving_cell .*\[get_ports \{clk\}\]$} $line]} {
      # A driving cell on clk would move the edge that the delays count from.
      continue
    } elseif {[regexp {^(create_clock|set_clock_uncertainty|set_case_analysis|set_driving_cell|set_load) } $line]} {
      lappend budget $line
    }
  }
  if {!$moved} { error "no port delay in ${design}_$mode.sdc" }
  set channel [open $handoff_dir/${design}_budget_${mode}_$tag.sdc w]
  puts $channel [join $budget \n]
  close $channel
}
