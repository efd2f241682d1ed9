# ----------------------------------------------------------------------------
# cts.tcl : clock trees, timing repair after the tree
# ----------------------------------------------------------------------------

set flow_dir  [file dirname [info script]]
set stage_dir $::env(STAGE_DIR)
set design    $::env(DESIGN)

source $flow_dir/libraries.tcl
source $flow_dir/floorplan_procs.tcl
source $flow_dir/layout_procs.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)

# Effort of the level's repairs
if {[info exists ::env(LAYOUT_EFFORT)]} {
  source $::env(LAYOUT_HOOKS)
  hook_effort $::env(LAYOUT_EFFORT)
}

# A level may correct the estimates that its clock tree is balanced on
if {[info exists ::env(ESTIMATES_TCL)]} {
  source $::env(ESTIMATES_TCL)
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The cells' fanout limit of 8 binds the tree as well
set_max_fanout 8 [current_design]
pad_masters

# Room at the ends of the SRAM pin edges
clear_macro_corners 20

# Every switching port needs a buffer of its own; the clock ports get the tree
buffer_ports -inputs -outputs
detailed_placement
estimate_parasitics -placement

# A clock that reaches hardened blocks alone is built by hand below
set block_clocks [block_clock_ports]
foreach port $block_clocks {
  set_cts_config -skip_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]
}

# The trunk rule is given below, once repair has finished with the tree
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none
foreach port $block_clocks {
  block_clock_tree $port sg13g2_buf_16
}
if {[llength $block_clocks]} {
  repair_clock_nets
}
report_cts -out_file $stage_dir/cts.rpt

# A clock with only a few sinks is left without a tree by the builder
foreach clock [clock_ports] {
  mend_small_tree $clock sg13g2_buf_8
}

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

estimate_parasitics -placement
report_clock_skew > $stage_dir/clock_skew.rpt

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------

# Sign-off reads the slow corner with 12 % more RC than these estimates,
# so capacitance and slew keep 15 % in hand and setup 0.2 ns
repair_design -cap_margin 15 -slew_margin 15
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.2

# Delay cells are kept for hold repair alone. Every end keeps 0.1 ns of
# hold slack in hand, the SRAM inputs 0.1 ns more (sram_hold_margin) and
# the hardened blocks' inputs 0.1 ns more (block_hold_margin).
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
sram_hold_margin 0.15
block_hold_margin 0.15
repair_timing -hold -hold_margin 0.1
set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Hold repair sizes drivers down without the load margin
repair_design -cap_margin 15 -slew_margin 15

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $stage_dir/placement_faults.rpt

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# From the root to the last level above the leaf buffers, clock nets run on
# Metal4 and Metal5 at double spacing. Leaf nets keep the default rule.
create_ndr -name clock_trunk -spacing {Metal4:Metal5 *2}
set trunk [clock_trunk_nets]
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
write_trunk_report $trunk $stage_dir/clock_trunk.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
slack_summary $stage_dir/slack.rpt
report_checks -path_delay max -group_path_count 5 -format end > $stage_dir/setup_end.rpt
report_checks -path_delay min -group_path_count 5 -format end > $stage_dir/hold_end.rpt
report_checks -path_delay max -fields {slew cap fanout} > $stage_dir/setup_worst.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_clock_skew > $stage_dir/clock_skew.rpt

set ::check_cell_placement 1
source $flow_dir/stage_checks.tcl

write_db  $stage_dir/${design}.odb
write_def $stage_dir/${design}.def
