# Deliberate test bug: release 2.1's final layout with its SRAMs clocked as in release 2.0

# Each SRAM clock buffer goes back to release 2.0's BUFx4 while release 2.1's hold repair stays,
# and the buffers' nets are routed again, so that the extraction sees wires that reach the new
# pins. Writes the damaged layout over the final DEF.
set stage_corners {slow fast}
set recovery_stage 1
source flow/setup.tcl
load_stage final
read_constraints_after_tree func
set_estimates
set block [ord::get_db_block]

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set changed {}
foreach inst [$block getInsts] {
  if {![string match *.clock_buffer [$inst getName]]} continue
  $inst setDoNotTouch 0
  $inst swapMaster $buffer_master
  foreach pin {A Y} { lappend changed [[$inst findITerm $pin] getNet] }
}
if {[llength $changed] != 16} { error "fault: found [expr {[llength $changed] / 2}] SRAM clock buffers, not 8" }

global_route -start_incremental
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_def $flow_dir/final/$design.def
puts "fault: 8 SRAM clock buffers set to BUFx4 and their nets routed again"
