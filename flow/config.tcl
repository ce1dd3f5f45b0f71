# Flow settings by stage

# libraries
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeram_256x128 fakeram7_256x32}
set corner_tags {slow SS fast FF}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* ICGx2p67DC* ICGx*DC*}

# floorplan
set site asap7sc7p5t
set utilization 0.54
set scan_and_repair_margin 1.12
set aspect_ratio 1.6
set core_margin 1.08
set max_extra_rows 16
set line_macro fakeram_256x128
set histogram_macro fakeram7_256x32
set eye_order {left right}
set channel_width 8.0
set macro_halo_south 1.35
set min_tapped_row 14.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set west_pins {s_axis_*}
set east_pins {m_axis_disp_* m_axis_rpt_*}
set south_pins {clk rst_n scan_en scan_in* scan_out*}
set south_pin_span 24.0

# placement guidance, by the first part of instance names
set lane_pattern {^lanes\\?\[(\d+)\\?\]}
set lane_total 32
set lane_density 0.35
set west_units {input_unit configuration}
set east_units {output_unit monitor}
set eye_units {left left_front right right_front}
set histogram_units {histogram}
set unit_density 0.5
set root_gate_box {8.0 2.16}

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {0.12 5.4 0.300}
set m6_strap {0.288 5.4 0.513}
set m7_strap {0.544 10.8 1.0}
set m8_strap {1.6 21.6 2.0}
set m9_strap {1.6 21.6 2.0}
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114
set macro_m5_strap {0.12 2.7 0.6}
set macro_grid_halo {0 0.3 0 0}

# scan
set scan_chains 16
set scan_twins {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set lockup_latch DLLx1_ASAP7_75t_L
set scan_column_width 10.0

# placement
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_L
set clock_wire_layer M5
set broadcast_registers {window.left_hold window.last_phase left_front.census}

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 25
set sram_clock_buffer BUFx4_ASAP7_75t_L
set setup_margin 10
set hold_margin 4

# ECO
# The hand-off's port check takes pin transitions up to this value at clk and every input.
set handoff_pin_transition 40

# routing and fill
set min_routing_layer M2
set max_routing_layer M7
set routing_adjustment 0.25
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
