# Power grid: rails, straps up to the M9 supply pins, and the SRAMs' own straps

source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan
read_constraints func

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc straps {grid layer spec} {
  lassign $spec width pitch offset
  add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch -offset $offset
}

# core grid; its M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
straps core M5 $m5_strap
straps core M6 $m6_strap
straps core M7 $m7_strap
straps core M8 $m8_strap
straps core M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays break the via spacing rule, so their cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
# V8 arrays at the default pitch leave cuts off the M9 grid.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAMs: M5 straps across their M4 supply pins, joined to the core's M6
# The core's M5 straps stop short of each SRAM's south edge, where the SRAM's own straps start,
# to keep their ends apart.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo $macro_grid_halo
straps sram M5 $macro_m5_strap
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $flow_dir/pdn/$net.errors
}

save_stage pdn
