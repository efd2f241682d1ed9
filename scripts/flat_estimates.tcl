# ----------------------------------------------------------------------------
# flat_estimates.tcl : netlist and estimated parasitics of a placed level
# ----------------------------------------------------------------------------

set out_dir $::env(OUT_DIR)
set design  $::env(DESIGN)

source [file dirname [info script]]/../flow/libraries.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)

# Placement estimates stand in for extraction until the level is routed.
# Ideal clock nets get no estimate, so the clocks are propagated first.
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $out_dir/$design.spef
write_verilog $out_dir/$design.v
