# Floorplan: outline, macros, pins, rows, taps and placement guidance

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $design
read_constraints func

set block [ord::get_db_block]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline: the core holds the cells with room for scan and repair, and the macros, at the
# starting utilization, and is rounded up to whole rows and sites.
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} { set site_master $found }
}
set site_width [to_microns [$site_master getWidth]]
set row_height [to_microns [$site_master getHeight]]
set core_area [expr {($cell_area * $scan_and_repair_margin + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set rows [expr {int(ceil($core_height / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
set core_width [expr {$sites * $site_width}]

# Whether every SRAM pin on a horizontal layer lies on a track of it, with the SRAM flush with
# the north core edge
proc sram_pins_on_tracks {} {
  set block [ord::get_db_block]
  set core_top [[$block getCoreArea] yMax]
  set masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set masters [[$inst getMaster] getName] [$inst getMaster] }
  }
  foreach master [dict values $masters] {
    set bottom [expr {$core_top - [$master getHeight]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} continue
          set grid [$block findTrackGrid $layer]
          set y [expr {$bottom + ([$box yMin] + [$box yMax]) / 2}]
          set on_track 0
          for {set pattern 0} {$pattern < [$grid getNumGridPatternsY]} {incr pattern} {
            lassign [$grid getGridPatternY $pattern] origin count step
            if {($y - $origin) % $step == 0} { set on_track 1 }
          }
          if {!$on_track} { return 0 }
        }
      }
    }
  }
  return 1
}

# The SRAMs sit flush with the north core edge, and the router enters their pins only along the
# pins' own tracks, so the core takes the fewest extra rows that put every SRAM pin on one.
while {1} {
  set core_height [expr {$rows * $row_height}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  source $platform/openRoad/make_tracks.tcl
  if {[sram_pins_on_tracks]} break
  if {[incr extra_rows] > $max_extra_rows} { error "no core height up to $max_extra_rows more rows puts the SRAM pins on tracks" }
  incr rows
}
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

set core [$block getCoreArea]
set core_x0 [to_microns [$core xMin]]
set core_y0 [to_microns [$core yMin]]
set core_x1 [to_microns [$core xMax]]
set core_y1 [to_microns [$core yMax]]

# macros: line SRAMs by eye from the west, histogram SRAMs at the east end
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

set line_srams {}
foreach eye $eye_order {
  set eye_srams [lsearch -all -inline [instances_of $line_macro] *$eye*]
  if {[llength $eye_srams] != 3} { error "expected three $line_macro in the $eye eye, found: $eye_srams" }
  lappend line_srams {*}$eye_srams
}
set histogram_srams [instances_of $histogram_macro]
if {[llength $histogram_srams] != 2} { error "expected two $histogram_macro, found: $histogram_srams" }

proc snap {value step} { expr {round($value / $step) * $step} }

proc place_sram {name x} {
  set inst [[ord::get_db_block] findInst $name]
  set height [to_microns [[$inst getMaster] getHeight]]
  set y [expr {$::core_y1 - $height}]
  $inst setOrient R0
  $inst setOrigin [microns $x] [microns $y]
  $inst setPlacementStatus FIRM
  return [list $x $y [expr {$x + [to_microns [[$inst getMaster] getWidth]]}] $::core_y1]
}

set x $core_x0
foreach name $line_srams {
  set box [place_sram $name [snap [expr {$x + $channel_width}] $site_width]]
  dict set sram_boxes $name $box
  set x [lindex $box 2]
}
set line_row_east $x
set x $core_x1
foreach name [lreverse $histogram_srams] {
  set width [to_microns [[[$block findInst $name] getMaster] getWidth]]
  set box [place_sram $name [snap [expr {$x - $width}] $site_width]]
  dict set sram_boxes $name $box
  set x [expr {[lindex $box 0] - $channel_width}]
}
set histogram_west $x
if {$histogram_west - $line_row_east < $min_tapped_row && $histogram_west < $line_row_east} {
  error "the macro row does not fit the core width ($core_width um)"
}

# Check that every macro lies inside the core, on the grid and apart from the others.
set boxes [dict values $sram_boxes]
foreach name [dict keys $sram_boxes] {
  lassign [dict get $sram_boxes $name] x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} { error "$name lies outside the core" }
  foreach other [dict keys $sram_boxes] {
    if {$other eq $name} continue
    lassign [dict get $sram_boxes $other] a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { error "$name overlaps $other" }
  }
}
set macro_bottom [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]

# Rows and taps: the channels west of each macro hold no rows, and row pieces too short
# for a tap are dropped, since a cell there could not be tapped.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $channel_width -halo_width_y $macro_halo_south -row_min_width $min_tapped_row

# pins
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [get_ports $pattern]
    if {![llength $found]} { error "no port matches $pattern" }
    foreach port $found { lappend names [get_full_name $port] }
  }
  return $names
}

set band_top [expr {$macro_bottom - $macro_halo_south}]
set middle [expr {($core_x0 + $core_x1) / 2}]
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:[format %.3f-%.3f $core_y0 $band_top]
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:[format %.3f-%.3f $core_y0 $band_top]
set_io_pin_constraint -pin_names [port_names $south_pins] \
  -region bottom:[format %.3f-%.3f [expr {$middle - $south_pin_span / 2}] [expr {$middle + $south_pin_span / 2}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# placement guidance
proc unit_instances {prefixes} {
  set found {}
  foreach prefix $prefixes {
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock] && [string first "$prefix." [$inst getName]] == 0} { lappend members $inst }
    }
    if {![llength $members]} { error "no instance of unit $prefix" }
    lappend found {*}$members
  }
  return $found
}

proc cells_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  }
  return $area
}

proc guide {name insts box} {
  lassign $box x0 y0 x1 y1
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [microns $x0] [microns $y0] [microns $x1] [microns $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  puts [format "Guide %-16s %6d cells in %.1f %.1f %.1f %.1f" $name [llength $insts] $x0 $y0 $x1 $y1]
}

# Each strip is as deep as its cells need at the unit density.
proc strip_depth {insts width} {
  expr {[cells_area $insts] / $::unit_density / $width}
}

# front ends and histogram in strips right below their SRAMs
set strips_bottom $band_top
foreach {eye prefix} $eye_units {
  set boxes [lmap name [lsearch -all -inline $line_srams *$eye*] { dict get $sram_boxes $name }]
  set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] - $channel_width}]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
  set insts [unit_instances $prefix]
  set y0 [expr {$band_top - [strip_depth $insts [expr {$x1 - $x0}]]}]
  guide $prefix $insts [list $x0 $y0 $x1 $band_top]
  lappend strip_boxes [list $x0 $y0 $x1 $band_top]
  set strips_bottom [expr {min($strips_bottom, $y0)}]
}
set front_bottom $strips_bottom
set insts [unit_instances $histogram_units]
# The histogram's strip runs west under the gap between the SRAM rows too, so that it is as
# shallow as the front ends' and leaves the lane columns below it their full height.
set y0 [expr {$band_top - [strip_depth $insts [expr {$core_x1 - $line_row_east}]]}]
guide histogram $insts [list $line_row_east $y0 $core_x1 $band_top]
lappend strip_boxes [list $line_row_east $y0 $core_x1 $band_top]
set strips_bottom [expr {min($strips_bottom, $y0)}]

# input at the west edge and output at the east edge, beside their pins
set insts [unit_instances $west_units]
set west_edge [expr {$core_x0 + [strip_depth $insts [expr {$strips_bottom - $core_y0}]]}]
guide input $insts [list $core_x0 $core_y0 $west_edge $strips_bottom]
set insts [unit_instances $east_units]
set east_edge [expr {$core_x1 - [strip_depth $insts [expr {$strips_bottom - $core_y0}]]}]
guide output $insts [list $east_edge $core_y0 $core_x1 $strips_bottom]

# Lanes side by side in the folded order 0, 31, 1, 30 .. so that ring neighbours are at
# most two pitches apart.
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp $lane_pattern [$inst getName] -> lane]} { dict lappend lanes $lane $inst }
}

set lane_count [dict size $lanes]
if {$lane_count < 2 || $lane_count % 2} { error "found $lane_count lanes by the pattern $lane_pattern" }
set folded {}
for {set k 0} {$k < $lane_count / 2} {incr k} { lappend folded $k [expr {$lane_count - 1 - $k}] }
set lane_area [cells_area [concat {*}[dict values $lanes]]]
lassign $root_gate_box root_width root_depth
set clock_x [to_microns [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xMin]]
set root_box [list [expr {$clock_x - $root_width / 2}] $core_y0 [expr {$clock_x + $root_width / 2}] [expr {$core_y0 + $root_depth}]]

# The array is a band across the whole width between the input and output units, halfway up
# the free rows, with the window's ring words above and below it. The ring's 50-bit words then
# enter their lanes on the vertical layers over the band's long edges, where a narrow, tall
# array drew them all through its two short edges on the horizontal layers.
set array_width [expr {$east_edge - $west_edge}]
set pitch [expr {floor($array_width / $lane_count / $site_width) * $site_width}]
set array_height [expr {$lane_area / $lane_density / ($pitch * $lane_count)}]
set array_bottom [snap [expr {($core_y0 + $front_bottom - $array_height) / 2}] $row_height]
set array_top [expr {$array_bottom + $array_height}]
set x [snap [expr {($west_edge + $east_edge - $pitch * $lane_count) / 2}] $site_width]
foreach lane $folded {
  guide lane_$lane [dict get $lanes $lane] [list $x $array_bottom [expr {$x + $pitch}] $array_top]
  set x [expr {$x + $pitch}]
}

# Root clock gates and their enable flops beside the clock pin. The root gates are those on
# the clock port whose test enable is the scan enable port; gates of synthesis have it tied.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set root_cells {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
  if {[[$inst findITerm SE] getNet] ne $scan_enable_net} continue
  lappend root_cells $inst
  set enable [[$inst findITerm ENA] getNet]
  foreach driver [$enable getITerms] {
    if {[$driver isOutputSignal]} { lappend root_cells [$driver getInst] }
  }
}
guide root_gates $root_cells $root_box

save_stage floorplan
