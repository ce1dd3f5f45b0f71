# Spare cells for metal-only ECOs, in clusters over the lane band, the control and the output unit

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# masters
set spare_masters {}
foreach {kind name number} [concat $spare_cells [list tie $spare_tie 1]] {
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name]} { error "spare $kind cell $name is on the dont_use list ($pattern)" }
  }
  if {![string match *_ASAP7_75t_L $name]} { error "spare $kind cell $name is not LVT" }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no master $name for spare $kind cells" }
  dict set spare_masters $kind $master
}

set row [lindex [$block getRows] 0]
set site_width [to_microns [[$row getSite] getWidth]]
set row_height [to_microns [[$row getSite] getHeight]]
set core [$block getCoreArea]
set core_x0 [to_microns [$core xMin]]
set core_y0 [to_microns [$core yMin]]

# Cluster points: a region's placed cells are cut along its longer side into as many slices of
# equal count as it has clusters, and each cluster sits at the mean place of its slice, so the
# spares follow the density of the logic that an ECO would change.
proc unit_points {units} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [lindex [split [string map {\\ {}} [$inst getName]] {.[}] 0]
    if {$unit ni $units} continue
    set box [$inst getBBox]
    lappend points [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  if {![llength $points]} { error "no placed cell of $units" }
  return $points
}

proc cluster_points {points count} {
  set xs [lsort -real [lmap point $points { lindex $point 0 }]]
  set ys [lsort -real [lmap point $points { lindex $point 1 }]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set points [lsort -real -index $axis $points]
  set size [llength $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    set slice [lrange $points [expr {$k * $size / $count}] [expr {($k + 1) * $size / $count - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap point $slice { lindex $point 0 }]] / [llength $slice]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $slice { lindex $point 1 }]] / [llength $slice]}]
    lappend centres [list $x $y]
  }
  return $centres
}

proc snap_to {value origin step} { expr {$origin + round(($value - $origin) / $step) * $step} }

# Each cluster is laid out in short rows from its point, and detailed placement moves it and
# its neighbours to legal sites. Every input is tied low by the cluster's own tie cell, except the
# flops' clock pins, which join clk for placement and a leaf of the tree once it is built
# (spare_clocks.tcl), so that an ECO can use them at once. Outputs get no net.
set spare_count {}
set spare_points {}
foreach {region units count} $spare_regions {
  set centres [cluster_points [unit_points $units] $count]
  for {set cluster 0} {$cluster < $count} {incr cluster} {
    lassign [lindex $centres $cluster] point_x point_y
    lappend spare_points [format "%-10s %2d  %7.2f %7.2f" $region $cluster $point_x $point_y]
    set prefix spare_${region}_$cluster
    set low [odb::dbNet_create $block ${prefix}_low]
    set x [snap_to $point_x $core_x0 $site_width]
    set y [snap_to $point_y $core_y0 $row_height]
    set row_start $x

    foreach {kind name number} [concat [list tie $spare_tie 1] $spare_cells] {
      set master [dict get $spare_masters $kind]
      for {set k 0} {$k < $number} {incr k} {
        set inst [odb::dbInst_create $block $master ${prefix}_$kind$k]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
          if {$kind eq "flop" && [$mterm getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $low
          }
        }
        if {$kind eq "tie"} { [$inst findITerm L] connect $low }

        set width [to_microns [$master getWidth]]
        if {$x + $width > $row_start + $spare_row_width} {
          set x $row_start
          set y [expr {$y + $row_height}]
        }
        $inst setLocation [microns $x] [microns $y]
        $inst setPlacementStatus PLACED
        set x [expr {$x + $width}]

        # Repair may neither remove nor resize the spare gates and ties. The flops are left
        # free of dont_touch, so that nothing stops the tree builder or the timing repair.
        if {$kind ne "flop"} { set_dont_touch [get_cells [$inst getName]] }
        dict incr spare_count $kind
      }
    }
    set_dont_touch [get_nets ${prefix}_low]
  }
}

# summary
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + $area}] }
}
set total [tcl::mathop::+ {*}[dict values $spare_count]]
set lines [list [format "Spares: %d cells in %d clusters, %.2f um2, %.2f%% of the standard-cell area (%.1f um2)" \
  $total [llength $spare_points] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]]
lappend lines [format "%-6s %-22s %6s %9s" kind master cells um2]
dict for {kind number} $spare_count {
  set master [dict get $spare_masters $kind]
  lappend lines [format "%-6s %-22s %6d %9.2f" $kind [$master getName] $number \
    [expr {$number * [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]]
}
lappend lines "cluster points (um)" {*}$spare_points
puts [join $lines \n]
file mkdir $flow_dir/place
set channel [open $flow_dir/place/spares.txt w]
puts $channel [join $lines \n]
close $channel
