# ----------------------------------------------------------------------------
# picture_units.tcl : final layout pictures with the main units coloured
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
if {[info exists ::env(PART_LEF)] && [file exists $::env(PART_LEF)]} {
  read_lef $::env(PART_LEF)
}
read_def $::env(DEF_FILE)

set block  [ord::get_db_block]
set design [$block getName]
set dbu    [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die    [$block getDieArea]
set die_x1 [expr {[$die xMin] / $dbu}]
set die_y1 [expr {[$die yMin] / $dbu}]
set die_x2 [expr {[$die xMax] / $dbu}]
set die_y2 [expr {[$die yMax] / $dbu}]

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Each unit: legend text, highlight group, pattern of the hierarchical name
# with the DEF escapes removed. The highlight groups have fixed colours in
# the GUI, and the legend swatches are set close to them as drawn.
set swatch {
  0 #00ff00  1 #ffff00  2 #00ffff  3 #ff00ff  4 #ff0000  7 #4060ff
  8 #ffa500  10 #bfff00  12 #ffc0cb  13 #b0602a
}

if {$design eq "csu_top"} {
  set units {
    {"Merge nodes (u_merge_a, u_merge_b, u_merge_root, g_strip stages, u_window_stage)"
      0 {^(u_merge_(a|b|root)|g_strip\[\d+\]\.u_stage|u_window_stage)\.}}
    {"Prompt window (u_prompt_window)"                         2 {^u_prompt_window\.}}
    {"Delayed window (u_delayed_groups)"                       3 {^u_delayed_groups\.}}
    {"Prompt resolver (u_prompt_resolve)"                      8 {^u_prompt_resolve\.}}
    {"Delay buffer and its macros (u_delay_buffer)"            7 {^u_delay_buffer\.}}
    {"Copy FIFO and delay merge (u_copy_fifo, u_delay_merge)" 12 {^u_(copy_fifo|delay_merge)\.}}
    {"Record output (u_record_out)"                            4 {^u_record_out\.}}
    {"APB registers, configuration (u_apb_regs, u_cfg_sync)"   1 {^u_(apb_regs|cfg_sync)\.}}
    {"Counters (u_counters)"                                  13 {^u_counters\.}}
  }
} elseif {$design eq "csu_part"} {
  set units {
    {"Link capture (g_link[0..7].u_link_rx)"       0 {^g_link\[\d+\]\.u_link_rx\.}}
    {"FIFO write (g_pair[0..1].u_fifo_write)"      1 {^g_pair\[\d+\]\.u_fifo_write\.}}
    {"FIFO read (g_pair[0..1].u_fifo_read)"        2 {^g_pair\[\d+\]\.u_fifo_read\.}}
    {"Heads (g_head[0..7].u_head)"                 3 {^g_head\[\d+\]\.u_head\.}}
    {"Merge level 1 (g_node[0..3])"                8 {^g_node\[[0-3]\]\.u_merge\.}}
    {"Merge level 2 (g_node[4..5])"                4 {^g_node\[[45]\]\.u_merge\.}}
    {"Merge root (g_node[6])"                     10 {^g_node\[6\]\.u_merge\.}}
    {"Macros and their ports (u_sram_0l .. 1h)"    7 {^u_sram_[01][lh]\.}}
  }
} else {
  error "no unit table for design $design"
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# By name
array set unit {}
array set by_name {}
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set index 0
  foreach entry $units {
    if {[regexp [lindex $entry 2] [plain $name] match]} {
      set unit($name) $index
      set by_name($name) [string trimright $match .]
      break
    }
    incr index
  }
  if {![info exists unit($name)] && [[$inst getMaster] getType] eq "CORE"} {
    lappend candidates $name
  }
}

# Synthesis leaves its own logic cells without a hierarchical name, so they
# take the unit that most of their neighbours on small signal nets belong
# to. Clock, scan and reset pins and nets above 24 pins are left out, since
# they join units that share no logic.
set side_pins {CLK SCE SCD RESET_B SET_B GATE}
array set links {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] > 24} {
    continue
  }
  set members {}
  foreach iterm $iterms {
    if {[lsearch -exact $side_pins [[$iterm getMTerm] getName]] < 0} {
      lappend members [[$iterm getInst] getName]
    }
  }
  foreach name $members {
    lappend links($name) {*}$members
  }
}

set open $candidates
while {1} {
  set found {}
  set still {}
  foreach name $open {
    array unset votes
    if {[info exists links($name)]} {
      foreach other $links($name) {
        if {[info exists unit($other)]} {
          incr votes($unit($other))
        }
      }
    }
    set best -1
    set most 0
    foreach index [lsort -integer [array names votes]] {
      if {$votes($index) > $most} {
        set best $index
        set most $votes($index)
      }
    }
    if {$best >= 0} {
      lappend found $name $best
    } else {
      lappend still $name
    }
  }
  if {[llength $found] == 0} {
    break
  }
  foreach {name index} $found {
    set unit($name) $index
  }
  set open $still
}

# ----------------------------------------------------------------------------
# Highlights and counts
# ----------------------------------------------------------------------------

# Logic cells are coloured by connectivity, while the buffers, repair and
# clock cells that the flow added stay grey although they pass votes on.
array set count {}
array set place {}
foreach name [array names unit] {
  set index $unit($name)
  if {[info exists by_name($name)]} {
    incr count($index,name)
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lappend place($by_name($name)) [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
  } elseif {[regexp {^(_\d+_|remap\d+)$} $name]} {
    incr count($index,net)
  } else {
    continue
  }
  gui::highlight_inst $name [lindex $units $index 1]
}

set index 0
foreach entry $units {
  foreach kind {name net} {
    if {![info exists count($index,$kind)]} {
      set count($index,$kind) 0
    }
  }
  if {$count($index,name) == 0} {
    error "no instance matches [lindex $entry 2]"
  }
  puts [format "Unit %-60s %6d by name %6d by net" [lindex $entry 0] $count($index,name) $count($index,net)]
  incr index
}
set grey 0
foreach name $candidates {
  if {![info exists unit($name)] || ![regexp {^(_\d+_|remap\d+)$} $name]} {
    incr grey
  }
}
puts "Grey: $grey core cells without a unit or added by the flow"

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Regions" visible false

proc label {x y text {size 14} {color white} {anchor "left center"}} {
  add_label -position [list $x $y] -size $size -color $color -anchor $anchor $text
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Instance names at the middle of their named cells, kept inside the die
# and moved up or down a line where they would cover an earlier one
proc instance_labels {place least size scale x1 x2} {
  set taken {}
  foreach key [lsort [dict keys $place]] {
    set points [dict get $place $key]
    if {[llength $points] < $least} {
      continue
    }
    set half [expr {[string length $key] * $size * 0.35 * $scale}]
    set line [expr {$size * 1.3 * $scale}]
    set x [median [lmap point $points {lindex $point 0}]]
    set x [expr {min(max($x, $x1 + $half), $x2 - $half)}]
    set y [median [lmap point $points {lindex $point 1}]]
    foreach shift {0 1 -1 2 -2 3 -3 4 -4} {
      set free 1
      foreach box $taken {
        lassign $box left right low high
        if {$x - $half < $right && $x + $half > $left && $y + $shift * $line - $line / 2 < $high \
              && $y + $shift * $line + $line / 2 > $low} {
          set free 0
          break
        }
      }
      if {$free} {
        break
      }
    }
    set y [expr {$y + $shift * $line}]
    lappend taken [list [expr {$x - $half}] [expr {$x + $half}] [expr {$y - $line / 2}] [expr {$y + $line / 2}]]
    label $x $y $key $size white center
  }
}

proc legend {x y step units swatch columns} {
  set rows [expr {([llength $units] + $columns - 1) / $columns}]
  set index 0
  foreach entry $units {
    set column [expr {$index / $rows}]
    set row    [expr {$index % $rows}]
    set color  [dict get $swatch [lindex $entry 1]]
    set left   [expr {$x + $column * [lindex $step 0]}]
    set down   [expr {$y - $row * [lindex $step 1]}]
    label $left $down "\u2588\u2588\u2588  [lindex $entry 0]" 14 $color
    incr index
  }
  return [expr {$y - $rows * [lindex $step 1]}]
}

if {$design eq "csu_top"} {
  # Strip from the die edge to the lowest partition
  set strip_top $die_y2
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "csu_part"} {
      set box [$inst getBBox]
      set strip_top [expr {min($strip_top, [$box yMin] / $dbu)}]
      label [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {[$box yMin] / $dbu + 12}] \
        "[$inst getName] (csu_part)" 16 white center
    }
  }
  if {$strip_top >= $die_y2} {
    error "no csu_part instance in $design"
  }
  set margin 24

  set x [expr {$die_x1 + 10}]
  set y [expr {$die_y1 - 40}]
  set size [format "%.2f x %.2f um" [expr {$die_x2 - $die_x1}] [expr {$strip_top - $die_y1}]]
  label $x $y "csu_top strip below the partitions, $size, placed cells by unit ([file tail $::env(DEF_FILE)])" 16
  set y [legend $x [expr {$y - 40}] {1350 30} $units $swatch 3]
  label $x $y "\u2588\u2588\u2588  Logic cells without a name take the unit of their neighbours.\
    Grey: clock tree, buffers and repair cells added by the flow." 14 "#a0a0a0"

  set area  [list [expr {$die_x1 - $margin}] [expr {$y - 30}] [expr {$die_x2 + $margin}] [expr {$strip_top + $margin}]]
  set width 3000
  set label_size 12
} else {
  # Bands from the macro rows, north to south
  source [file join [file dirname [info script]] settings_part.tcl]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
      set box [$inst getBBox]
      lappend macros [list [plain [$inst getName]] [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  if {[llength $macros] != 4} {
    error "expected four macros in $design, found [llength $macros]"
  }
  set macros [lsort -real -decreasing -index 2 $macros]
  set bands [list [list "North band" [lindex $macros 0 2] $die_y2]]
  foreach upper [lrange $macros 0 end-1] lower [lrange $macros 1 end] {
    regexp {u_sram_(\d)} [lindex $upper 0] -> pair_upper
    regexp {u_sram_(\d)} [lindex $lower 0] -> pair_lower
    set name [expr {$pair_upper eq $pair_lower ? "Pair $pair_upper band" : "Pair gap"}]
    lappend bands [list $name [lindex $lower 2] [lindex $upper 1]]
  }
  lappend bands [list "South band" $die_y1 [lindex $macros end 1]]

  set x [expr {$die_x2 + 20}]
  foreach band $bands {
    lassign $band name y1 y2
    gui::add_ruler $x $y1 $x $y2 $name
    puts [format "Band %-12s %8.2f to %8.2f um" $name $y1 $y2]
  }

  set x [expr {$die_x2 + 70}]
  set y [expr {$die_y2 - 10}]
  set size [format "%.2f x %.2f um" [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}]]
  label $x $y "csu_part bands, $size" 16
  label $x [expr {$y - 26}] "placed cells by unit ([file tail $::env(DEF_FILE)])" 14
  set y [legend $x [expr {$y - 70}] {0 26} $units $swatch 1]
  foreach line {"Logic cells without a name take" "the unit of their neighbours." \
                "Grey: clock tree, buffers and repair" "cells added by the flow."} {
    label $x $y $line 14 "#a0a0a0"
    set y [expr {$y - 22}]
  }

  set area  [list [expr {$die_x1 - 20}] [expr {$die_y1 - 20}] [expr {$die_x2 + 560}] [expr {$die_y2 + 20}]]
  set width 1800
  set label_size 11
}

if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
set scale [expr {([lindex $area 2] - [lindex $area 0]) / double($width)}]
instance_labels [array get place] 40 $label_size $scale $die_x1 $die_x2

file delete -force $::env(IMAGE_FILE)
save_image -area $area -width $width $::env(IMAGE_FILE)
if {![file exists $::env(IMAGE_FILE)]} {
  error "no image written to $::env(IMAGE_FILE)"
}
