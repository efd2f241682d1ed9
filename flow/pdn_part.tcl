# ----------------------------------------------------------------------------
# pdn_part.tcl : partition grid on Metal5 and TopMetal1
# ----------------------------------------------------------------------------

# Supply nets
set block [ord::get_db_block]
foreach {name type} {VDD POWER VSS GROUND} {
  if {[$block findNet $name] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Stripe offsets count to the centre line. Metal5 straps are centred between
# two reserved tracks, 0.84 um above one, and the two supplies lie two
# reservation pitches apart.
set m5_offset  [expr {$reserved_pitch / 2}]
set m5_spacing [expr {2 * $reserved_pitch - $m5_strap_width}]

# TopMetal1 straps, with a narrow Metal4 ladder on the same centre line
set strap_offset   $strap_start
set strap_spacing  8.0
set ladder_offset  $strap_offset
set ladder_spacing [expr {$strap_width + $strap_spacing - $ladder_width}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The Metal1 rails repeat every 3.78 um, off the 1.68 um reservation grid, so
# they climb only to the Metal4 ladder. The ladder rises to Metal5 and
# TopMetal1 only where a Metal5 strap lies between two reserved tracks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width $ladder_width -spacing $ladder_spacing \
  -pitch $strap_pitch -offset $ladder_offset
add_pdn_stripe -grid core -layer Metal5 -width $m5_strap_width -spacing $m5_spacing \
  -pitch $m5_strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# Metal5 straps cross the macros' upright Metal4 supply pins. Each macro's
# lower edge lies on the reservation grid, so the same offset holds for all.
define_pdn_grid -name macros -macro -cells $macro_master
add_pdn_stripe -grid macros -layer Metal5 -width $m5_strap_width -spacing $m5_spacing \
  -pitch $m5_macro_pitch -offset $m5_offset
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen
