# Setup at SS of the paths through the SRAMs with the SRAMs' delays derated (CHECK_DEF, SPEF,
# SDC, SRAM_DERATE)

source [file join [file dirname [info script]] .. flow config.tcl]
set derate $::env(SRAM_DERATE)

suppress_message STA 1212
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*]] { read_liberty $lib }
foreach kind {AO INVBUF OA SIMPLE} {
  read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${kind}_SLVT_SS_nldm_2*]] 0]
  read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${kind}_RVT_SS_nldm_2*]] 0]
}
foreach macro $macro_names { read_liberty $lib_dir/$macro.lib }

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_names { read_lef $platform/lef/$macro.lef }
read_def $::env(CHECK_DEF)
read_spef $::env(SPEF)
set ::dismon_mode func
set ::clock_tree_built 1
read_sdc $::env(SDC)

# 5% OCV as at sign-off, and the SRAMs' delays and checks that much later again, since their
# single view gives every corner the same figures
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -cell_delay 0.95
foreach macro $macro_names {
  set_timing_derate -late -cell_delay [expr {1.05 * $derate}] [get_lib_cells */$macro]
  set_timing_derate -late -cell_check $derate [get_lib_cells */$macro]
}

set macros [get_cells -filter "ref_name =~ fakeram*"]
if {![llength $macros]} {
  puts "FAIL check-sram-derate: no SRAM in $::env(CHECK_DEF)"
  exit 1
}
set clock_pins [get_pins -of_objects $macros -filter "name == clk"]
set worst ""
foreach {label option objects} [list from -from $clock_pins into -to $macros] {
  # Each search's paths are read before the next search, which frees them.
  set paths [find_timing_paths -path_delay max $option $objects -group_path_count 1]
  if {![llength $paths]} {
    puts "FAIL check-sram-derate: no path $label an SRAM"
    exit 1
  }
  set path [lindex $paths 0]
  set slack [expr {[$path slack] * 1e12}]
  puts [format "worst setup %s the SRAMs: %+.1f ps, ending at %s" $label $slack [get_full_name [[$path vertex] pin]]]
  if {$worst eq "" || $slack < $worst} { set worst $slack }
}
set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
puts [format "%s check-sram-derate: setup at SS through the SRAMs %+.1f ps with their delays %.2f times late (at least 0)" \
  $verdict $worst $derate]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
