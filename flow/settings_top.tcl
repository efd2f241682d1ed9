# ----------------------------------------------------------------------------
# settings_top.tcl : top outline, partition row, strip and grid
# ----------------------------------------------------------------------------

# Outline
set utilization_window {0.30 0.62}
set aspect_ratio       2.0
set edge_margin        20.16
set channel_width      20.16
set north_band         60.48
set strip_min_height   302.4
set y_grid             15.12

# Partitions and macros
set part_master    csu_part
set macro_master   RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_halo     10.0
set macro_gap      30.0
set record_room    150.0

# Pins
set pin_layer_vertical   Metal4
set pin_layer_horizontal Metal3
set pin_pitch            2.88
set module_pins          34

# Routing
set signal_layers  {Metal2 Metal5}
set reserved_layer Metal5
set reserved_pitch 1.68
set reserved_width 0.20

# Power grid
set supply_layers  {TopMetal1 TopMetal2}
set strap_width    4.0
set strap_start    15.0
set strap_pitch    100.8
set ladder_width   1.2
set m5_strap_width 1.0
set m5_strap_pitch 50.4
set m5_macro_pitch 10.08
set tm2_width      6.0
set tm2_pitch      60.48

# Checks
set asynchronous_inputs {core_rst_n link_rst_n presetn}
set macro_orient {*u_sram_lo* MX *u_sram_hi* MX}
set pin_sides {north mod_* north link_clk north link_rst_n west apb_* west pclk west presetn east coinc_* south core_clk south core_rst_n south scan_* south test_mode}
