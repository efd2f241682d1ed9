# ----------------------------------------------------------------------------
# final_timing.tcl : extracted timing of the final layout at one corner
# ----------------------------------------------------------------------------

set flow_dir  [file dirname [info script]]
set stage_dir $::env(STAGE_DIR)
set design    $::env(DESIGN)
set corner    $::env(CORNER)

source $flow_dir/libraries.tcl
source $flow_dir/layout_procs.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# At sign-off's parasitics, as the ECO stage and the timing views
source $flow_dir/parasitics.tcl
read_corner_parasitics $stage_dir $design [list $corner] $::env(SDC_FILE)

slack_summary $stage_dir/slack_${corner}.rpt
report_checks -path_delay max -group_path_count 10 -format end > $stage_dir/setup_end_${corner}.rpt
report_checks -path_delay min -group_path_count 10 -format end > $stage_dir/hold_end_${corner}.rpt
report_checks -path_delay max -fields {slew cap fanout} > $stage_dir/setup_worst_${corner}.rpt
report_checks -path_delay min -fields {slew cap fanout} > $stage_dir/hold_worst_${corner}.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical_${corner}.rpt
report_clock_skew > $stage_dir/clock_skew_${corner}.rpt
report_clock_skew -hold >> $stage_dir/clock_skew_${corner}.rpt
