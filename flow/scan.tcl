# Scan: flops swapped for their scan twins, a first placement, chains stitched by location

source [file join [file dirname [info script]] setup.tcl]
load_stage pdn
read_constraints func
set_estimates

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each plain flop for its scan twin. The twins have more pins, so the cell is made anew
# under the same name, in the same guide, with the same nets.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[set net [$iterm getNet]] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  $inst rename "$name.replaced"
  set twin [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
  if {$group ne "NULL"} { $group addInst $twin }
  odb::dbInst_destroy $inst
  return $twin
}

set twin_masters {}
dict for {plain scan} $scan_twins { dict set twin_masters $plain [$db findMaster $scan] }
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master] && ![dict exists $scan_twins $master]} {
    error "$master ([$inst getName]) has no scan twin"
  }
  if {![dict exists $twin_masters $master]} continue
  set twin [replace_master $inst [dict get $twin_masters $master]]
  [$twin findITerm SE] connect $scan_enable
  lappend scan_flops $twin
}
puts "Scan: [llength $scan_flops] flops swapped"

# Root clock gates: those on the clock port whose test enable is already scan_en.
set clock_port_net [[$block findBTerm clk] getNet]
set root_gates {}
foreach iterm [$clock_port_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] eq $scan_enable} {
    lappend root_gates [$inst getName]
  }
}
puts "Scan: root clock gates [lsort $root_gates]"

# Clock gates of synthesis have their test enable tied off: tie it to scan_en, so that every
# register shifts. Tie cells left without loads go.
set retied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr retied
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "Scan: $retied clock gate test enables tied to scan_en"

# first placement, for the chain order
global_placement -density $place_density -skip_io

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Clock domain of a flop: the root gate that its clock passes, or the free clock.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [driver_of $net]] ne ""} {
    if {[$driver getName] in $::root_gates} { return [$driver getName] }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} { set net [$iterm getNet] }
    }
    if {$net eq ""} { error "can't trace the clock of [$inst getName] through [$driver getName]" }
  }
  return free
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Chain order: domain by domain (the domains by their mean x), and inside a domain in columns
# that run up and down in turn, so that each chain covers one patch and crosses few domains.

set by_domain {}
foreach flop $scan_flops {
  lassign [$flop getLocation] x y
  dict lappend by_domain [clock_domain $flop] [list $flop [to_microns $x] [to_microns $y]]
}
set domain_order [lsort -real -index 1 [lmap {domain flops} $by_domain {
  list $domain [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 1 }]] / [llength $flops]}]
}]]
set order {}
foreach entry $domain_order {
  set keyed {}
  foreach flop [dict get $by_domain [lindex $entry 0]] {
    lassign $flop inst x y
    set column [expr {int($x / $scan_column_width)}]
    lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
  }
  foreach flop [lsort -integer -index 1 [lsort -real -index 2 $keyed]] { lappend order [lindex $flop 0] }
}

# Stitch: QN of each flop into SI of the next, through a lockup latch (open while the clock
# is low, on the clock of the flop before it) where the chain passes between domains.
set lockup_master [$db findMaster $lockup_latch]
set chain_length [expr {int(ceil(double([llength $order]) / $scan_chains))}]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $order [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set link [$scan_in getNet]
  if {$link eq "NULL"} {
    set link [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $link
  }
  set previous ""
  foreach flop $members {
    if {$previous ne "" && [clock_domain $flop] ne [clock_domain $previous]} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
      [$latch findITerm D] connect $link
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set link [odb::dbNet_create $block "scan_lockup_$lockups.q"]
      [$latch findITerm Q] connect $link
      incr lockups
    }
    [$flop findITerm SI] connect $link
    set link [net_of [$flop findITerm QN] "[$flop getName].qn"]
    set previous $flop
  }
  set tie [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $link
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] <= 1} {
    foreach iterm [$tie getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $tie
  }
  puts "Scan: chain $chain, [llength $members] flops"
}
puts "Scan: $lockups lockup latches"

global_connect
save_stage scan
