# ----------------------------------------------------------------------------
# place.tcl : timing-driven global placement and detailed placement
# ----------------------------------------------------------------------------

set flow_dir  [file dirname [info script]]
set stage_dir $::env(STAGE_DIR)
set design    $::env(DESIGN)

source $flow_dir/libraries.tcl
source $flow_dir/floorplan_procs.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density 0.60

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db  $stage_dir/${design}_global.odb
write_def $stage_dir/${design}_global.def

# ----------------------------------------------------------------------------
# Electrical repair and detailed placement
# ----------------------------------------------------------------------------

# The padding lives in the session, not in the database
pad_masters
repair_design
detailed_placement

# Setup repair on placement parasitics, ahead of the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
detailed_placement
optimize_mirroring

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end > $stage_dir/setup_end.rpt
report_checks -path_delay max -fields {slew cap fanout} > $stage_dir/setup_worst.rpt

set ::check_cell_placement 1
source $flow_dir/stage_checks.tcl

write_db  $stage_dir/${design}.odb
write_def $stage_dir/${design}.def
