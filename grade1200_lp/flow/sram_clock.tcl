# SRAM clock buffers sized on the global route's parasitics, so that at the fast corner each SRAM
# is clocked sram_clock_lead ps ahead of the registers that launch into it

proc fast_clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clock arrival at [get_full_name $pin]" }
  expr {($early + $late) / 2.0}
}

proc mean_of {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

set block [ord::get_db_block]
set sram_launch {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  set inputs {}
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin name] ne "clk"} { lappend inputs $pin }
  }
  set clock_pins {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin name] eq "CLK"} { lappend clock_pins $pin }
  }
  if {![llength $clock_pins]} { error "no register launches into $name" }
  dict set sram_launch $name $clock_pins
}

proc sram_gap {name} {
  set launch [mean_of [lmap pin [dict get $::sram_launch $name] { fast_clock_arrival $pin }]]
  set sram [fast_clock_arrival [get_pins $name/clk]]
  list [expr {$sram - $launch}] $sram $launch
}

# From the weakest buffer up, every SRAM not yet far enough ahead takes the next size. Its input
# load slows the registers beside it on the same net, which helps too, so all are judged again.
foreach master $sram_clock_masters {
  set late {}
  dict for {name clock_pins} $sram_launch {
    if {[lindex [sram_gap $name] 0] > -$sram_clock_lead} { lappend late $name }
  }
  if {![llength $late]} break
  foreach name $late {
    set buffer [$block findInst "$name.clock_buffer"]
    if {[[$buffer getMaster] getName] eq $master} continue
    $buffer setDoNotTouch 0
    $buffer swapMaster [[ord::get_db] findMaster $master]
    $buffer setDoNotTouch 1
  }
  estimate_parasitics -global_routing
}

set channel [open $flow_dir/groute/sram_clock.txt w]
dict for {name clock_pins} $sram_launch {
  lassign [sram_gap $name] gap sram launch
  set line [format "SRAM clock: %-32s %-20s clk %6.1f ps, %3d launching registers %6.1f ps, %+6.1f ps at the fast corner" \
    $name [[[$block findInst "$name.clock_buffer"] getMaster] getName] $sram [llength $clock_pins] $launch $gap]
  puts $line
  puts $channel $line
}
close $channel
