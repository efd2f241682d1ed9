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

# The row of partitions sets the width, and the height is exactly half of
# it, so the width is kept on twice the site grid. The partitions stand on
# the 15.12 um grid below a north band of at least its planned height, which
# holds the link ports' buffers and hold cells. The strip takes the rest,
# at least about 300 um.
set width  [snap [expr {4 * $part_width + 3 * $channel_width + 2 * $edge_margin}] [expr {0.48 * $aspect_ratio}]]
set height [expr {$width / $aspect_ratio}]
set part_y [snap_down [expr {$height - $north_band - $part_height}] $y_grid]
set strip  [expr {$part_y - $channel_width}]
if {$strip < $strip_min_height} {
  error [format "strip of %.1f um is below %.1f um" $strip $strip_min_height]
}

# Utilization of the strip beside its two macros and their halos
set cell_area   [cell_area]
set halo_area   [expr {($macro_width + 2 * $macro_halo) * ($macro_height + $macro_halo) - $macro_width * $macro_height}]
set macro_room  [expr {[llength $macros] * ($macro_width * $macro_height + $halo_area)}]
set utilization [expr {$cell_area / ($width * $strip - $macro_room)}]

puts [format "Floorplan: cell area %.0f um2, outline %.2f x %.2f um (aspect %.4f), north band %.2f um, strip %.2f um at %.1f %%" \
  $cell_area $width $height [expr {$width / $height}] [expr {$height - $part_y - $part_height}] $strip [expr {100 * $utilization}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site CoreSite
make_layout_tracks
set_routing_layers -signal [join $signal_layers -]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# All in R0 below the north band, under their modules' pins, with their
# origins on the 15.12 um grid so that their reserved tracks and rows line up
# with the top's. The partitions' north pins are reached from the band.
set part_x {}
foreach inst $parts {
  set x [snap [expr {$edge_margin + [partition_index $inst] * ($part_width + $channel_width)}] 0.48]
  place_macro -macro_name [$inst getName] -location [list $x $part_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend part_x $x
}

# The band north of the partitions and the channels between them are kept
# for the link ports' buffers and hold cells. Soft blockages keep the
# strip's logic out of them in global placement, while legalization may
# still put cells there. The margins beside the partitions hold no cells:
# strip logic that legalization had moved there overflowed the 20 um
# columns on global routes.
set part_top [expr {$part_y + $part_height}]
[placement_blockage 0 $part_top $width $height] setSoft
placement_blockage 0 $part_y [lindex $part_x 0] $part_top
foreach x1 [lrange $part_x 0 end-1] x2 [lrange $part_x 1 end] {
  [placement_blockage [expr {$x1 + $part_width}] $part_y $x2 $part_top] setSoft
}
placement_blockage [expr {[lindex $part_x end] + $part_width}] $part_y $width $part_top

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
# Scan flops and the strip
# ----------------------------------------------------------------------------

source $flow_dir/scan_swap.tcl

# Delay-buffer macros, strip units and their regions
source $flow_dir/strip_plan.tcl

# ----------------------------------------------------------------------------
# Power grid, reserved tracks
# ----------------------------------------------------------------------------

source $flow_dir/pdn_top.tcl
keep_supply_pins [lindex $supply_layers end]
reserve_tracks $reserved_layer $reserved_pitch $reserved_width

# The constraints name registers, so they are read once the scan flops stand
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)
source $flow_dir/stage_checks.tcl

write_db  $::env(STAGE_DIR)/$::env(DESIGN).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN).def
