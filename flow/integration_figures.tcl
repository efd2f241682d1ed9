# ----------------------------------------------------------------------------
# integration_figures.tcl : built figures of the integration notes
# ----------------------------------------------------------------------------

set design $::env(DESIGN)
set corner $::env(CORNER)
set out    $::env(OUT_FILE)

source [file dirname [info script]]/libraries.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lines {}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# Rising-edge arrivals at the clock pins, without the 5% derates
unset_timing_derate

proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
      error "no arrival at [get_full_name $pin]"
    }
    lappend values $value
  }
  if {![llength $values]} {
    error "no clock pins in a group"
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "%5d pins  %.3f / %.3f / %.3f" [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

foreach clock {core_clk link_clk pclk} {
  if {![llength [get_clocks -quiet $clock]]} {
    continue
  }
  set own {}
  set blocks {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {[[[$db_pin getInst] getMaster] getName] eq "csu_part"} {
      # Both clock pins of a partition are its registers' clock pins
      if {[[$db_pin getMTerm] getName] eq $clock} {
        lappend blocks $pin
      }
    } else {
      lappend own $pin
    }
  }
  if {[llength $own]} {
    lappend lines [format "insertion %-5s %-9s %-16s %s" $corner $clock registers [arrivals $own]]
  }
  if {[llength $blocks]} {
    lappend lines [format "insertion %-5s %-9s %-16s %s" $corner $clock partition_pins [arrivals $blocks]]
  }
}

# ----------------------------------------------------------------------------
# Outline, partitions, pins and supplies
# ----------------------------------------------------------------------------

# The layout figures do not depend on the corner
if {$corner eq "slow"} {
  set die [$block getDieArea]
  lappend lines "outline [um [$die dx]] x [um [$die dy]] um"
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] eq "csu_part"} {
      lassign [$inst getLocation] x y
      lappend lines "partition [$inst getName] [um $x] [um $y] [$inst getOrient]"
    }
  }

  # Pins by edge, in order along it
  set edges [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMax] == [$die yMax]} {
      set edge north
      set position $cx
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
      set position $cx
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
      set position $cy
    } elseif {[$box xMin] == [$die xMin]} {
      set edge west
      set position $cy
    } else {
      error "pin [$bterm getName] is on no edge"
    }
    dict lappend edges $edge [list $position [$bterm getName] $layer]
  }
  foreach edge {north east west south} {
    if {![dict exists $edges $edge]} {
      continue
    }
    set pins [lsort -integer -index 0 [dict get $edges $edge]]
    set layers [lsort -unique [lmap pin $pins {lindex $pin 2}]]
    lassign [lindex $pins 0] first_position first_name
    lassign [lindex $pins end] last_position last_name
    lappend lines "pins $edge [llength $pins] [join $layers ,] first $first_name [um $first_position] last $last_name [um $last_position]"
  }
  foreach clock {core_clk link_clk pclk} {
    set bterm [$block findBTerm $clock]
    if {$bterm ne "NULL"} {
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      lappend lines "clock_pin $clock [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName]"
    }
  }

  # Supply pin shapes, grouped by layer, direction and width
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set groups [dict create]
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          set horizontal [expr {[$box dx] > [$box dy]}]
          set key [list [[$box getTechLayer] getName] [expr {$horizontal ? "east-west" : "north-south"}] \
            [um [expr {min([$box dx], [$box dy])}]] [um [expr {max([$box dx], [$box dy])}]]]
          dict lappend groups $key [expr {$horizontal ? [um [$box yMin]] : [um [$box xMin]]}]
        }
      }
      dict for {key starts} $groups {
        lassign $key layer direction width length
        set starts [lsort -real $starts]
        set pitches [lsort -unique [lmap a [lrange $starts 0 end-1] b [lrange $starts 1 end] {
          format %.2f [expr {$b - $a}]
        }]]
        lappend lines "supply [$bterm getName] $layer $direction [llength $starts] shapes width $width length $length pitch [join $pitches ,] first [lindex $starts 0]"
      }
    }
  }
}

set file [open $out w]
puts $file [join $lines "\n"]
close $file
puts "Figures: [llength $lines] lines in $out"
