# ----------------------------------------------------------------------------
# route.tcl : global and detailed routing, antennas and fill
# ----------------------------------------------------------------------------

set flow_dir  [file dirname [info script]]
set stage_dir $::env(STAGE_DIR)
set design    $::env(DESIGN)

source $flow_dir/libraries.tcl
source $flow_dir/floorplan_procs.tcl
source $flow_dir/layout_procs.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)

# Effort of the level's repairs
if {[info exists ::env(LAYOUT_EFFORT)]} {
  source $::env(LAYOUT_HOOKS)
  hook_effort $::env(LAYOUT_EFFORT)
}
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Diodes at hardened blocks
# ----------------------------------------------------------------------------

if {[llength [block_instances]]} {
  protect_block_pins sg13g2_antennanp
  global_connect
  pad_masters
  detailed_placement
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Trunk nets keep to Metal4 and Metal5. The router's own command for it
# comes from the hooks, where they are set.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set trunk [trunk_net_names]
set detail_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
  hook_trunk_layers $trunk
  set detail_options [hook_detail_options]
}

# The platform's own reserve of 0.05 above Metal2, which keeps a third of
# its tracks for pin access. The router takes seconds at this size, and
# with the larger reserves of big blocks the side columns overflowed at the
# macro corners. Metal5 loses every fourth track to the reserved
# blockages, which the router sees itself.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4-Metal5 0.05

clear_congestion_report $stage_dir/congestion.rpt
# Without timing weights: timing-driven routes kept the clock trunks from
# going round the corner of macro 1H and overflowed there
global_route -congestion_report_file $stage_dir/congestion.rpt -congestion_iterations 100 \
  -critical_nets_percentage 0 -verbose
congestion_check $stage_dir/congestion.rpt

estimate_parasitics -global_routing
slack_summary $stage_dir/slack_global.rpt
write_db  $stage_dir/${design}_global.odb
write_def $stage_dir/${design}_global.def
write_guides $stage_dir/${design}_global.guide

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# The routes are made again in full afterwards: an incremental update kept
# the overflow that repair buffers brought to the macro corners. Margins as
# after the tree, setup more, and load and slew again after setup repair,
# whose rebuffering left a load 1 % over its limit in sign-off.
pad_masters
repair_design -cap_margin 15 -slew_margin 15
repair_timing -setup -setup_margin 0.3
repair_design -cap_margin 15 -slew_margin 15
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
sram_hold_margin 0.15
block_hold_margin 0.15
repair_timing -hold -hold_margin 0.1
set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Hold repair sizes drivers down without the load margin. One buf_1 was
# left on a 1.2 mm wire at 345 fF in sign-off, so loads are repaired last.
repair_design -cap_margin 15 -slew_margin 15
detailed_placement

clear_congestion_report $stage_dir/congestion.rpt
global_route -congestion_report_file $stage_dir/congestion.rpt -congestion_iterations 100 -verbose
congestion_check $stage_dir/congestion.rpt

estimate_parasitics -global_routing
slack_summary $stage_dir/slack_repaired.rpt

set antenna_global [check_antennas -report_file $stage_dir/antenna_global.rpt]
if {$antenna_global > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Trunk nets go first and keep to the layers of their guides
detailed_route -first_nets $trunk {*}$detail_options -output_drc $stage_dir/drc_route.rpt -verbose 1

# Where trunk wires crowd a pin, a trunk net can still reach it on a lower
# layer from afar, or take a short taper without the trunk rule. Such a
# net and the trunk nets beside it are routed again, ahead of all others,
# from a wider neighbourhood each round.
foreach reach {3.0 6.0 10.0} {
  set low_trunk [dict merge [trunk_low_shapes $trunk Metal4 3.0] [trunk_taper_shapes $trunk {Metal4 Metal5} 3.0]]
  if {![dict size $low_trunk]} {
    break
  }
  set boxes [concat {*}[dict values $low_trunk]]
  set again [lsort -unique [concat [dict keys $low_trunk] [nets_near $trunk $boxes $reach]]]
  puts "Route: [dict size $low_trunk] trunk nets below Metal4 or tapered, [llength $again] routed again: $again"
  foreach name $again {
    odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
  }
  detailed_route -first_nets $again {*}$detail_options -output_drc $stage_dir/drc_trunk.rpt -verbose 1
}
set low_trunk [trunk_low_shapes $trunk Metal4 3.0]
set tapered [trunk_taper_shapes $trunk {Metal4 Metal5} 3.0]
puts "Route: [dict size $low_trunk] trunk nets below Metal4 and [dict size $tapered] with tapers away from their pins"

set antenna_routed [check_antennas -report_file $stage_dir/antenna_routed.rpt]
if {$antenna_routed > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route -first_nets $trunk {*}$detail_options -output_drc $stage_dir/drc_antenna.rpt -verbose 1
  set antenna_routed [check_antennas -report_file $stage_dir/antenna_routed.rpt]
}
puts "Antenna: $antenna_global on global routes, $antenna_routed after detailed routing"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill cells only, since decap cells break rule M1.b of the kit
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $stage_dir/placement_faults.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $stage_dir/drc.rpt
set violations [router_markers $stage_dir/drc.rpt]
set breaches [reserved_track_breaches Metal5 $stage_dir/reserved_tracks.rpt]
puts "Route: $violations router violations, $breaches reserved-track breaches, $antenna_routed antenna violations"

report_design_area
set ::check_cell_placement 1
source $flow_dir/stage_checks.tcl

# A layout that fails is kept under another name, so make never takes it
if {$violations || $breaches || $antenna_routed} {
  write_db $stage_dir/${design}_failed.odb
  error "routed layout not clean: $violations router violations, $breaches reserved-track breaches, $antenna_routed antenna violations"
}

write_db  $stage_dir/${design}.odb
write_def $stage_dir/${design}.def
