# ----------------------------------------------------------------------------
# pdn_top.tcl : top grid on TopMetal1 and TopMetal2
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
# reservation pitches apart. In the core grid they only place the via stacks
# and are removed after the grid is built.
set m5_offset  [expr {$reserved_pitch / 2}]
set m5_spacing [expr {2 * $reserved_pitch - $m5_strap_width}]

# TopMetal1 straps, with a narrow Metal4 ladder on the same centre line
set strap_offset   $strap_start
set strap_spacing  8.0
set ladder_offset  $strap_offset
set ladder_spacing [expr {$strap_width + $strap_spacing - $ladder_width}]

# TopMetal2 straps run east-west over the partitions and the strip
set tm2_offset  20.0
set tm2_spacing 6.0

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The Metal1 rails climb only to the Metal4 ladder, which rises through
# Metal5 to TopMetal1 only where a Metal5 strap line lies between two
# reserved tracks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width $ladder_width -spacing $ladder_spacing \
  -pitch $strap_pitch -offset $ladder_offset
add_pdn_stripe -grid core -layer Metal5 -width $m5_strap_width -spacing $m5_spacing \
  -pitch $m5_strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing \
  -pitch $tm2_pitch -offset $tm2_offset
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Metal5 straps cross the SRAMs' upright Metal4 supply pins
define_pdn_grid -name macros -macro -cells $macro_master
add_pdn_stripe -grid macros -layer Metal5 -width $m5_strap_width -spacing $m5_spacing \
  -pitch $m5_macro_pitch -offset $m5_offset
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

# The partitions bring their supply pins up on TopMetal1, joined from TopMetal2
define_pdn_grid -name partitions -macro -cells $part_master
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# ----------------------------------------------------------------------------
# Via stacks only on Metal5 outside the macros
# ----------------------------------------------------------------------------

# The core grid keeps its Metal4 to TopMetal1 via stacks, whose Metal5
# enclosures overlap, and loses the Metal5 straps between them, so the free
# Metal5 tracks stay with the routes over the block. The macros keep theirs.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set box [$inst getBBox]
  set halo_dbu [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  lappend macro_boxes [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
                            [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}

set core_m5_removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} continue
      set over_macro 0
      foreach macro $macro_boxes {
        lassign $macro x1 y1 x2 y2
        if {[$wire xMin] >= $x1 && [$wire xMax] <= $x2 && [$wire yMin] >= $y1 && [$wire yMax] <= $y2} {
          set over_macro 1
          break
        }
      }
      if {!$over_macro} {
        odb::dbSBox_destroy $wire
        incr core_m5_removed
      }
    }
  }
}
puts "core grid Metal5 straps removed: $core_m5_removed"
