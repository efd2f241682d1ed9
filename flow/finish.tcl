# ----------------------------------------------------------------------------
# finish.tcl : final database, DEF, netlist and constraints
# ----------------------------------------------------------------------------

set stage_dir $::env(STAGE_DIR)
set design    $::env(DESIGN)

source [file dirname [info script]]/libraries.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Written ahead of any extraction, which drops the router's patches
write_db      $stage_dir/${design}.odb
write_def     $stage_dir/${design}.def
write_verilog $stage_dir/${design}.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $stage_dir/${design}_power.v
write_sdc     $stage_dir/${design}.sdc
