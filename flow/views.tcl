# ----------------------------------------------------------------------------
# views.tcl : abstract and timing views of a routed level
# ----------------------------------------------------------------------------

set stage_dir $::env(STAGE_DIR)
set design    $::env(DESIGN)
set corner    $::env(CORNER)

source [file dirname [info script]]/libraries.tcl
read_db $::env(IN_DB)

# The model counts the driving cell of the clock port into every arc, so
# the constraints are read without the set_driving_cell lines
set file [open $::env(SDC_FILE)]
set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*set_driving_cell\M}]
close $file
set file [open $stage_dir/${design}_${corner}.sdc w]
puts $file [join $lines "\n"]
close $file

set ::clock_tree_built 1
read_sdc $stage_dir/${design}_${corner}.sdc
# A placed level has no wires yet, so its views take placement estimates
if {[info exists ::env(VIEW_ESTIMATES)]} {
  source $::env(RC_TCL)
  estimate_parasitics -placement
} else {
  # At sign-off's parasitics, as the final timing and the ECO stage
  source [file dirname [info script]]/parasitics.tcl
  read_corner_parasitics $stage_dir $design [list $corner] $stage_dir/${design}_${corner}.sdc
}

write_timing_model -library_name ${design}_${corner} $stage_dir/${design}_${corner}.lib

# ----------------------------------------------------------------------------
# Abstract pins
# ----------------------------------------------------------------------------

# Parts of box a (x1 y1 x2 y2, database units) outside box b
proc box_minus {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  if {$bx1 >= $ax2 || $bx2 <= $ax1 || $by1 >= $ay2 || $by2 <= $ay1} {
    return [list $a]
  }
  set parts {}
  if {$by2 < $ay2} { lappend parts [list $ax1 $by2 $ax2 $ay2] }
  if {$by1 > $ay1} { lappend parts [list $ax1 $ay1 $ax2 $by1] }
  set y1 [expr {max($ay1, $by1)}]
  set y2 [expr {min($ay2, $by2)}]
  if {$bx1 > $ax1} { lappend parts [list $ax1 $y1 $bx1 $y2] }
  if {$bx2 < $ax2} { lappend parts [list $bx2 $y1 $ax2 $y2] }
  return $parts
}

# The abstract writes the level's own wires and vias on a pin net as
# obstruction, also where they lie on the pin, and a router above it then
# reached such pins only from the edge or by a side jog. The pin shapes are
# cut out of the obstructions, so that each pin is open over its whole area.
# The metal of other nets keeps its spacing from the pin inside the
# level, so a wire from above on the pin comes no closer to it.
proc clear_pin_obstructions {file_name} {
  set file [open $file_name]
  set lines [split [read $file] "\n"]
  close $file

  # Pin shapes by layer
  set pins [dict create]
  set section ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s} $line]} {
      set section pin
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$section eq "pin" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      dict lappend pins $layer [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * 1000)}}]
    }
  }

  # Obstructions without them
  set out {}
  set section ""
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set section ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$section eq "obs" && [dict exists $pins $layer]
              && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      set boxes [list [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * 1000)}}]]
      foreach pin [dict get $pins $layer] {
        set boxes [concat {*}[lmap box $boxes {box_minus $box $pin}]]
      }
      if {[llength $boxes] != 1 || [lindex $boxes 0] ne [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * 1000)}}]} {
        incr cut
      }
      foreach box $boxes {
        lappend out "${indent}RECT  [join [lmap value $box {expr {$value / 1000.0}}] { }] ;"
      }
      continue
    }
    lappend out $line
  }

  set file [open $file_name w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "Abstract: $cut obstruction shapes cut back from the pins"
}

# Obstructions that cover the whole outline also cover the pins, and the
# top's router found no way into any of the partition's. The router's own
# abstract keeps the edge in detail; OpenROAD merges grown shapes instead.
if {[info exists ::env(ABSTRACT_FILE)]} {
  set abstract_options {-bloat_factor 10}
  if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
    set abstract_options [hook_abstract_options]
  }
  write_abstract_lef {*}$abstract_options $::env(ABSTRACT_FILE)
  clear_pin_obstructions $::env(ABSTRACT_FILE)
}
