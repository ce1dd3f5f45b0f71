# Netlist of the RTL in the reset harness for the mutant proofs (gatesyn script)
# Words: OUTPUT_FOLDER HARNESS RTL_FILES..   MUTANT_BOXES names modules that stay black boxes.

set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

set_thread_count $::env(THREADS)

foreach kind {AO INVBUF OA SEQ SIMPLE} {
  read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${kind}_LVT_SS_nldm_*]] 0]
}
foreach kind {AO INVBUF OA SIMPLE} {
  read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${kind}_SLVT_SS_nldm_*]] 0]
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

set boxes {}
foreach box [expr {[info exists ::env(MUTANT_BOXES)] ? $::env(MUTANT_BOXES) : ""}] {
  lappend boxes -blackbox $box
}
read_rtl -top dismon_reset_rule -boxes_by_parameters {*}$boxes {*}$sources

# registers keep their names and polarity, as in the flow's synthesis
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

synthesize -stages $out/stages
write_netlist -flat -paths $out/net.v
write_hints $out/hints
