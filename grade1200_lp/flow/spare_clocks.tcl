# Spare flops join the leaf of the nearest design flop once the tree is built

# Given to the tree builder, on clk or on the gated clock of their neighbours, the 32 spare flops got
# 16 to 61 clock buffers of their own (0.22 to 0.42 mW at TT). On a leaf that is there anyway
# they add two clock pins to its load and nothing else.
set design_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} { lappend design_flops [list {*}[$inst getLocation] $net] }
}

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
  lappend spare_leaves [format "%-28s %-28s %6.2f um" [$inst getName] [$leaf getName] [to_microns $best]]
}
puts "Spares: [llength $spare_leaves] spare flops on design leaves"
set channel [open $flow_dir/cts/spare_clocks.txt w]
puts $channel [join $spare_leaves \n]
close $channel
