# ----------------------------------------------------------------------------
# layout_procs.tcl : clock trees, slack summary and track checks
# ----------------------------------------------------------------------------

# Ports that the constraints define clocks on
proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return [lsort -unique $ports]
}

# Masters that pass the clock on: buffers, inverters and clock gates
proc clock_cell_masters {} {
  set masters {}
  foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]
        || [string match sg13g2_slgcp* [get_name $cell]]} {
      lappend masters [get_name $cell]
    }
  }
  return [lsort -unique $masters]
}

# Signal loads of a net, as instance terminals
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Output net of the instance behind a load, or NULL
proc output_net {iterm} {
  foreach other [[$iterm getInst] getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      return [$other getNet]
    }
  }
  return NULL
}

# The builder leaves a clock of ten sinks or fewer as one net from the
# port. One buffer then stands for its tree, as sign-off asks for one.
proc mend_small_tree {port buffer} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set masters [clock_cell_masters]
  foreach iterm [net_loads $net] {
    if {[[[$iterm getInst] getMaster] getName] in $masters} {
      return
    }
  }
  puts "Clock tree: $port drives [llength [net_loads $net]] sinks directly, buffer added"
  insert_buffer -buffer_cell $buffer -net [$net getName] -buffer_name ${port}_root -net_name ${port}_root
}

# Clock nets from each clock port down to the nets that drive the leaf
# buffers, traced as the rules report does. Buffers and inverters pass the
# clock on. A clock gate ends its input net as a leaf and starts a new
# branch. A hardened block's clock pin is no leaf, because the trunk goes
# on inside the block, so a net that drives only block pins is trunk.
# Any other load (register, macro) makes the net a leaf net.
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set repeaters {}
  set gates {}
  foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      lappend repeaters [get_name $cell]
    } elseif {[string match sg13g2_slgcp* [get_name $cell]]} {
      lappend gates [get_name $cell]
    }
  }
  set blocks [lmap inst [block_instances] {[$inst getMaster] getName}]
  set trunk {}
  set seen [dict create]
  foreach port [clock_ports] {
    set frontier [list [[$block findBTerm $port] getNet]]
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set sinks 0
      set leaf 0
      foreach iterm [net_loads $net] {
        incr sinks
        set master [[$iterm getInst] getMaster]
        if {[$master getName] in $blocks} {
          continue
        }
        if {[$master getName] in $repeaters} {
          lappend frontier [output_net $iterm]
          continue
        }
        set leaf 1
        if {[$master getName] in $gates && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend frontier [output_net $iterm]
        }
      }
      if {!$leaf && $sinks} {
        lappend trunk $net
      }
    }
  }
  return [lsort -unique $trunk]
}

proc write_trunk_report {nets file_name} {
  set report [open $file_name w]
  foreach net $nets {
    set rule [$net getNonDefaultRule]
    puts $report [format "%-40s %4d loads  %s" [$net getName] [llength [net_loads $net]] \
      [expr {$rule eq "NULL" ? "default" : [$rule getName]}]]
  }
  puts $report "trunk_nets [llength $nets]"
  close $report
}

# One line of setup and hold slack a corner, for the run record
proc slack_summary {file_name} {
  set report [open $file_name w]
  foreach corner $::flow_corners {
    # A session of one corner has no corner names
    set scene [expr {[llength $::flow_corners] > 1 ? [list -corner $corner] : {}}]
    set line [format "corner %-5s setup_wns %8.3f setup_tns %10.3f hold_wns %8.3f hold_tns %10.3f" $corner \
      [worst_slack -max {*}$scene] [total_negative_slack -max {*}$scene] \
      [worst_slack -min {*}$scene] [total_negative_slack -min {*}$scene]]
    puts $line
    puts $report $line
  }
  close $report
}

# Instances of hardened blocks, SRAMs aside
proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc place_diode {master net x y} {
  set block [ord::get_db_block]
  set name "block_diode_[incr ::block_diode_count]"
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

# The abstract of a hardened block has no antenna values, so its wires can
# break the rule unseen. A diode goes beside each input pin of the block and
# beside each gate that the block drives.
proc protect_block_pins {diode_name} {
  set master [[ord::get_db] findMaster $diode_name]
  set ::block_diode_count 0
  foreach inst [block_instances] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          place_diode $master $net $x $y
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach load [net_loads $net] {
          set gate [$load getInst]
          if {![[$gate getMaster] isBlock]} {
            set box [$gate getBBox]
            place_diode $master $net [$box xMin] [$box yMin]
          }
        }
      }
    }
  }
  puts "Antenna: $::block_diode_count diodes at hardened block pins"
}

# Signal wires on the reserved layer that touch its blockages
proc reserved_track_breaches {layer_name file_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set rows {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set starts [lmap row $rows {lindex $row 0}]

  set report [open $file_name w]
  set breaches 0
  set shapes 0
  set shapes_on [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes_on begin $wire
    while {[$shapes_on next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || $layer ni [list [$via getBottomLayer] [$via getTopLayer]]} {
          continue
        }
      } elseif {[$shape getTechLayer] ne $layer} {
        continue
      }
      incr shapes
      set y1 [$shape yMin]
      set y2 [$shape yMax]
      # Strips are sorted by their lower edge; the one just below the
      # shape's top edge and its neighbour are the only candidates
      set at [lsearch -integer -sorted -bisect $starts $y2]
      foreach index [list [expr {$at - 1}] $at] {
        if {$index < 0 || $index >= [llength $rows]} {
          continue
        }
        lassign [lindex $rows $index] r1 r2 x1 x2
        if {$r1 < $y2 && $y1 < $r2 && $x1 < [$shape xMax] && [$shape xMin] < $x2} {
          puts $report "breach [$net getName] [$shape xMin] $y1 [$shape xMax] $y2"
          incr breaches
        }
      }
    }
  }
  puts $report "reserved_strips [llength $rows]"
  puts $report "signal_shapes_on_$layer_name $shapes"
  puts $report "reserved_track_breaches $breaches"
  close $report
  if {![llength $rows]} {
    error "no $layer_name blockages found: the reserved tracks are missing"
  }
  return $breaches
}

# The router lists every overflowing gcell edge in its congestion report,
# and writes none for a route without overflow, so the old report goes
# first. Detailed routing starts only from a route without overflow.
proc clear_congestion_report {file_name} {
  file delete -force $file_name
}

proc congestion_check {file_name} {
  set overflows 0
  if {[file exists $file_name]} {
    set file [open $file_name]
    set overflows [regexp -all -line {^violation type:} [read $file]]
    close $file
  }
  puts "Global route: $overflows overflowing gcell edges"
  if {$overflows} {
    error "global route overflows on $overflows gcell edges, see $file_name"
  }
}

# Markers in a report of the router's checker; one that can't be read
# counts as a fault
proc router_markers {file_name} {
  if {![file exists $file_name]} {
    error "no router report $file_name"
  }
  set file [open $file_name]
  set text [read $file]
  close $file
  set markers [regexp -all -line {^\s*violation type:} $text]
  if {!$markers && [string trim $text] ne ""} {
    error "unreadable router report $file_name"
  }
  return $markers
}

# Clock ports whose net reaches hardened blocks alone
proc block_clock_ports {} {
  set block [ord::get_db_block]
  set found {}
  foreach port [clock_ports] {
    set loads [net_loads [[$block findBTerm $port] getNet]]
    set blocks 0
    foreach iterm $loads {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        incr blocks
      }
    }
    if {[llength $loads] && $blocks == [llength $loads]} {
      lappend found $port
    }
  }
  return $found
}

# A clock that only hardened blocks take is built by hand as a balanced
# binary tree in the band north of the blocks. A buffer stands above each
# block pin, and each buffer of a level halfway between the two that it
# drives, so that every pin sees the same wire. The tree builder had put
# all four partitions on one leaf buffer, with a slew of several ns.
proc block_clock_tree {port buffer} {
  set block [ord::get_db_block]
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set sinks {}
  foreach iterm [net_loads [[$block findBTerm $port] getNet]] {
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list [expr {$x / $dbu}] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set blocks_top 0
  foreach inst [block_instances] {
    set blocks_top [expr {max($blocks_top, [lindex [box_of $inst] 3])}]
  }
  set y [expr {($blocks_top + [[$block getDieArea] yMax] / $dbu) / 2}]
  set ::clock_branch_count 0
  clock_branch $port $buffer [lsort -real -index 0 $sinks] $y
  puts "Clock tree: $port reaches [llength $sinks] hardened blocks through $::clock_branch_count buffers"
}

# Buffer for sinks sorted by x, fed from the buffers of both halves
proc clock_branch {port buffer sinks y} {
  if {[llength $sinks] == 1} {
    lassign [lindex $sinks 0] x pins
  } else {
    set half [expr {[llength $sinks] / 2}]
    lassign [clock_branch $port $buffer [lrange $sinks 0 [expr {$half - 1}]] $y] west_x west_pin
    lassign [clock_branch $port $buffer [lrange $sinks $half end] $y] east_x east_pin
    set x [expr {($west_x + $east_x) / 2}]
    set pins [list $west_pin $east_pin]
  }
  set name ${port}_tree_[incr ::clock_branch_count]
  insert_buffer -buffer_cell $buffer -load_pins [get_pins $pins] -location [list $x $y] \
    -buffer_name $name -net_name $name

  # The new buffer drives the loads' net, under a name that may have gained a number
  set net [get_nets -of_objects [get_pins [lindex $pins 0]]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set inst [get_cells -of_objects $driver]
  if {[get_property $inst ref_name] ne $buffer} {
    error "clock branch $name: [get_full_name $driver] drives [lindex $pins 0], not the new buffer"
  }
  return [list $x [get_full_name $inst]/A]
}

# Names of the nets that carry the clock trunk rule
proc trunk_net_names {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Hard blockages at the ends of each SRAM's pin edge. The pin escapes and
# the routes into the side columns meet there, and the rows beside the
# corners overflowed on global routes at every reserve tried.
proc clear_macro_corners {size} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [box_of $inst] x1 y1 x2 y2
    if {[$inst getOrient] eq "R0"} {
      set edge [list [expr {$y1 - $size}] $y1]
    } else {
      set edge [list $y2 [expr {$y2 + $size}]]
    }
    foreach x [list $x1 $x2] {
      placement_blockage [expr {$x - $size}] [lindex $edge 0] [expr {$x + $size}] [lindex $edge 1]
      incr count
    }
  }
  puts "Placement: $count corner blockages of $size um at SRAM pin edges"
}

# Extra hold uncertainty at the SRAM clock pins, for repair sessions only.
# Global routes read the SRAM address paths up to 0.2 ns better for hold
# than extraction did, so repair pads these inputs beyond the common margin.
proc sram_hold_margin {uncertainty} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      foreach pin {A_CLK B_CLK} {
        lappend pins [get_pins "[$inst getName]/$pin"]
      }
    }
  }
  if {[llength $pins]} {
    set_clock_uncertainty -hold $uncertainty $pins
  }
  return $pins
}

# Shapes of trunk nets below the given layer, farther than margin microns
# from the net's own pins, as a dict of net name and boxes in DBU
proc trunk_low_shapes {names layer_name margin} {
  set block [ord::get_db_block]
  set level [[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel]
  set reach [microns $margin]
  set shapes_on [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set found [dict create]
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set pins [lmap term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    $shapes_on begin $wire
    while {[$shapes_on next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set low [expr {$via ne "NULL" && [[$via getBottomLayer] getRoutingLevel] < $level}]
      } else {
        set low [expr {[[$shape getTechLayer] getRoutingLevel] < $level}]
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$low && ![boxes_near $box $pins $reach]} {
        dict lappend found $name $box
      }
    }
  }
  return $found
}

# Wires of the named nets on the given layers that the router drew without
# the net's non-default rule (a taper) further than margin microns from
# their pins, as {net {box ...}}. The wire decoder gives a path's rule
# right after the path itself; a path with none is a taper.
proc trunk_taper_shapes {names layer_names margin} {
  set block [ord::get_db_block]
  set reach [microns $margin]
  set decoder [odb::dbWireDecoder]
  set found [dict create]
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set pins [lmap term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set taper 0
    set last {}
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$code == $odb::dbWireDecoder_PATH || $code == $odb::dbWireDecoder_JUNCTION
          || $code == $odb::dbWireDecoder_SHORT} {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set taper [expr {[$layer getName] in $layer_names}]
        set last {}
      } elseif {$code == $odb::dbWireDecoder_RULE} {
        set taper 0
      } elseif {$code == $odb::dbWireDecoder_POINT || $code == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$taper && [llength $last] && $point ne $last} {
          lassign $last x1 y1
          lassign $point x2 y2
          set box [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                        [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
          if {![boxes_near $box $pins $reach]} {
            dict lappend found $name $box
          }
        }
        set last $point
      } elseif {$code == $odb::dbWireDecoder_VIA || $code == $odb::dbWireDecoder_TECH_VIA} {
        set last {}
      }
    }
  }
  return $found
}

proc boxes_near {box boxes reach} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other ox1 oy1 ox2 oy2
    if {$x1 < $ox2 + $reach && $x2 > $ox1 - $reach && $y1 < $oy2 + $reach && $y2 > $oy1 - $reach} {
      return 1
    }
  }
  return 0
}

# Nets among names with a shape within margin microns of one of the boxes
proc nets_near {names boxes margin} {
  set block [ord::get_db_block]
  set reach [microns $margin]
  set shapes_on [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set found {}
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes_on begin $wire
    while {[$shapes_on next $shape]} {
      if {[boxes_near [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $boxes $reach]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

# Extra hold uncertainty at the clock pins of hardened blocks, for repair
# sessions only. A partition's scan input kept 0.1 ns of hold on global
# routes and missed by 0.013 ns at the fast corner once extracted, and by
# 0.002 ns in sign-off with 0.05 ns more in hand.
proc block_hold_margin {uncertainty} {
  set pins {}
  foreach inst [block_instances] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  if {[llength $pins]} {
    set_clock_uncertainty -hold $uncertainty $pins
  }
  return $pins
}

# Repair after global routing can leave a net driven through a string of
# buffers with one load each, sized up one after another by later rounds.
# Every buffer of such a string but the last goes, where its output misses
# setup by less than the limit, and setup repair sizes what is left.
proc remove_buffer_strings {slack_limit file_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]] || [$inst isDoNotTouch]
        || [regexp {^clk|_port$|_clock_delay} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads [net_loads $net]
    if {[llength $loads] != 1
        || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    if {[get_property [get_pins [$inst getName]/X] slack_max] < $slack_limit} {
      lappend names [$inst getName]
    }
  }
  set report [open $file_name w]
  puts $report "removed [llength $names]"
  foreach name $names {
    puts $report $name
  }
  close $report
  puts "ECO: [llength $names] buffers removed from strings of single loads"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
}
