# Starting utilisation, after the scan swap that placement starts from, and the figure after placement

source [file join [file dirname [info script]] .. flow config.tcl]
set target_pct [expr {100.0 * $utilization}]
set tolerance_pct 1.0

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_names { read_lef $platform/lef/$macro.lef }

# Cells, taps and macros over the core, without fill and decap, as sign-off counts utilisation.
proc utilisation {def_file} {
  if {![file exists $def_file]} { error "missing $def_file" }
  if {[set chip [[ord::get_db] getChip]] ne "NULL"} { odb::dbChip_destroy $chip }
  read_def $def_file
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$cells == 0 || $core_area <= 0} { error "$def_file holds no placed design" }
  return [list [expr {100.0 * $area / $core_area}] $area $core_area]
}

lassign [utilisation $::env(START_DEF)] start start_area core_area
lassign [utilisation $::env(PLACED_DEF)] placed placed_area

set verdict [expr {abs($start - $target_pct) <= $tolerance_pct ? "PASS" : "FAIL"}]
puts [format "%s check-utilisation: start of placement %.1f%% (%.0f of %.0f um2) against %.0f%% within %.0f point, %s %.1f%%" \
  $verdict $start $start_area $core_area $target_pct $tolerance_pct [file tail [file dirname $::env(PLACED_DEF)]] $placed]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
