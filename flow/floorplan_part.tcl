# ----------------------------------------------------------------------------
# floorplan_part.tcl : partition outline, macros, pins and reservations
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
source $flow_dir/settings_part.tcl
source $flow_dir/floorplan_procs.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set macros [instances_of $macro_master]
set master [[ord::get_db] findMaster $macro_master]
set macro_width  [expr {[$master getWidth]  / $dbu}]
set macro_height [expr {[$master getHeight] / $dbu}]

# Utilization is cell area over the core less the macros and their halos,
# which lie on the west, east and pin-less long edge of each macro. The
# flops count at the size of the scan flops that replace them.
set cell_area  [cell_area]
set halo_area  [expr {($macro_width + 2 * $macro_halo) * ($macro_height + $macro_halo) - $macro_width * $macro_height}]
set macro_room [expr {[llength $macros] * ($macro_width * $macro_height + $halo_area)}]
set core_need  [expr {$cell_area / $target_utilization + $macro_room}]
set width      $outline_width
set height     [snap [expr {max($core_need / $width, $outline_min_height)}] $y_grid]

puts [format "Floorplan: cell area %.0f um2, %d macros, outline %.2f x %.2f um, utilization %.3f" \
  $cell_area [llength $macros] $width $height [expr {$cell_area / ($width * $height - $macro_room)}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site CoreSite
make_layout_tracks
set_routing_layers -signal [join $signal_layers -]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Macro names carry the pair and the word: u_sram_0l is pair 0, low word
proc macro_named {macros pair word} {
  foreach inst $macros {
    if {[regexp "sram_${pair}${word}\\M" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro for pair $pair, word $word"
}

# Height left for the bands beside the four macros and the pair gap
set band_room [expr {$height - 4 * $macro_height - $macro_pair_gap}]
set macro_x   [snap [expr {($width - $macro_width) / 2}] 0.48]

# Lower edges on the reservation grid, so that the macro straps line up
set y_1h [snap [expr {$band_room * $band_south}] $reserved_pitch]
set y_1l [snap [expr {$y_1h + $macro_height + $band_room * $band_pair1}] $reserved_pitch]
set y_0h [snap [expr {$y_1l + $macro_height + $macro_pair_gap}] $reserved_pitch]
set y_0l [snap [expr {$y_0h + $macro_height + $band_room * $band_pair0}] $reserved_pitch]
if {$y_0l + $macro_height > $height - 0.5 * $band_room * $band_north} {
  error "macros do not fit the outline of height $height"
}

# Low words in R0 with pins south, high words in MX with pins north, so each
# pair faces its band and the pin-less edges of 0H and 1L face each other.
foreach {pair word y orient} [list 0 l $y_0l R0  0 h $y_0h MX  1 l $y_1l R0  1 h $y_1h MX] {
  set inst [macro_named $macros $pair $word]
  place_macro -macro_name [$inst getName] -location [list $macro_x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Side columns carry the north-south routes past the macros, so cells are kept sparse there
foreach inst $macros {
  sram_halo $inst $macro_halo
  lassign [box_of $inst] x1 y1 x2 y2
  placement_blockage 0 $y1 [expr {$x1 - $macro_halo}] $y2 $column_max_density
  placement_blockage [expr {$x2 + $macro_halo}] $y1 $width $y2 $column_max_density
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# North: each module's 34 pins together, modules 0 to 7 west to east
set slot [expr {$width / 8}]
set span [expr {($module_pins - 1) * $pin_pitch}]
for {set m 0} {$m < 8} {incr m} {
  set names [concat [bus mod_data [expr {32 * $m + 31}] [expr {32 * $m}]] "mod_valid\[$m\]" "mod_ready\[$m\]"]
  pin_row $names [snap [expr {$m * $slot + ($slot - $span) / 2}] 0.48] $pin_pitch north $pin_layer_vertical
}

# Link clock and reset between modules 3 and 4
pin_row {link_clk link_rst_n} [snap [expr {$width / 2 - 0.96}] 0.48] 1.92 north $pin_layer_vertical

# South: configuration and scan to the west, core clock in the middle, stream to the east
set south [concat [bus cfg_idle_cycles 15 0] scan_en test_mode [bus scan_in 3 0] \
  core_clk core_rst_n [bus scan_out 3 0] str_ready str_valid str_idle [bus str_data 63 0]]
set start [snap [expr {($width - ([llength $south] - 1) * $pin_pitch) / 2}] 0.48]
pin_row $south $start $pin_pitch south $pin_layer_vertical

pad_masters

# ----------------------------------------------------------------------------
# Scan flops, power grid, reserved tracks
# ----------------------------------------------------------------------------

source $flow_dir/scan_swap.tcl
source $flow_dir/pdn_part.tcl
keep_supply_pins [lindex $supply_layers end]
reserve_tracks $reserved_layer $reserved_pitch $reserved_width

# The constraints name registers, so they are read once the scan flops stand
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)
source $flow_dir/stage_checks.tcl

write_db  $::env(STAGE_DIR)/$::env(DESIGN).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN).def
