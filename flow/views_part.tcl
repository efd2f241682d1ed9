# ----------------------------------------------------------------------------
# views_part.tcl : abstract and slow timing view of the partition
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
read_db $::env(IN_DB)

# Timing from placement estimates, until the routed partition replaces them
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$::env(DESIGN).lef
write_timing_model -library_name $::env(DESIGN)_slow $::env(STAGE_DIR)/$::env(DESIGN)_slow.lib
