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
set read_band      40.0

# Strip units from west to east in the order of the data, each with the
# hierarchical names of its cells. The delayed path, which holds the macros
# and the longer chain, comes first, and the prompt path ends beside the
# record output, which joins both. The north lane's units stand under the
# partitions' stream pins.
set strip_units {
  west            {u_apb_regs u_cfg_sync u_counters}
  merge_a         u_merge_a
  strip_0         {g_strip[0]}
  root            u_merge_root
  delay_buffer    u_delay_buffer
  copy_fifo       u_copy_fifo
  delay_merge     u_delay_merge
  delayed_groups  u_delayed_groups
  window_stage    u_window_stage
  prompt_window   u_prompt_window
  prompt_resolve  u_prompt_resolve
  record_out      u_record_out
}

# Ranks of the strip from west to east. Units of one rank are fed side by
# side or exchange data in both directions every cycle.
set strip_ranks {
  west merge_a strip_0 root {delay_buffer copy_fifo delay_merge}
  delayed_groups window_stage {prompt_window prompt_resolve record_out}
}

# Least padded area a band is sized for, in um2. Repair grows the cells of
# a small unit that drives long wires, and the window stage's 251 cells
# overflowed a band sized for their padded area alone.
set strip_min_band 20000.0

# The delay path and the prompt path share one fence over their bands. The
# placer holds each fence on its own and weighs no net that leaves it, so
# one fence a unit there more than doubled the wire at placement, and the
# shared fence stays open in global placement. The delayed window keeps a
# fence of its own, held: in the shared fence the placer put it east of the
# window stage and the prompt window west of it.
set strip_shared_name main
set strip_shared {
  delay_buffer copy_fifo delay_merge
  prompt_window prompt_resolve record_out
}

set strip_north {
  strip_1         {g_strip[1]}
  merge_b         u_merge_b
}
set strip_north_height 90.0

# Units whose registers the plan spreads over the bands of other units of
# the shared fence as well, with those bands. The prompt window's entries
# feed the resolver's slot queues, about 1,100 registers, and stand among
# them: a fence that held the window in its own band put all those nets
# and the delayed path's across one edge, which global routing could not
# carry (R25).
set strip_spread {
  prompt_window   {prompt_window prompt_resolve}
}

# Stream lengths that the plan gives, in um from the stream pins or the
# unit's centre, or the centre of the bands it spreads over, to the next
# unit's centre, and the margin of the placed top over them, as a share and
# in um
set strip_lengths {
  u_part0         merge_a         378
  u_part1         merge_a         1374
  u_part2         merge_b         327
  u_part3         merge_b         798
  root            window_stage    2490
  window_stage    prompt_window   381
  window_stage    delayed_groups  594
  prompt_resolve  record_out      227
  delayed_groups  record_out      1258
}
set strip_length_margin {0.25 50.0}

# A member may stand this far outside its fence once repair and
# legalization have moved it, in um
set strip_region_margin 20.0

# The ECO stage repairs setup below 0.2 ns, to keep release 1.0.1's
# +0.148 ns at sign-off, which reads the top's ports 0.03 to 0.04 ns worse.
# Its repair otherwise stopped at +0.03 ns, where a step of slack cost more
# area than the router weighs it at. Loads keep 30 % in hand: a buffer's
# long net in the channel read 326 fF at sign-off against 300.
set eco_setup_trigger   0.2
set eco_setup_margin    0.25
set eco_area_per_period 20
set eco_cap_margin      30

# The route stage's repair left strings of up to six buffers with one load
# each on the top's worst paths (0.74 ns on the prompt window's partner
# select of 925126f). The ECO takes them out below this setup slack.
set eco_string_slack    0.3

# The routed top's detailed wires take the global route's reserve of
# tracks in places, and the ECO's incremental global route counted them
# against it: 40 edges read over capacity on the top of 4e5e86e. The ECO
# judges its global route of the top against the full tracks, and the
# router's checker judges the result.
set eco_layer_reserve {Metal2 0 Metal3 0 Metal4-Metal5 0}

# Global placement's target density: the strip's bands are planned at
# about 65 % of their free room with the padding
set place_density 0.70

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
set grid_layers    {Metal1 Metal4 TopMetal1 TopMetal2}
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
