# CI check of a placed layout against the floorplan and scan targets (reads a DEF)

source [file join [file dirname [info script]] .. flow config.tcl]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/flow/place/dismon.def"}]
# The DEF's path as printed: from the project's root (the nearest folder above the DEF that holds
# signoff/dismon.toml and a Makefile), so that a log quoted in a run record names no machine's folder.
proc project_path {path} {
  if {[file pathtype $path] ne "absolute"} { return $path }
  set parts [file split $path]
  for {set i [expr {[llength $parts] - 2}]} {$i > 0} {incr i -1} {
    set root [file join {*}[lrange $parts 0 [expr {$i - 1}]]]
    if {[file exists [file join $root signoff dismon.toml]] && [file exists [file join $root Makefile]]} {
      return [file join {*}[lrange $parts $i end]]
    }
  }
  return $path
}
set def_shown [project_path $def_file]
set utilization_range {0.50 0.70}
set tolerance 0.01

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_names { read_lef $platform/lef/$macro.lef }
read_def $def_file

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}
proc fail {text} { lappend ::failures $text; puts "FAIL $text" }
proc pass {text} { puts "ok   $text" }
proc um {value} { expr {double($value) / $::dbu} }

set core [$block getCoreArea]
set die [$block getDieArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x0 core_y0 core_x1 core_y1

# utilization, without the fillers of a routed layout
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {$cell_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
lassign $utilization_range low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% outside %.0f to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
} else {
  pass [format "utilization %.1f%%" [expr {100 * $utilization}]]
}
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
if {abs($width / $height - $aspect_ratio) > 0.05} {
  fail [format "outline %.2f x %.2f um is not %.1f:1" $width $height $aspect_ratio]
} else {
  pass [format "outline %.2f x %.2f um" $width $height]
}

# macros: one row flush with the north core edge, R0, line SRAMs by eye, histogram SRAMs east
set row {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ne "R0"} { fail "$name is turned ([$inst getOrient])" }
  if {abs([um [$box yMax]] - $core_y1) > $tolerance} { fail "$name is not flush with the north core edge" }
  if {![$inst isFixed]} { fail "$name is not fixed" }
  lappend row [list $name [um [$box xMin]] [um [$box xMax]] [[$inst getMaster] getName]]
}
set row [lsort -real -index 1 $row]
set expected {}
foreach eye $eye_order { lappend expected {*}[lrepeat 3 "$line_macro $eye"] }
lappend expected {*}[lrepeat 2 $histogram_macro]
set found [lmap entry $row {
  lassign $entry name x0 x1 master
  if {$master eq $line_macro} {
    set eye [lsearch -inline -glob [lmap e $eye_order { expr {[string match *$e* $name] ? $e : ""} }] ?*]
    list $master $eye
  } else { set master }
}]
if {$found ne $expected} { fail "macro row from the west is {$found}, not {$expected}" } else { pass "macro row order" }

# keep-outs: no standard cell in a macro or in the channel west of it
set keepouts [lmap entry $row {
  lassign $entry name x0 x1
  set inst [$block findInst $name]
  list [expr {$x0 - $channel_width + $tolerance}] [um [[$inst getBBox] yMin]] $x1 $core_y1 $name
}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [um [$box xMin]]
  set y [um [$box yMin]]
  foreach keepout $keepouts {
    lassign $keepout a0 b0 a1 b1 name
    if {$x < $a1 && [um [$box xMax]] > $a0 && $y < $b1 && [um [$box yMax]] > $b0} {
      if {[incr intruders] <= 5} { fail "[$inst getName] lies in the keep-out of $name" }
    }
  }
}
if {$intruders} { fail "$intruders cells in macro keep-outs" } else { pass "macro keep-outs are empty" }

# pin sides
proc side_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
set middle [expr {([um [$die xMin]] + [um [$die xMax]]) / 2}]
set misplaced 0
foreach {side patterns} [list west $west_pins east $east_pins south $south_pins] {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [lmap pattern $patterns { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
    set at [side_of $bterm]
    set x [um [[[lindex [$bterm getBPins] 0] getBBox] xMin]]
    if {$at ne $side || ($side eq "south" && abs($x - $middle) > $south_pin_span / 2 + $tolerance)} {
      if {[incr misplaced] <= 5} { fail "pin $name is on the $at edge, not the $side" }
    }
  }
}
if {$misplaced} { fail "$misplaced pins on the wrong side" } else { pass "pin sides" }

# routing layers: signals up to M7, supply pins on M9
set max_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
if {$max_routing_layer ne "M7"} { fail "the flow routes signals up to $max_routing_layer" }
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne "M9"} { fail "supply pin [$bterm getName] on [[$box getTechLayer] getName]" }
      } elseif {$level > $max_level} {
        incr high_pins
      }
    }
  }
}
# Signal wires of a routed layout are read from the DEF's NETS section, which a placed one
# has without wiring.
set channel [open $def_file]
set in_nets 0
while {[gets $channel line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1 }
  if {[regexp {^END NETS} $line]} break
  if {$in_nets && [regexp {\m(M8|M9)\M} $line]} { incr high_pins }
}
close $channel
if {$high_pins} { fail "$high_pins signal shapes above $max_routing_layer" } else { pass "signals stay at or below $max_routing_layer" }

# lanes west to east in the folded order
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp $lane_pattern [$inst getName] -> lane]} {
    dict lappend lanes $lane [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}]
  }
}
set lane_count [dict size $lanes]
set folded {}
for {set k 0} {$k < $lane_count / 2} {incr k} { lappend folded $k [expr {$lane_count - 1 - $k}] }
set centres [lmap lane $folded { expr {[tcl::mathop::+ {*}[dict get $lanes $lane]] / [llength [dict get $lanes $lane]]} }]
if {$lane_count != $lane_total || $centres ne [lsort -real $centres]} {
  fail "lanes ($lane_count) are not west to east in the order $folded"
} else {
  pass "lanes in the order $folded"
}

# scan chains from scan_in[i] to scan_out[i], through buffers that repair put on the way
proc output_net {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
  return NULL
}

# The next stage of a chain behind a net: a scan input or a lockup latch, or the scan output.
proc next_stage {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SI"} { return [list flop [$iterm getInst]] }
    if {$pin eq "D" && [string match DLL* $master]} { return [list latch [$iterm getInst]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
    set found [next_stage [output_net [$iterm getInst]]]
    if {$found ne ""} { return $found }
  }
  return ""
}

# Spare flops stay off the chains: named spare_, with D, SE and SI driven by tie cells.
proc is_spare_flop {inst} {
  if {![string match spare_* [$inst getName]]} { return 0 }
  foreach pin {D SE SI} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { return 0 }
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
    }
    if {!$tied} { return 0 }
  }
  return 1
}

set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[is_spare_flop $inst]} { incr spare_flops } else { incr scan_flops }
}
set lengths {}
set stitched 0
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set ends ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    lassign [next_stage $net] kind stage
    if {$kind ne "flop" && $kind ne "latch"} { set ends $stage; break }
    if {$kind eq "flop"} { incr length } else { incr latches }
    set net [output_net $stage]
  }
  if {$ends ne "scan_out\[$chain\]"} { fail "chain $chain from scan_in\[$chain\] ends at {$ends}" }
  lappend lengths $length
  incr stitched $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$stitched != $scan_flops} { fail "chains hold $stitched of $scan_flops scan flops" }
if {$spread > 0.02 * [tcl::mathfunc::max {*}$lengths]} { fail "chain lengths differ by $spread: $lengths" }
if {$stitched == $scan_flops && $spread <= 0.02 * [tcl::mathfunc::max {*}$lengths]} {
  pass "$scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $latches lockup latches, $spare_flops spare flops apart"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures in $def_shown"
  exit 1
}
puts "check_floorplan: $def_shown passes"
