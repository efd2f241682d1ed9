# ----------------------------------------------------------------------------
# settings.tcl : partition rules for the bad floorplan case
# ----------------------------------------------------------------------------

# Outline
set target_utilization 0.52
set utilization_window {0.47 0.62}
set outline_width      840.0
set outline_min_height 816.48
set y_grid             15.12

# Bands north to south, as shares of the height left beside the macros
set band_north 0.20
set band_pair0 0.33
set band_pair1 0.33
set band_south 0.14

# Macros
set macro_master       RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_halo         10.0
set macro_pair_gap     20.0
set column_max_density 25

# Pins
set pin_layer_vertical   Metal4
set pin_layer_horizontal Metal3
set pin_pitch            2.88
set module_pins          34

# Routing
set signal_layers       {Metal2 Metal5}
set reserved_layer      Metal5
set reserved_pitch      1.68
set reserved_width      0.20

# Power grid
set supply_layers       {Metal5 TopMetal1}
set grid_layers         {Metal1 Metal4 TopMetal1 TopMetal2}
set strap_width         4.0
set strap_pitch         100.8
set ladder_width        1.2
set m5_strap_width      1.0
set m5_strap_pitch      50.4
set m5_macro_pitch      10.08

# Checks
set asynchronous_inputs {core_rst_n link_rst_n}
set macro_orient {*sram_0l* R0 *sram_0h* MX *sram_1l* R0 *sram_1h* MX}
set pin_sides {north mod_* north link_clk north link_rst_n south str_* south core_clk south core_rst_n south cfg_* south scan_* south test_mode}
