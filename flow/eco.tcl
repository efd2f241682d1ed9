# ----------------------------------------------------------------------------
# eco.tcl : timing repair of the routed layout at sign-off's RC
# ----------------------------------------------------------------------------

set flow_dir  [file dirname [info script]]
set stage_dir $::env(STAGE_DIR)
set design    $::env(DESIGN)
set started   [clock seconds]

source $flow_dir/libraries.tcl
source $flow_dir/floorplan_procs.tcl
source $flow_dir/layout_procs.tcl
source $flow_dir/clock_align.tcl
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
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics at sign-off's corners
# ----------------------------------------------------------------------------

source $flow_dir/parasitics.tcl
read_corner_parasitics $stage_dir $design $::flow_corners $::env(SDC_FILE)
slack_summary $stage_dir/slack_before.rpt
report_checks -path_delay max -group_path_count 10 -format end > $stage_dir/setup_end_before.rpt
report_checks -path_delay min -group_path_count 10 -format end > $stage_dir/hold_end_before.rpt

# ----------------------------------------------------------------------------
# Misses
# ----------------------------------------------------------------------------

# The stage repairs only where an end comes near a miss, or a pin misses
# its slew or load limit. Sign-off read the
# top's worst port paths 0.03 to 0.04 ns worse for setup, and hold about
# 0.025 ns worse, than this session.
set setup_trigger 0.05
set hold_trigger  0.03

# A level's settings may keep more setup and load in hand, and set the
# reserve of each layer in the ECO's global route
set eco_setup_trigger $setup_trigger
set eco_setup_margin  0.08
set eco_cap_margin    15
set eco_layer_reserve {Metal2 0.3 Metal3 0.05 Metal4-Metal5 0.05}
if {[info exists ::env(SETTINGS_TCL)]} {
  source $::env(SETTINGS_TCL)
}
set setup_trigger $eco_setup_trigger

set setup_worst [worst_slack -max]
set hold_worst  [worst_slack -min]
set slew_misses [sta::max_slew_violation_count]
set load_misses [sta::max_capacitance_violation_count]
puts [format "ECO: worst setup %.3f ns against %.2f, worst hold %.3f ns against %.2f, %d slew and %d load misses" \
  $setup_worst $setup_trigger $hold_worst $hold_trigger $slew_misses $load_misses]

# The level's tree is balanced on placement estimates, which read the top's
# deep core_clk tree 0.34 ns short of the extracted one, while the short
# branches to the partitions' clock pins came out only 0.07 ns later. The
# partitions' registers then ran up to 0.5 ns ahead of the top's, and the
# core_clk skew over both levels reached 0.81 ns against 0.6. At sign-off's
# parasitics each partition's latest register, by its view's longest clock
# tree path, is brought back to within 0.05 ns of the level's own latest
# flip-flop by buffers ahead of its clock pin.
set clock_lag_limit 0.05
set late_derate     1.05
set clock_lags [dict create]
if {[llength [block_instances]] && [info exists ::env(PART_SLOW_LIB)]} {
  set clock_lags [block_clock_lag core_clk $::env(PART_SLOW_LIB) $late_derate]
  dict for {name lag} $clock_lags {
    puts [format "ECO: %s core_clk %.3f ns ahead of the level's latest flip-flop" $name $lag]
  }
}
set clock_misses 0
foreach lag [dict values $clock_lags] {
  if {$lag > $clock_lag_limit} {
    incr clock_misses
  }
}

# An input port that switches needs a buffer of its own. Setup repair after
# the tree can remove the one that the tree stage gave it and rebuffer the
# port's net: link_rst_n of the rebuilt top then reached a gate, a repair
# buffer and a partition pin directly. The clock ports have their trees, and
# scan_en and test_mode are held by case analysis in every mode of sign-off.
set steady_ports [concat [clock_ports] scan_en test_mode]
set bare_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [$bterm getName] in $steady_ports} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    set iterm
  }]
  if {[llength $loads] != 1} {
    lappend bare_ports [$bterm getName]
    continue
  }
  set master [[[lindex $loads 0] getInst] getMaster]
  if {![get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]} {
    lappend bare_ports [$bterm getName]
  }
}
puts "ECO: [llength $bare_ports] input ports without a buffer of their own: $bare_ports"

# ----------------------------------------------------------------------------
# Unchanged layout
# ----------------------------------------------------------------------------

if {$setup_worst >= $setup_trigger && $hold_worst >= $hold_trigger && !$slew_misses && !$load_misses && !$clock_misses
    && ![llength $bare_ports]} {
  puts "ECO: no miss, routed layout kept"
  # The copy keeps the routed file's date, which make would take as stale
  file copy -force $::env(IN_DB) $stage_dir/${design}.odb
  file mtime $stage_dir/${design}.odb [clock seconds]
  file copy -force $stage_dir/slack_before.rpt $stage_dir/slack_after.rpt
  set ::check_cell_placement 1
  source $flow_dir/stage_checks.tcl
  write_def $stage_dir/${design}.def
  puts "ECO: stage took [expr {[clock seconds] - $started}] s"
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup keeps more in hand than the trigger, for the port paths above. Hold
# keeps the margins of the global-route repair.
set setup_margin $eco_setup_margin
set hold_margin  0.1
set margin_pins [concat [sram_hold_margin 0.15] [block_hold_margin 0.15]]

# Cells and pins of the routed layout, to find what the repair changes
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

remove_fillers
set cells_routed [cell_states]
set pins_routed  [net_pins]

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set trunk [trunk_net_names]
set detail_options {}
set hold_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
  hook_trunk_layers $trunk
  set detail_options [hook_detail_options]
  set hold_options [hook_hold_options]
}
foreach {layers reserve} $eco_layer_reserve {
  set_global_routing_layer_adjustment $layers $reserve
}
global_route -start_incremental

# A buffer at each bare port, beside its pin
foreach name $bare_ports {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [[[$block findBTerm $name] getNet] getName] \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]] \
    -buffer_name ${name}_port -net_name ${name}_port
}

# Clock delay ahead of the partitions, one buffer at a time. The buffers
# stand beside the tree's driver of the partition's branch, so that the
# branch keeps its own route on Metal4 and Metal5 to the partition's pin.
# Beside the pin, the buffers' last net reached it on Metal3.
set dbu [$block getDbUnitsPerMicron]
dict for {name lag} $clock_lags {
  set branch [[$block findITerm $name/core_clk] getNet]
  set driver {}
  foreach iterm [$branch getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![$master isBlock] && [$master getName] ne "sg13g2_antennanp"} {
      error "the core_clk branch of $name drives [[$iterm getInst] getName] as well"
    }
  }
  if {$driver eq ""} {
    error "no driver of the core_clk branch of $name"
  }
  foreach term [[$driver getMaster] getMTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      set output [$driver findITerm [$term getName]]
    }
  }
  lassign [$driver getLocation] x y
  set count 0
  while {$lag > $clock_lag_limit} {
    if {[incr count] > 8} {
      error "core_clk of $name still $lag ns ahead after eight buffers"
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[$output getNet] getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    set lag [dict get [block_clock_lag core_clk $::env(PART_SLOW_LIB) $late_derate] $name]
  }
  if {$count} {
    puts [format "ECO: %d buffers ahead of %s/core_clk beside %s, now %.3f ns ahead" \
      $count $name [$driver getName] $lag]
  }
}

# The nets to the partitions carry the trunk rule, as the tree's own do
if {[dict size $clock_lags]} {
  foreach net [clock_trunk_nets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr clock_trunk -net [$net getName]
    }
  }
  set trunk [trunk_net_names]
  if {[info exists ::env(LAYOUT_HOOKS)]} {
    hook_trunk_layers $trunk
  }
}

if {[info exists eco_area_per_period] && [info exists ::env(LAYOUT_HOOKS)]} {
  hook_area_per_period $eco_area_per_period
}
if {[info exists eco_string_slack]} {
  remove_buffer_strings $eco_string_slack $stage_dir/buffer_strings.rpt
}
repair_timing -setup -setup_margin $setup_margin
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Hold repair sizes drivers down without the load margin
repair_design -cap_margin $eco_cap_margin -slew_margin 15

# ----------------------------------------------------------------------------
# Legalization of the changed cells
# ----------------------------------------------------------------------------

# Every other cell is locked, so that only new, resized or moved cells take
# new sites
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $cells_routed $name] && [dict get $cells_routed $name] eq $state} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    dict set changed $name 1
  }
}
puts "ECO: [dict size $changed] new, resized or moved cells, [llength $locked] locked"

pad_masters
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# A net whose pins changed, or that reaches a changed cell, is routed anew
set pins_repaired [net_pins]
set rerouted 0
dict for {name pins} $pins_repaired {
  set touched [expr {![dict exists $pins_routed $name] || [dict get $pins_routed $name] ne $pins}]
  if {!$touched} {
    foreach pin $pins {
      if {[dict exists $changed [lindex [split $pin /] 0]]} {
        set touched 1
        break
      }
    }
  }
  set wire [[$block findNet $name] getWire]
  if {$touched && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: wires of $rerouted nets destroyed"

# The adjusted capacity keeps a margin of free tracks. The ECO's route may
# leave up to three edges one track over it, since only the touched nets
# are routed again and the router's checker judges the result.
clear_congestion_report $stage_dir/congestion.rpt
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
set overflows {}
if {[file exists $stage_dir/congestion.rpt]} {
  set file [open $stage_dir/congestion.rpt]
  set text [read $file]
  close $file
  set overflows [regexp -all -inline -line {capacity:(\d+) usage:(\d+)} $text]
  if {[llength $overflows] != 3 * [regexp -all -line {^violation type:} $text]} {
    error "unreadable congestion report $stage_dir/congestion.rpt"
  }
}
set excess [lmap {-> capacity usage} $overflows {expr {$usage - $capacity}}]
puts "ECO: global route leaves [llength $excess] gcell edges over the adjusted capacity"
if {[llength $excess] > 3 || ([llength $excess] && [tcl::mathfunc::max {*}$excess] > 1)} {
  error "global route overflows by $excess tracks, see $stage_dir/congestion.rpt"
}

set antenna_global [check_antennas -report_file $stage_dir/antenna_global.rpt]
if {$antenna_global > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
}

detailed_route -first_nets $trunk {*}$detail_options -output_drc $stage_dir/drc_route.rpt -verbose 1

# Trunk nets that reach a pin below Metal4 or by a taper are routed again,
# as after the first detailed route
foreach reach {3.0 6.0 10.0} {
  set low_trunk [dict merge [trunk_low_shapes $trunk Metal4 3.0] [trunk_taper_shapes $trunk {Metal4 Metal5} 3.0]]
  if {![dict size $low_trunk]} {
    break
  }
  set boxes [concat {*}[dict values $low_trunk]]
  set again [lsort -unique [concat [dict keys $low_trunk] [nets_near $trunk $boxes $reach]]]
  puts "ECO: [dict size $low_trunk] trunk nets below Metal4 or tapered, [llength $again] routed again: $again"
  foreach name $again {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  detailed_route -first_nets $again {*}$detail_options -output_drc $stage_dir/drc_trunk.rpt -verbose 1
}
set low_trunk [trunk_low_shapes $trunk Metal4 3.0]
set tapered [trunk_taper_shapes $trunk {Metal4 Metal5} 3.0]
puts "ECO: [dict size $low_trunk] trunk nets below Metal4 and [dict size $tapered] with tapers away from their pins"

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

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $stage_dir/placement_faults.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $stage_dir/drc.rpt
set violations [router_markers $stage_dir/drc.rpt]
set breaches [reserved_track_breaches Metal5 $stage_dir/reserved_tracks.rpt]
puts "ECO: $violations router violations, $breaches reserved-track breaches, $antenna_routed antenna violations"

report_design_area
set ::check_cell_placement 1
source $flow_dir/stage_checks.tcl

# A layout that fails is kept under another name, so make never takes it
if {$violations || $breaches || $antenna_routed} {
  write_db $stage_dir/${design}_failed.odb
  error "repaired layout not clean: $violations router violations, $breaches reserved-track breaches, $antenna_routed antenna violations"
}

# Written ahead of the extraction below
write_db  $stage_dir/${design}.odb
write_def $stage_dir/${design}.def

# ----------------------------------------------------------------------------
# Timing after the repair
# ----------------------------------------------------------------------------

if {[llength $margin_pins]} {
  unset_clock_uncertainty -hold $margin_pins
}
read_corner_parasitics $stage_dir $design $::flow_corners $::env(SDC_FILE)
slack_summary $stage_dir/slack_after.rpt
report_checks -path_delay max -group_path_count 10 -format end > $stage_dir/setup_end_after.rpt
report_checks -path_delay min -group_path_count 10 -format end > $stage_dir/hold_end_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical_after.rpt
puts "ECO: stage took [expr {[clock seconds] - $started}] s"
