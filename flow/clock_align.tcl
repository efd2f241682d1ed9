# ----------------------------------------------------------------------------
# clock_align.tcl : core clock of hardened blocks against the level's
# ----------------------------------------------------------------------------


# A 1-D table of a block's slow timing view: the timing_type's cell_rise
# and cell_fall at a clock pin, as {index values} pairs
proc block_clock_tree_tables {lib_file pin_name timing_type} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set templates [dict create]
  foreach {-> name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^{}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "no pin $pin_name in $lib_file"
  }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  set pin_text [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set at [string first "timing_type : $timing_type;" $pin_text]
  if {$at < 0} {
    error "no $timing_type arc at pin $pin_name in $lib_file"
  }
  set tables {}
  foreach kind {cell_rise cell_fall} {
    set pattern [string map [list KIND $kind] {KIND\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
    if {![regexp -start $at $pattern $pin_text -> template values]} {
      error "no $kind table of $timing_type at pin $pin_name in $lib_file"
    }
    if {![dict exists $templates $template]} {
      error "no template $template in $lib_file"
    }
    set index [dict get $templates $template]
    set values [split $values ,]
    if {[llength $index] != [llength $values]} {
      error "$kind table of $timing_type at pin $pin_name does not match its index"
    }
    lappend tables [list $index $values]
  }
  return $tables
}

# Largest value of the tables at one input slew
proc table_value {tables slew} {
  set worst {}
  foreach table $tables {
    lassign $table index values
    set upper 1
    while {$upper < [llength $index] - 1 && [lindex $index $upper] < $slew} {
      incr upper
    }
    set lower [expr {$upper - 1}]
    set x0 [lindex $index $lower]
    set x1 [lindex $index $upper]
    set y0 [lindex $values $lower]
    set y1 [lindex $values $upper]
    set value [expr {$y0 + ($slew - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# How much later each block's last register could be clocked before it
# passes the latest of the level's own flip-flops: the block's clock pin
# arrival plus its view's longest clock tree path, under the late derate,
# against the level's own latest arrival
proc block_clock_lag {clock lib_file derate} {
  set latest {}
  foreach pin [all_registers -edge_triggered -clock [get_clocks $clock] -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master getType] eq "BLOCK"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  set tables [block_clock_tree_tables $lib_file $clock max_clock_tree_path]
  set lags [dict create]
  foreach inst [block_instances] {
    set pin [get_pins "[$inst getName]/$clock"]
    set end [expr {[get_property $pin arrival_max_rise]
                   + $derate * [table_value $tables [get_property $pin slew_max_rise]]}]
    dict set lags [$inst getName] [expr {$latest - $end}]
  }
  return $lags
}
