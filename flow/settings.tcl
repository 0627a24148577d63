# Binnacle-CHE layout settings

# Inputs and results
set design che
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
}
set netlist build/che/synth/che.v
if {[info exists ::env(CHE_NETLIST)]} {
    set netlist $::env(CHE_NETLIST)
}
set flow_sdc constraints/che_flow.sdc
set view_sdc constraints/che_func.sdc
set results_dir build/che/pnr
if {[info exists ::env(CHE_RESULTS)]} {
    set results_dir $::env(CHE_RESULTS)
}
set limits_file signoff/che.limits.toml
set scan_swap_script flow/scan_swap.tcl
set scan_stitch_script flow/scan_stitch.tcl
set thread_count 8

# Libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeram_32x46}
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}
set cell_groups {AO INVBUF OA SEQ SIMPLE}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set slvt_limit_pct 25.0
set slvt_guard_pct 22.0

# Floorplan
set core_utilization 0.56
set core_aspect 1.5

# Fix the outline at RTL freeze: 608 rows by 4,561 sites, a 246.29 x 164.16 um core at 56% of the frozen netlist
set core_rows 608
set core_sites 4561
set row_height 0.27
set site_width 0.054
set core_margin_rows 8
set core_margin_sites 60
set channel_width 18.0
set macro_halo 1.0
set macro_gap 0.96
set channel_max_density 60
set min_gap 14.0
set gap_shares {0.40 0.25 0.35}
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_L
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_keepout 6.0
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# Power grid
set supply_voltage 0.63
set rail_width 0.018
set macro_strap_width 0.2
set macro_strap_pitch 0.768
set macro_strap_offset 0.332
set macro_m5_width 0.12
set macro_m5_pitch 4.0
set macro_m5_offset 1.0
set m9_width 0.4
set m9_pitch 2.4
set stack_columns 2
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set m8_m9_cut_pitch 0.114
set stack_cut_pitch {0.34 0.08}
set ir_limit_pct 2.0
set grid_halo 0.5
set ir_activity 0.1

# Placement
set place_density 0.60
set max_fanout 24
set lane_pattern *lane*
set lane_density_limit 0.70
set density_bin 10.0
set xbar_pattern *xbar*
set xbar_max_distance 200.0
set scan_chain_count 16

# Clock tree
set trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_step 70.0
set trunk_row_offset 4.0
set trunk_ndr clock_trunk
set trunk_layers {M6 M7}
set trunk_width 0.16
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_wire_layer M5
set macro_gate_cell ICGx3_ASAP7_75t_L
set max_insertion 380.0
set max_skew 60.0
set cts_skew_target 45.0
set setup_margin 10.0
set hold_margin 10.0

# Routing
set layer_adjustments {M2 0.50 M3 0.35 M4 0.30 M5 0.25 M6 0.20 M7 0.20}
set route_wns_limit 34.0
if {[info exists ::env(ROUTE_WNS_LIMIT)]} {
    set route_wns_limit $::env(ROUTE_WNS_LIMIT)
}

# Routed repair: SLVT cells trade for LVT while their paths keep this much setup slack at SS
set leakage_margin 20.0

# Finish
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
