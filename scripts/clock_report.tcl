# Clock tree figures at each corner (ps): insertion delay and spread over the registers, and
# the port registers' arrivals against the mean. Sourced in a session that holds the built tree,
# the constraints and the parasitics; writes $report_folder/clock_report.txt.

set port_limit 30
set port_inputs [get_ports {s_axis_t* m_axis_disp_tready m_axis_rpt_tready rst_n}]
set port_outputs [get_ports {s_axis_tready m_axis_disp_t* m_axis_rpt_t*}]

proc clock_pin_of {pin} {
  get_pins -of_objects [$pin instance] -filter "name == CLK"
}

proc is_register_pin {pin} {
  regexp {^(SDF|DFF)} [get_property [$pin instance] ref_name]
}

# Registers right behind the input ports and right ahead of the output ports
set port_registers {}
foreach pin [get_fanout -from $port_inputs -endpoints_only] {
  if {[$pin is_top_level_port] || ![is_register_pin $pin]} continue
  dict set port_registers [get_full_name [clock_pin_of $pin]] input
}
foreach pin [get_fanin -to $port_outputs -startpoints_only] {
  if {[$pin is_top_level_port] || ![is_register_pin $pin]} continue
  dict set port_registers [get_full_name [clock_pin_of $pin]] output
}

# Arrival of the rising edge at a clock pin, midway between early and late
proc arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set scenes [lmap scene [sta::scenes] { $scene name }]
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[is_register_pin $pin]} { lappend register_pins $pin }
}

set report [open $report_folder/clock_report.txt w]
puts $report [format "%-8s %9s %9s %9s %9s %9s %12s %s" corner registers min_ps mean_ps max_ps spread_ps \
  port_regs worst_port_off_mean_ps]
foreach scene $scenes {
  set times {}
  foreach pin $register_pins {
    set time [arrival $pin $scene]
    if {$time ne ""} { dict set times [get_full_name $pin] $time }
  }
  set values [dict values $times]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set worst 0.0
  set worst_pin ""
  dict for {name side} $port_registers {
    set off [expr {[dict get $times $name] - $mean}]
    if {abs($off) > abs($worst)} {
      set worst $off
      set worst_pin $name
    }
  }
  puts $report [format "%-8s %9d %9.1f %9.1f %9.1f %9.1f %12d %+.1f %s" $scene [llength $values] $low $mean $high \
    [expr {$high - $low}] [dict size $port_registers] $worst $worst_pin]
  dict set port_worst $scene $worst
}

puts $report ""
puts $report "port registers must lie within $port_limit ps of the mean arrival"
dict for {scene worst} $port_worst {
  puts $report [format "%-8s %s" $scene [expr {abs($worst) <= $port_limit ? "met" : "MISSED"}]]
}

foreach scene $scenes {
  foreach command [list "report_clock_skew -setup" "report_clock_skew -hold" report_clock_latency] {
    with_output_to_variable text "$command -scenes $scene -digits 1"
    puts $report "\n$scene: $command\n$text"
  }
}
close $report
