# ----------------------------------------------------------------------------
# floorplan_top.tcl : top outline, partition row, strip macros and pins
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
source $flow_dir/settings_top.tcl
source $flow_dir/floorplan_procs.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Partitions by their index, u_part0 to u_part3 west to east
proc partition_index {inst} {
  regexp {(\d+)\D*$} [regsub {u_part$} [$inst getName] ""] -> index
  return $index
}
set parts [lsort -command {apply {{a b} {expr {[partition_index $a] - [partition_index $b]}}}} \
  [instances_of $part_master]]
if {[llength $parts] != 4} {
  error "expected four $part_master instances, found [llength $parts]"
}

set part [[ord::get_db] findMaster $part_master]
set part_width  [expr {[$part getWidth]  / $dbu}]
set part_height [expr {[$part getHeight] / $dbu}]

set macros [instances_of $macro_master]
set master [[ord::get_db] findMaster $macro_master]
set macro_width  [expr {[$master getWidth]  / $dbu}]
set macro_height [expr {[$master getHeight] / $dbu}]

# The strip holds the top's own cells at the planned utilization beside its
# two macros and their halos, and is at least about 300 um tall.
set width      [snap [expr {4 * $part_width + 3 * $channel_width + 2 * $edge_margin}] 0.48]
set cell_area  [cell_area]
set halo_area  [expr {($macro_width + 2 * $macro_halo) * ($macro_height + $macro_halo) - $macro_width * $macro_height}]
set macro_room [expr {[llength $macros] * ($macro_width * $macro_height + $halo_area)}]
set strip      [expr {max($strip_min_height, ($cell_area / $target_utilization + $macro_room) / $width)}]
set height     [snap [expr {max($width / $aspect_ratio, $part_height + $channel_width + $strip)}] $y_grid]
set strip      [expr {$height - $part_height - $channel_width}]

puts [format "Floorplan: cell area %.0f um2, outline %.2f x %.2f um (aspect %.2f), strip %.1f um" \
  $cell_area $width $height [expr {$width / $height}] $strip]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site CoreSite
make_layout_tracks
set_routing_layers -signal [join $signal_layers -]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# All in R0 flush with the north edge, under their modules' pins, with their
# origins on the 15.12 um grid so that their reserved tracks and rows line up
# with the top's. Rows left north of them would need straps of their own.
set part_y [snap_down [expr {$height - $part_height}] $y_grid]
set part_x {}
foreach inst $parts {
  set x [snap [expr {$edge_margin + [partition_index $inst] * ($part_width + $channel_width)}] 0.48]
  place_macro -macro_name [$inst getName] -location [list $x $part_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend part_x $x
}

# ----------------------------------------------------------------------------
# Delay-buffer macros
# ----------------------------------------------------------------------------

# Side by side in the south half of the strip, pins north towards the logic,
# west of the record output at the east edge.
set macro_y [snap [expr {$edge_margin + $macro_halo}] $reserved_pitch]
set x [snap [expr {$width - $edge_margin - $record_room - 2 * $macro_width - $macro_gap}] 0.48]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation MX -exact
  $inst setPlacementStatus FIRM
  sram_halo $inst $macro_halo
  set x [snap [expr {$x + $macro_width + $macro_gap}] 0.48]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# North: each module's 34 pins above its partition, in module order
set slot [expr {$part_width / 8}]
set span [expr {($module_pins - 1) * $pin_pitch}]
for {set m 0} {$m < 32} {incr m} {
  set names [concat [bus mod_data [expr {32 * $m + 31}] [expr {32 * $m}]] "mod_valid\[$m\]" "mod_ready\[$m\]"]
  set x0 [expr {[lindex $part_x [expr {$m / 8}]] + ($m % 8) * $slot + ($slot - $span) / 2}]
  pin_row $names [snap $x0 0.48] $pin_pitch north $pin_layer_vertical
}

# Link clock and reset in the channel between u_part1 and u_part2
set channel [expr {[lindex $part_x 1] + $part_width + $channel_width / 2}]
pin_row {link_clk link_rst_n} [snap [expr {$channel - 0.96}] 0.48] 1.92 north $pin_layer_vertical

# West, within the strip: APB clock, reset and bus
set west [concat pclk presetn apb_psel apb_penable apb_pwrite [bus apb_paddr 11 0] \
  [bus apb_pwdata 31 0] [bus apb_prdata 31 0] apb_pready apb_pslverr]
pin_row $west [snap [expr {$edge_margin + 10}] 0.42] $pin_pitch west $pin_layer_horizontal

# East, within the strip: the coincidence records
set east [concat coinc_valid coinc_ready [bus coinc_data 127 0]]
pin_row $east [snap [expr {$edge_margin + 10}] 0.42] $pin_pitch east $pin_layer_horizontal

# South: core clock and reset in the middle, scan on either side
set south [concat [bus scan_in 19 0] scan_en test_mode core_clk core_rst_n [bus scan_out 19 0]]
set start [snap [expr {($width - ([llength $south] - 1) * $pin_pitch) / 2}] 0.48]
pin_row $south $start $pin_pitch south $pin_layer_vertical

pad_masters

# ----------------------------------------------------------------------------
# Scan flops, power grid, reserved tracks
# ----------------------------------------------------------------------------

source $flow_dir/scan_swap.tcl
source $flow_dir/pdn_top.tcl
keep_supply_pins [lindex $supply_layers end]
reserve_tracks $reserved_layer $reserved_pitch $reserved_width

# The constraints name registers, so they are read once the scan flops stand
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)
source $flow_dir/stage_checks.tcl

write_db  $::env(STAGE_DIR)/$::env(DESIGN).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN).def
