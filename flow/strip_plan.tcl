# ----------------------------------------------------------------------------
# strip_plan.tcl : the top strip's units, their regions and the delay-buffer
#                  macros, placed west to east in the order of the data
# ----------------------------------------------------------------------------

# Sourced by floorplan_top.tcl once the partitions, pins and scan flops
# stand. The units, their order and the north lane come from
# settings_top.tcl (strip_units, strip_north).

# ----------------------------------------------------------------------------
# Units and their cells
# ----------------------------------------------------------------------------

# Unit of an instance name, by the hierarchical prefixes of the units
proc strip_unit_of {name prefixes} {
  set plain [string map {\\ ""} $name]
  foreach {unit patterns} $prefixes {
    foreach pattern $patterns {
      if {[string first "$pattern." $plain] == 0} {
        return $unit
      }
    }
  }
  return ""
}

# Cells of each unit. Synthesis keeps the hierarchical names of registers
# and of the cells that the source names, and numbers the rest. A numbered
# gate joins the unit that holds the named cells around it: those whose
# inputs it reaches and those whose outputs reach it, each traced
# through numbered gates, where two thirds of them lie in that unit.
# Counting both sides keeps a read multiplexer with the storage it reads,
# not with the one register it feeds. Gates shared more evenly, such as the
# reset, configuration and event fan-out, are left to the placer where the
# units they serve most share the open fence, and join the unit otherwise,
# since no cell of a fence's neighbourhood may stand in it.
proc strip_cone {inst direction named} {
  set block [ord::get_db_block]
  set stack {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {($direction eq "back" && [$iterm isInputSignal]) || ($direction eq "forward" && [$iterm isOutputSignal])} {
      lappend stack [$iterm getNet]
    }
  }
  set seen [dict create]
  set gates {}
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$direction eq "back" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
        continue
      }
      set gate [$iterm getInst]
      set master [$gate getMaster]
      if {[dict exists $named [$gate getName]] || [$master isSequential] || [$master isBlock]} {
        continue
      }
      lappend gates [$gate getName]
      foreach next [$gate getITerms] {
        if {[$next getNet] ne "NULL" && (($direction eq "back" && [$next isInputSignal])
                                          || ($direction eq "forward" && [$next isOutputSignal]))} {
          lappend stack [$next getNet]
        }
      }
    }
  }
  return [lsort -unique $gates]
}

proc strip_members {prefixes open} {
  set block [ord::get_db_block]
  set members [dict create]
  set named [dict create]
  foreach {unit patterns} $prefixes {
    dict set members $unit {}
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set unit [strip_unit_of [$inst getName] $prefixes]
    if {$unit ne ""} {
      dict set named [$inst getName] $unit
      dict lappend members $unit $inst
    }
  }

  set reached [dict create]
  foreach {name unit} $named {
    foreach direction {back forward} {
      foreach gate [strip_cone [$block findInst $name] $direction $named] {
        dict lappend reached $gate $unit
      }
    }
  }

  set shared 0
  foreach {name units} $reached {
    set best ""
    set best_count 0
    foreach unit [lsort -unique $units] {
      set count [llength [lsearch -all -exact $units $unit]]
      if {$count > $best_count} {
        set best $unit
        set best_count $count
      }
    }
    if {3 * $best_count >= 2 * [llength $units] || $best ni $open} {
      dict lappend members $best [$block findInst $name]
    } else {
      incr shared
    }
  }
  puts "Strip: $shared gates shared between the open units, left to the placer"
  return $members
}

# Area of instances in um2, and the same with the placement padding of one
# site each side of the padded masters
proc strip_area {insts padded} {
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set area 0.0
  set padded_area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set w [expr {[$master getWidth] / $dbu}]
    set h [expr {[$master getHeight] / $dbu}]
    set area [expr {$area + $w * $h}]
    if {[$master getName] in $padded} {
      set w [expr {$w + 2 * 0.48}]
    }
    set padded_area [expr {$padded_area + $w * $h}]
  }
  list $area $padded_area
}

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

# Free intervals in y at x, between y0 and y1, outside the obstacles
proc strip_free {x y0 y1 obstacles} {
  set free [list [list $y0 $y1]]
  foreach box $obstacles {
    lassign $box ox1 oy1 ox2 oy2
    if {$x < $ox1 || $x >= $ox2} {
      continue
    }
    set next {}
    foreach span $free {
      lassign $span a b
      if {$oy2 <= $a || $oy1 >= $b} {
        lappend next $span
        continue
      }
      if {$oy1 > $a} { lappend next [list $a $oy1] }
      if {$oy2 < $b} { lappend next [list $oy2 $b] }
    }
    set free $next
  }
  return $free
}

proc strip_free_height {x y0 y1 obstacles} {
  set height 0.0
  foreach span [strip_free $x $y0 $y1 $obstacles] {
    set height [expr {$height + [lindex $span 1] - [lindex $span 0]}]
  }
  return $height
}

# Boxes of the band from x1 to x2, cut where an obstacle begins or ends
proc strip_band_boxes {x1 x2 y0 y1 obstacles} {
  set cuts [list $x1 $x2]
  foreach box $obstacles {
    foreach x [list [lindex $box 0] [lindex $box 2]] {
      if {$x > $x1 && $x < $x2} {
        lappend cuts $x
      }
    }
  }
  set cuts [lsort -real -unique $cuts]
  set boxes {}
  foreach a [lrange $cuts 0 end-1] b [lrange $cuts 1 end] {
    foreach span [strip_free [expr {($a + $b) / 2.0}] $y0 $y1 $obstacles] {
      lappend boxes [list $a [lindex $span 0] $b [lindex $span 1]]
    }
  }
  return $boxes
}

# Sweeps from x_start east, giving each unit in turn the width whose free
# room holds its padded area at the density. Returns unit -> {x1 x2}.
proc strip_sweep {order need x_start x_end y0 y1 obstacles density step {fill 1}} {
  set bands [dict create]
  set x $x_start
  foreach unit $order {
    set room 0.0
    set x1 $x
    set target [expr {[dict get $need $unit] / $density}]
    while {$room < $target && $x < $x_end} {
      set room [expr {$room + $step * [strip_free_height [expr {$x + $step / 2}] $y0 $y1 $obstacles]}]
      set x [expr {$x + $step}]
    }
    dict set bands $unit [list $x1 $x]
  }
  if {$fill} {
    dict set bands [lindex $order end] [list [lindex [dict get $bands [lindex $order end]] 0] $x_end]
  }
  return $bands
}

proc strip_room {x1 x2 y0 y1 obstacles step} {
  set room 0.0
  for {set x $x1} {$x < $x2 - 1e-9} {set x [expr {$x + $step}]} {
    set room [expr {$room + $step * [strip_free_height [expr {$x + $step / 2}] $y0 $y1 $obstacles]}]
  }
  return $room
}

proc strip_box_area {boxes} {
  set area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  return $area
}

proc strip_center {boxes} {
  set area 0.0
  set sx 0.0
  set sy 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set a [expr {($x2 - $x1) * ($y2 - $y1)}]
    set area [expr {$area + $a}]
    set sx [expr {$sx + $a * ($x1 + $x2) / 2}]
    set sy [expr {$sy + $a * ($y1 + $y2) / 2}]
  }
  list [expr {$sx / $area}] [expr {$sy / $area}]
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set strip_top [expr {$part_y - $channel_width}]
# The fences tile the strip to the outline's edges, since the placer puts
# every cell outside them that no fence holds
set strip_y0  0.0
set strip_x0  0.0
set strip_x1  [expr {$width - $edge_margin - $record_room}]
set sweep_step 0.48

# Units, west to east, and the units of the north lane
set prefixes [concat $strip_units $strip_north]
set members  [strip_members $prefixes $strip_shared]

# The record output's port registers keep the east region of their own,
# and each macro's read registers the band along its pins
set port_registers [lsort -unique [lmap cell [concat \
  [get_fanin -to [get_ports {coinc_data[*] coinc_valid}] -flat -startpoints_only -only_cells] \
  [get_fanout -from [get_ports coinc_ready] -flat -endpoints_only -only_cells]] {get_full_name $cell}]]
set read_registers [dict create]
foreach inst $macros {
  dict set read_registers [$inst getName] [lsort -unique [lmap cell \
    [get_fanout -from [get_pins [$inst getName]/B_DOUT*] -flat -endpoints_only -only_cells] {get_full_name $cell}]]
}
set apart [dict create]
foreach name [concat $port_registers {*}[dict values $read_registers]] {
  dict set apart [[$block findInst $name] getName] 1
}
foreach unit [dict keys $members] {
  dict set members $unit [lmap inst [dict get $members $unit] {
    if {[dict exists $apart [$inst getName]]} continue
    set inst
  }]
}

set file [open $::env(STAGE_DIR)/padding.rpt]
set padded [split [string trim [read $file]] "\n"]
close $file

set need [dict create]
set areas [dict create]
foreach unit [dict keys $members] {
  lassign [strip_area [dict get $members $unit] $padded] area padded_area
  dict set areas $unit $area
  dict set need $unit $padded_area
}
set order [dict keys $strip_units]

# Bands are sized from the padded area, but never below the floor
set sized [dict create]
foreach unit $order {
  dict set sized $unit [expr {max([dict get $need $unit], $strip_min_band)}]
}

# Stream pins of a partition, as the mean x of its str_* pins
set part_master_db [[ord::get_db] findMaster $part_master]
set pin_sum 0.0
set pin_count 0
foreach mterm [$part_master_db getMTerms] {
  if {[string match str_* [$mterm getName]]} {
    set box [$mterm getBBox]
    set pin_sum [expr {$pin_sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    incr pin_count
  }
}
set stream_pin_x [expr {$pin_sum / $pin_count}]
set stream_pins {}
foreach x $part_x {
  lappend stream_pins [expr {$x + $stream_pin_x}]
}

# Macros: side by side, pins north, as one block of this width
set macro_block [expr {2 * $macro_width + $macro_gap}]
set macro_top   [snap [expr {$edge_margin + $macro_halo}] $reserved_pitch]
set macro_top   [expr {$macro_top + $macro_height}]
set corner_room 20.16

# The north lane holds the second node under the u_part2 and u_part3 pair,
# from the stream pins of u_part2 east, and the second strip stage half way
# between it and the root. Its height is strip_north_height.
set lane_y1 [expr {$strip_top - $strip_north_height}]

# The macros stand under the bands of the copy FIFO and the delayed merge.
# Everything that leaves the units west of them crosses the strip above
# them, and with the macros at the window stage that crossing overflowed on
# global routes. The strip stage stands half way between root and node.
# Both move the bands, so a few rounds settle them.
set density 0.55
set macro_x [expr {$strip_x0 + 1000}]

# The south pins' wires rise beside the macros. With the pin row under the
# east macro they all turned round its north-east corner, and global routes
# overflowed there, so the macros end west of the row.
set south_pins_x [expr {[[[$block findBTerm "scan_in\[0\]"] getBBox] xMin] / $dbu}]
set root_x  [expr {$strip_x0 + 800}]
for {set round 0} {$round <= 6} {incr round} {
  set north_boxes [dict create]
  set node_w [expr {[dict get $need merge_b] / $density / $strip_north_height}]
  set node_x1 [snap [lindex $stream_pins 2] 0.48]
  dict set north_boxes merge_b [list $node_x1 $lane_y1 [snap [expr {$node_x1 + $node_w}] 0.48] $strip_top]
  set stage_w [expr {[dict get $need strip_1] / $density / $strip_north_height}]
  set stage_x1 [snap [expr {($root_x + $node_x1 - $stage_w) / 2}] 0.48]
  dict set north_boxes strip_1 [list $stage_x1 $lane_y1 [snap [expr {$stage_x1 + $stage_w}] 0.48] $strip_top]

  set macro_x [snap $macro_x 0.48]
  set keep_out [list [expr {$macro_x - $macro_halo - $corner_room}] 0 \
    [expr {$macro_x + $macro_block + $macro_halo + $corner_room}] [expr {$macro_top + $read_band}]]
  set obstacles [concat [list $keep_out] [dict values $north_boxes]]

  set band_need 0.0
  foreach unit $order {
    set band_need [expr {$band_need + [dict get $sized $unit]}]
  }
  set density [expr {$band_need / [strip_room $strip_x0 $strip_x1 $strip_y0 $strip_top $obstacles $sweep_step]}]
  set bands [strip_sweep $order $sized $strip_x0 $strip_x1 $strip_y0 $strip_top $obstacles $density $sweep_step]

  if {$round == 6} {
    break
  }
  lassign [dict get $bands root] a b
  set root_x [expr {($a + $b) / 2}]
  set a [lindex [dict get $bands copy_fifo] 0]
  set b [lindex [dict get $bands delay_merge] 1]
  set macro_x [expr {min(($a + $b - $macro_block) / 2, $strip_x1 - $macro_block - $macro_halo,
    $south_pins_x - $corner_room - $macro_halo - $macro_block)}]
}

puts [format "Strip: bands at %.1f %% of their free room, with the padding" [expr {100 * $density}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set x $macro_x
set macro_y [snap [expr {$edge_margin + $macro_halo}] $reserved_pitch]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation MX -exact
  $inst setPlacementStatus FIRM
  sram_halo $inst $macro_halo
  set x [snap [expr {$x + $macro_width + $macro_gap}] 0.48]
}

# No cells below the macros or in the gap between them, whose wires turn
# round the corners by the south edge. The logic joins the pins from the
# north and round both corners, so the keep-out reaches further west and
# east: at the east corner the halo alone left one edge over on global
# routes.
placement_blockage [lindex $keep_out 0] 0 [lindex $keep_out 2] [expr {$macro_top + $macro_halo}]
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The placer leaves cells that no fence takes in the channel above the
# strip, where they closed a routing edge under u_part0, so the channel
# holds no cells.
placement_blockage 0 $strip_top $width $part_y

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# One region a unit, but the units that share a fence take one region,
# named after the fence, with a group for each
proc strip_region {name boxes} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {microns $value}]
  }
  return $region
}

proc strip_group {region name insts} {
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

set report [open $::env(STAGE_DIR)/strip_plan.rpt w]
puts $report [format "# Strip plan: bands at %.4f of their free room with padding; strip y %.2f to %.2f" $density $strip_y0 $strip_top]
puts $report "# unit cells area_um2 padded_um2 room_um2 density center_x center_y boxes"
set regions [dict create]
foreach unit $order {
  lassign [dict get $bands $unit] x1 x2
  dict set regions $unit [strip_band_boxes $x1 $x2 $strip_y0 $strip_top $obstacles]
}
foreach unit [dict keys $north_boxes] {
  dict set regions $unit [list [dict get $north_boxes $unit]]
}
dict set regions record_ports [list [list $strip_x1 $strip_y0 $width $strip_top]]
dict set members record_ports [lmap name $port_registers {$block findInst $name}]
foreach inst $macros {
  lassign [box_of $inst] x1 y1 x2 y2
  set name [$inst getName]_read
  dict set regions $name [list [list $x1 $y2 $x2 [expr {$y2 + $read_band}]]]
  dict set members $name [lmap cell [dict get $read_registers [$inst getName]] {$block findInst $cell}]
}

# The band along the macros' pins belongs to the delay buffer as well,
# whose write registers stand there once the read registers' fences go
set shared_boxes {}
foreach unit $strip_shared {
  lappend shared_boxes {*}[dict get $regions $unit]
}
foreach inst $macros {
  lappend shared_boxes {*}[dict get $regions [$inst getName]_read]
}
set shared_region [strip_region $strip_shared_name $shared_boxes]

foreach unit [dict keys $regions] {
  set boxes [dict get $regions $unit]
  set insts [dict get $members $unit]
  if {$unit in $strip_shared} {
    strip_group $shared_region $unit $insts
  } else {
    strip_group [strip_region $unit $boxes] $unit $insts
  }
  lassign [strip_area $insts $padded] area padded_area
  set room [strip_box_area $boxes]
  lassign [strip_center $boxes] cx cy
  puts $report [format "%-16s %6d %9.0f %9.0f %9.0f %.3f %8.2f %7.2f %s" $unit [llength $insts] $area $padded_area \
    $room [expr {$room > 0 ? $padded_area / $room : 0}] $cx $cy \
    [join [lmap box $boxes {format "%.2f,%.2f,%.2f,%.2f" {*}$box}] " "]]
}
set grouped [dict create]
foreach insts [dict values $members] {
  foreach inst $insts {
    dict set grouped [$inst getName] 1
  }
}
set free {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $grouped [$inst getName]]} {
    lappend free $inst
  }
}
lassign [strip_area $free $padded] area padded_area
puts $report [format "%-16s %6d %9.0f %9.0f" free [llength $free] $area $padded_area]
puts $report [format "stream_pins %s" [join [lmap x $stream_pins {format %.2f $x}] " "]]

# Stream lengths that the plan gives: from a partition's stream pins or a
# unit's centre to the next unit's centre, or to the centre of the bands
# that the unit spreads over
foreach {from to figure} $strip_lengths {
  if {[regexp {^u_part(\d+)$} $from -> index]} {
    set start [list [lindex $stream_pins $index] $part_y]
  } else {
    set start [strip_center [dict get $regions $from]]
  }
  set end_boxes [dict get $regions $to]
  if {[dict exists $strip_spread $to]} {
    set end_boxes [concat {*}[lmap unit [dict get $strip_spread $to] {dict get $regions $unit}]]
  }
  set end [strip_center $end_boxes]
  puts $report [format "length %-16s %-16s %6.0f  (settings %s)" $from $to \
    [expr {abs([lindex $start 0] - [lindex $end 0]) + abs([lindex $start 1] - [lindex $end 1])}] $figure]
}
close $report
puts "Strip: [dict size $regions] regions, plan in strip_plan.rpt"
