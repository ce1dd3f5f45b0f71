# Mackerel-DISMON constraints, modes func and shift (ps, fF)

if {![info exists ::dismon_mode]} {
  set ::dismon_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
set period [dict get {func 941 shift 10000} $::dismon_mode]

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# scan enable
if {$::dismon_mode eq "func"} {
  # Functional operation never shifts, so the scan path and the clock gates' test enables are held off.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift mode times only the chains, with every clock gate held open by its test enable.
  set_case_analysis 1 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have one typical view for every corner, so their arcs get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set pixel_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set pixel_out [get_ports s_axis_tready]
set disparity_in [get_ports m_axis_disp_tready]
set disparity_out [get_ports {m_axis_disp_tdata[*] m_axis_disp_tuser m_axis_disp_tlast m_axis_disp_tvalid}]
set report_in [get_ports m_axis_rpt_tready]
set report_out [get_ports {m_axis_rpt_tdata[*] m_axis_rpt_tlast m_axis_rpt_tvalid}]
set control_in [get_ports {rst_n scan_en scan_in[*]}]
set control_out [get_ports {scan_out[*]}]

if {$::dismon_mode eq "func"} {
  set_input_delay {*}$outside -max 375 $pixel_in
  set_output_delay {*}$outside -max 375 $pixel_out
  set_input_delay {*}$outside -max 425 $disparity_in
  set_output_delay {*}$outside -max 425 $disparity_out
  set_input_delay {*}$outside -max 515 $report_in
  set_output_delay {*}$outside -max 515 $report_out
  set_input_delay {*}$outside -max 470 $control_in
  set_output_delay {*}$outside -max 470 $control_out
} else {
  set_input_delay {*}$outside -max 3000 [concat $pixel_in $disparity_in $report_in $control_in]
  set_output_delay {*}$outside -max 3000 [concat $pixel_out $disparity_out $report_out $control_out]
}
set_input_delay {*}$outside -min 0 [concat $pixel_in $disparity_in $report_in $control_in]
set_output_delay {*}$outside -min 0 [concat $pixel_out $disparity_out $report_out $control_out]
