# ----------------------------------------------------------------------------
# floorplan_procs.tcl : steps shared by both floorplans
# ----------------------------------------------------------------------------

proc snap {value step} {
  expr {round(ceil($value / $step - 1e-9)) * $step}
}

proc snap_down {value step} {
  expr {round(floor($value / $step + 1e-9)) * $step}
}

proc microns {value} {
  expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc box_of {inst} {
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

# Standard-cell area in um2, flops counted at the size of their scan twin
proc cell_area {} {
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_dfrbp} [$master getName] sg13g2_sdfrbp]]
    if {$twin ne "NULL"} {
      set master $twin
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $area
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Tracks on the 0.42 um pitch from the origin on Metal1 to Metal5, so that
# every fourth Metal5 track lies on the 1.68 um reservation grid.
proc make_layout_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc placement_blockage {x1 y1 x2 y2 {max_density ""}} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [microns $x1] [microns $y1] \
    [microns $x2] [microns $y2]]
  if {$max_density ne ""} {
    $blockage setMaxDensity $max_density
  }
  return $blockage
}

# Halos on the west, east and pin-less long edge of an SRAM
proc sram_halo {inst halo} {
  lassign [box_of $inst] x1 y1 x2 y2
  if {[$inst getOrient] eq "R0"} {
    placement_blockage [expr {$x1 - $halo}] $y1 $x1 [expr {$y2 + $halo}]
    placement_blockage $x2 $y1 [expr {$x2 + $halo}] [expr {$y2 + $halo}]
    placement_blockage $x1 $y2 $x2 [expr {$y2 + $halo}]
  } else {
    placement_blockage [expr {$x1 - $halo}] [expr {$y1 - $halo}] $x1 $y2
    placement_blockage $x2 [expr {$y1 - $halo}] [expr {$x2 + $halo}] $y2
    placement_blockage $x1 [expr {$y1 - $halo}] $x2 $y1
  }
}

proc bus {name msb lsb} {
  set bits {}
  for {set i $lsb} {$i <= $msb} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pins in a row along one edge, from the given start at the given pitch
proc pin_row {names start pitch edge layer} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set at $start
  foreach name $names {
    switch $edge {
      north { set location [list $at [expr {[$die yMax] / $dbu}]] }
      south { set location [list $at [expr {[$die yMin] / $dbu}]] }
      west  { set location [list [expr {[$die xMin] / $dbu}] $at] }
      east  { set location [list [expr {[$die xMax] / $dbu}] $at] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $pitch}]
  }
}

# One site each side of flip-flops and of cells with five or more signal pins
proc pad_masters {} {
  set padded {}
  foreach cell [get_lib_cells */*] {
    set signal_pins 0
    set sequential 0
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[get_property $pin direction] in {input output bidirect}} {
        incr signal_pins
      }
      if {[get_property $pin is_register_clock]} {
        set sequential 1
      }
    }
    set master [[ord::get_db] findMaster [get_name $cell]]
    if {($sequential || $signal_pins >= 5) && $master ne "NULL" && ![$master isBlock]} {
      lappend padded [get_name $cell]
    }
  }
  set padded [lsort -unique $padded]
  puts "Floorplan: padding on [llength $padded] masters: $padded"
  set_placement_padding -masters $padded -left 1 -right 1

  set report [open $::env(STAGE_DIR)/padding.rpt w]
  puts $report [join $padded "\n"]
  close $report
}

# Every fourth Metal5 track is kept free across the whole outline. The
# blockages follow the grid, whose Metal5 straps lie between them, because
# the grid builder drops straps that come near a blockage.
proc reserve_tracks {layer_name pitch width} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set die   [$block getDieArea]
  set half  [expr {[microns $width] / 2}]
  set count 0
  for {set y [$die yMin]} {$y <= [$die yMax]} {incr y [microns $pitch]} {
    odb::dbObstruction_create $block $layer [$die xMin] [expr {max([$die yMin], $y - $half)}] \
      [$die xMax] [expr {min([$die yMax], $y + $half)}]
    incr count
  }
  puts "Floorplan: $count reserved $layer_name tracks"
}

# The grid builder also makes supply pins of rails and straps that reach the
# edge. Only shapes on the given layer stay, where the level above joins them.
proc keep_supply_pins {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set removed 0
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set kept {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          incr removed
        }
      }
      odb::dbBPin_destroy $bpin
    }
    foreach shape $kept {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer {*}$shape
      $bpin setPlacementStatus FIRM
    }
  }
  puts "Floorplan: $removed supply pin shapes off $layer_name removed"
}
