# Spare flops leave the clock while the tree is built, and join a leaf of it afterwards

# Given to the tree builder, on clk or on the gated clock of their neighbours, the 32 spare flops
# took 61 and 16 clock buffers of their own (0.42 and 0.22 mW at TT). On a leaf that is there
# anyway they add two clock pins to its load and nothing else. The leaf is that of the nearest
# design flop whose clock is free or behind a root gate alone, because a synthesis clock gate's
# enable belongs to its own registers and would be of no use to an ECO.
proc clock_gates {net} {
  set gates {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return $gates }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      lappend gates [string map {\\ {}} [$driver getName]]
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
}

proc take_spare_flops_off {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm CLK] disconnect
    }
  }
}

proc hang_spare_flops_on_leaves {} {
  set block [ord::get_db_block]
  set design_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set root_only 1
    foreach gate [clock_gates $net] {
      if {![string match *_gate.gate $gate]} { set root_only 0 }
    }
    if {$root_only} { lappend design_flops [list {*}[$inst getLocation] $net] }
  }
  if {![llength $design_flops]} { error "no design flop with a free or root-gated clock" }

  set spare_leaves {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set best ""
    foreach flop $design_flops {
      lassign $flop flop_x flop_y net
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set leaf $net
      }
    }
    set pin [$inst findITerm CLK]
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $leaf
    set gates [clock_gates $leaf]
    lappend spare_leaves [format "%-28s %-28s %6.2f um  %s" [$inst getName] [$leaf getName] [to_microns $best] \
      [expr {[llength $gates] ? [join $gates] : "free"}]]
  }
  puts "Spares: [llength $spare_leaves] spare flops on design leaves"
  set channel [open $::flow_dir/cts/spare_clocks.txt w]
  puts $channel [join $spare_leaves \n]
  close $channel
}
