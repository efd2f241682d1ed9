# ----------------------------------------------------------------------------
# handoff_sdc.tcl : resolved constraints of one level and mode
# ----------------------------------------------------------------------------

set design   $::env(DESIGN)
set corner   $::env(CORNER)
set sdc_file $::env(SDC_FILE)
set ::csu_mode $::env(MODE)

# A plain timing session on the final netlist and its parasitics, as the
# sign-off takes the constraints, so that the reference registers of the
# port budgets are the ones that the sign-off picks at this corner
foreach library $::env(LIBERTY_FILES) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF_FILE)

# ----------------------------------------------------------------------------
# Exceptions as set
# ----------------------------------------------------------------------------

set object_queries {Clock get_clocks Instance get_cells Pin get_pins Port get_ports Net get_nets
                    LibertyCell get_lib_cells LibertyPort get_lib_pins}

# A word as names and as SDC text
proc resolve_word {word} {
  if {[regexp {^(\s*_[0-9a-f]+_p_[A-Za-z]+)+\s*$} $word]} {
    set objects [lsort -index 1 [lmap object $word {
      regexp {_p_([A-Za-z]+)$} $object -> type
      list $type [expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]}]
    }]]
    set queries [lmap object $objects {
      lassign $object type name
      format {[%s {%s}]} [dict get $::object_queries $type] $name
    }]
    if {[llength $queries] == 1} {
      set text [lindex $queries 0]
    } else {
      set text "\[list [join $queries "\\\n    "]\]"
    }
    return [list [lmap object $objects {lindex $object 1}] $text]
  }
  if {[string is double -strict $word] && ![string is integer -strict $word]} {
    return [list $word [format %.4f $word]]
  }
  list $word $word
}

# Each exception is recorded with its command text, which leads to its
# reason in the SDC, because write_sdc keeps no comments. The command runs
# by tailcall, so that OpenSTA's search of the frames for the SDC line
# never meets the wrapper.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay
                        set_case_analysis set_disable_timing set_clock_groups}
set ::exceptions_set {}
foreach command $exception_commands {
  rename $command ::project_$command
  proc $command {args} [string map [list COMMAND $command] {
    set words [lmap word $args {resolve_word $word}]
    lappend ::exceptions_set [list COMMAND [dict get [info frame -1] cmd] \
      [lmap word $words {lindex $word 0}] [lmap word $words {lindex $word 1}]]
    tailcall ::project_COMMAND {*}$args
  }]
}

set ::clock_tree_built 1
read_sdc $sdc_file

foreach command $exception_commands {
  rename $command {}
  rename ::project_$command $command
}

# ----------------------------------------------------------------------------
# Written reasons
# ----------------------------------------------------------------------------

set file [open $sdc_file]
set sdc_text [read $file]
close $file
set sdc_lines [split $sdc_text "\n"]

proc indent_of {line} {
  regexp {^\s*} $line space
  string length $space
}

# The comment block right above a command, or above the if or foreach that
# holds it, else a comment right after it
proc reason_of {command_text} {
  set at [string first $command_text $::sdc_text]
  if {$at < 0} {
    error "command not found in $::sdc_file: $command_text"
  }
  set first [regexp -all "\n" [string range $::sdc_text 0 $at]]
  set last [expr {$first + [regexp -all "\n" $command_text]}]
  set indent [indent_of [lindex $::sdc_lines $first]]

  set comments {}
  set row [expr {$first - 1}]
  while {$row >= 0} {
    set line [lindex $::sdc_lines $row]
    if {[regexp {^\s*#} $line]} {
      set comments [linsert $comments 0 [string trim $line]]
    } elseif {[llength $comments] || [string trim $line] eq ""} {
      break
    } elseif {[indent_of $line] < $indent && [regexp {\{\s*$} $line]} {
      # Opening line of the enclosing block; an else goes on up to its if
      set indent [indent_of $line]
      if {[regexp {^\s*\}} $line]} {
        while {$row > 0} {
          incr row -1
          set line [lindex $::sdc_lines $row]
          if {[indent_of $line] == $indent && [regexp {^\s*if\M} $line]} {
            break
          }
        }
      }
    } else {
      break
    }
    incr row -1
  }

  if {![llength $comments]} {
    set after [lindex $::sdc_lines [expr {$last + 1}]]
    if {[regexp {;\s*(#.*)$} [lindex $::sdc_lines $last] -> trailing]} {
      lappend comments $trailing
    } elseif {[regexp {^\s*#} $after]} {
      lappend comments [string trim $after]
    }
  }
  if {![llength $comments]} {
    error "no written reason in $::sdc_file for: $command_text"
  }
  return $comments
}

# Flags, options with their names, numbers and objects of one exception
proc exception_parts {command words} {
  set flags {}
  set options {}
  set numbers {}
  set objects {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {[regexp {^-(from|to|through|rise_from|fall_from|rise_to|fall_to|rise_through|fall_through|name|group|comment)$} $word]} {
      incr index
      dict lappend options $word {*}[concat {*}[lindex $words $index]]
    } elseif {[regexp {^-[a-z_]+$} $word]} {
      lappend flags $word
    } elseif {[string is double -strict $word]} {
      lappend numbers [format %.4f $word]
    } else {
      lappend objects {*}[concat {*}$word]
    }
  }
  dict create command $command flags [lsort $flags] options $options numbers $numbers objects $objects
}

proc shares {names others} {
  foreach name $names {
    if {$name in $others} {
      return 1
    }
  }
  expr {![llength $names] && ![llength $others]}
}

# The exceptions as set that a written one stands for. write_sdc merges
# exceptions that differ in one list, and splits case analysis by object.
proc sources_of {written} {
  set found {}
  foreach exception $::exceptions {
    set parts [lindex $exception 0]
    set same 1
    foreach key {command flags numbers} {
      set same [expr {$same && [dict get $written $key] eq [dict get $parts $key]}]
    }
    set options [dict get $parts options]
    if {!$same || [lsort [dict keys [dict get $written options]]] ne [lsort [dict keys $options]]} {
      continue
    }
    dict for {option names} [dict get $written options] {
      set same [expr {$same && [shares $names [dict get $options $option]]}]
    }
    if {$same && [shares [dict get $written objects] [dict get $parts objects]]} {
      lappend found $parts
    }
  }
  return $found
}

proc covered {written sources} {
  set keys [concat objects [lmap option [dict keys [dict get $written options]] {list options $option}]]
  foreach key $keys {
    set union [concat {*}[lmap parts $sources {dict get $parts {*}$key}]]
    foreach name [dict get $written {*}$key] {
      if {$name ni $union} {
        return 0
      }
    }
  }
  return 1
}

set exceptions {}
foreach call $::exceptions_set {
  lassign $call command text names words
  lappend exceptions [list [exception_parts $command $names] [reason_of $text] "$command [join $words]"]
}

# ----------------------------------------------------------------------------
# Hand-off SDC
# ----------------------------------------------------------------------------

set written_file $::env(OUT_SDC).written
write_sdc $written_file
set file [open $written_file]
set written [split [read $file] "\n"]
close $file
file delete $written_file

# The header of write_sdc names the tool and the corner's libraries, so it is dropped
set start [lsearch -regexp $written {^current_design\M}]
if {$start < 0} {
  error "write_sdc wrote no current_design line"
}

# Written exceptions as names
interp create -safe reader
foreach query [dict values $object_queries] {
  reader eval [list proc $query {args} {lindex $args end}]
}
foreach command $exception_commands {
  reader eval [list proc $command {args} {return $args}]
}

# Every exception that the session holds must trace back to the SDC. The
# exceptions are then written as the SDC sets them, each below its reason.
set body {}
set pending ""
set traced {}
foreach line [lrange $written $start end] {
  append pending $line
  if {[string index $line end] eq "\\"} {
    append pending "\n"
    continue
  }
  set command [lindex [split $pending] 0]
  if {$command in $exception_commands} {
    set parts [exception_parts $command [reader eval $pending]]
    set sources [sources_of $parts]
    if {![covered $parts $sources]} {
      error "write_sdc wrote an exception that $sdc_file does not set: [string range $pending 0 300]"
    }
    lappend traced {*}$sources
  } else {
    lappend body $pending
  }
  set pending ""
}
interp delete reader

lappend body "[string repeat # 79]" "# Exceptions" "[string repeat # 79]"
foreach exception $exceptions {
  lassign $exception parts reason command
  if {$parts ni $traced} {
    error "the session holds nothing of this exception: [string range $command 0 300]"
  }
  lappend body {*}$reason $command
}
lappend body ""

set header [list \
  "# [string repeat - 76]" \
  "# ${design}_${::csu_mode}_$corner.sdc : $design, $::csu_mode mode, $corner corner" \
  "# [string repeat - 76]" \
  "" \
  "# Generated by flow/handoff_sdc.tcl from [file tail $sdc_file] and the final layout." \
  "# Port budgets stand against the clock arrival at a reference register," \
  "# the one nearest the mean arrival of the built tree at the $corner corner." \
  "# Do not edit." \
  ""]
set text [join [concat $header $body] "\n"]
set file [open $::env(OUT_SDC) w]
puts -nonewline $file $text
close $file

# ----------------------------------------------------------------------------
# Flow figures
# ----------------------------------------------------------------------------

set setup [worst_slack -max]
set hold  [worst_slack -min]
set file [open $::env(FIGURES) w]
puts $file "# Generated by flow/handoff_sdc.tcl: worst slack in ns of $design with [file tail $sdc_file], $::csu_mode mode, $corner corner"
puts $file [format "setup %.4f" $setup]
puts $file [format "hold %.4f" $hold]
close $file
puts [format "Hand-off SDC: %s %s %s setup %.4f hold %.4f, %d exceptions with reasons" \
  $design $::csu_mode $corner $setup $hold [llength $exceptions]]
