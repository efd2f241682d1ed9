# ----------------------------------------------------------------------------
# views_part.tcl : abstract and timing view of the routed partition
# ----------------------------------------------------------------------------

set stage_dir $::env(STAGE_DIR)
set design    $::env(DESIGN)
set corner    $::env(CORNER)

source [file dirname [info script]]/libraries.tcl
read_db $::env(IN_DB)

# The model counts the driving cell of the clock port into every arc, so
# the constraints are read without the set_driving_cell lines
set file [open $::env(SDC_FILE)]
set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*set_driving_cell\M}]
close $file
set file [open $stage_dir/${design}_${corner}.sdc w]
puts $file [join $lines "\n"]
close $file

set ::clock_tree_built 1
read_sdc $stage_dir/${design}_${corner}.sdc
# A placed partition has no wires yet, so its views take placement estimates
if {[info exists ::env(VIEW_ESTIMATES)]} {
  source $::env(RC_TCL)
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stage_dir/${design}_${corner}.spef
  read_spef $stage_dir/${design}_${corner}.spef
}

write_timing_model -library_name ${design}_${corner} $stage_dir/${design}_${corner}.lib
# Obstructions that cover the whole outline also cover the pins, and the
# top's router found no way into any of them. The router's own abstract
# keeps the edge in detail; OpenROAD merges grown shapes instead.
if {[info exists ::env(ABSTRACT_FILE)]} {
  set abstract_options {-bloat_factor 10}
  if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
    set abstract_options [hook_abstract_options]
  }
  write_abstract_lef {*}$abstract_options $::env(ABSTRACT_FILE)
}
