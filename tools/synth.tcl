# Synthesis of dismon at the slow corner (gatesyn script)
# Words: OUTPUT_FOLDER RTL_FILES..

set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out

set_thread_count $::env(THREADS)

# libraries: LVT first, since it sets the units and gives flops and clock gates; SLVT logic only
foreach kind {AO INVBUF OA SEQ SIMPLE} {
  read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${kind}_LVT_SS_nldm_*]] 0]
}
foreach kind {AO INVBUF OA SIMPLE} {
  read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${kind}_SLVT_SS_nldm_*]] 0]
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
flow_source $platform/setRC.tcl

# DFFHQx4 has no scan twin, and scan cells, latches and other edges come later or not at all
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* SDF* DHL* DLL*
  ICGx2p67DC* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

read_rtl -top dismon -ignore_assertions {*}$sources

# Units stay modules, so that every cell carries the name of its unit and lane.
set_keep_hierarchy -all
set_flatten_separator .

# registers keep their names and polarity for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# finer gates below the instantiated root gates
set_clock_gating -cells {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L}

set dismon_mode func
read_sdc -read_dir /opt/signoff constraints/dismon.sdc

synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
write_netlist -flat -paths $out/dismon.v
write_hints $out/hints
write_register_record -flat $out/registers.tsv

# cell counts by unit, SLVT share and gated registers
proc tally {key value} {
  global counts
  set counts($key) [expr {([info exists counts($key)] ? $counts($key) : 0) + $value}]
}
set units {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set ref [get_property $cell ref_name]
  set unit [expr {[regexp {^([^./]+)[./]} $name -> top] ? $top : "top"}]
  if {[string match fakeram* $ref]} {
    set kind macros
  } elseif {[regexp {^(DFF|SDF)} $ref]} {
    set kind registers
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    if {[llength $driver] && [string match ICG* [get_property [$driver instance] ref_name]]} {
      tally gated 1
    }
  } elseif {[string match ICG* $ref]} {
    set kind gates
  } elseif {[string match TIE* $ref] || [get_property $cell is_buffer]} {
    set kind buffers
  } else {
    set kind logic
  }
  if {$kind ne "macros"} {
    tally standard 1
    tally slvt [string match *_SL $ref]
  }
  foreach key [list $unit total] {
    tally $key,$kind 1
    tally $key,area [get_property $cell area]
  }
  if {$unit ni $units} { lappend units $unit }
}

set report [open $out/counts.txt w]
puts $report [format "%-14s %8s %8s %9s %6s %8s %6s %10s" unit cells logic registers gates buffers macros area_um2]
foreach unit [concat [lsort -dictionary $units] total] {
  set row {}
  foreach kind {logic registers gates buffers macros} {
    lappend row [expr {[info exists counts($unit,$kind)] ? $counts($unit,$kind) : 0}]
  }
  set cells [expr [join [lrange $row 0 3] +]]
  puts $report [format "%-14s %8d %8d %9d %6d %8d %6d %10.1f" $unit $cells {*}$row $counts($unit,area)]
}
tally gated 0
puts $report ""
puts $report [format "SLVT cells: %d of %d standard cells (%.1f%%)" $counts(slvt) $counts(standard) \
  [expr {100.0 * $counts(slvt) / $counts(standard)}]]
puts $report [format "registers behind a clock gate: %d of %d (%.1f%%)" $counts(gated) $counts(total,registers) \
  [expr {100.0 * $counts(gated) / $counts(total,registers)}]]
close $report
