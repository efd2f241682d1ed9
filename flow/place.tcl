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

# Effort of the level's repairs
if {[info exists ::env(LAYOUT_EFFORT)]} {
  source $::env(LAYOUT_HOOKS)
  hook_effort $::env(LAYOUT_EFFORT)
}

# A level may set its own target density and a fence that placement
# leaves open
set place_density 0.60
if {[info exists ::env(SETTINGS_TCL)]} {
  source $::env(SETTINGS_TCL)
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The placer holds each fence on its own and weighs no net that leaves it,
# and it puts its timing buffers outside every fence. The shared fence of
# the strip's large units stays open, so that these units and the buffers
# find their places by timing and wire, and the small fences hold the rest.
set block [ord::get_db_block]
if {[info exists strip_shared_name]} {
  foreach group [$block getGroups] {
    if {[[$group getRegion] getName] eq $strip_shared_name} {
      odb::dbGroup_destroy $group
    }
  }
  odb::dbRegion_destroy [$block findRegion $strip_shared_name]
}
global_placement -timing_driven -density $place_density

# Legalization keeps cells of no group out of the fences, and the later
# repair buffers too, so the fences go once the cells stand. The floorplan's
# DEF keeps them, and the DEF of this global placement shows the cells as
# the fences held them.
if {[llength [$block getGroups]]} {
  detailed_placement
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

# Chains follow the placed flops, and repair below buffers them
source $flow_dir/scan_stitch.tcl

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

write_verilog $stage_dir/${design}.v

set ::check_cell_placement 1
source $flow_dir/stage_checks.tcl

write_db  $stage_dir/${design}.odb
write_def $stage_dir/${design}.def

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Buffers and inverters from the port to the scan flops and clock gates.
# This runs last because it lifts the case analysis on scan_en, whose nets
# carry no slew while they are held constant.
set scan_nets  [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set scan_sinks {}
set scan_buffers 0
set scan_depth 0
set scan_fanout 0
while {[llength $scan_nets]} {
  set next {}
  foreach net $scan_nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set scan_fanout [expr {max($scan_fanout, [llength $loads])}]
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        incr scan_buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } else {
        lappend scan_sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set scan_nets $next
  if {[llength $next]} {
    incr scan_depth
  }
}
unset_case_analysis [get_ports scan_en]
set scan_slew 0.0
foreach sink $scan_sinks {
  set scan_slew [expr {max($scan_slew, [get_property [get_pins $sink] slew_max])}]
}
set report [open $stage_dir/scan_enable.rpt w]
puts $report [format "scan_en_sinks    %d\nscan_en_buffers  %d\nscan_en_levels   %d\nscan_en_fanout   %d\nscan_en_slew_ns  %.3f" \
  [llength $scan_sinks] $scan_buffers $scan_depth $scan_fanout $scan_slew]
close $report
