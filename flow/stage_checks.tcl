# ----------------------------------------------------------------------------
# stage_checks.tcl : constraint, placement and supply reports of a stage
# ----------------------------------------------------------------------------

set stage_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Constraints
check_setup -verbose > $stage_dir/check_setup.rpt

# check_setup also lists endpoints that only a set_max_delay from an
# asynchronous port reaches. Those count as bounded where a path is found.
set listing 0
set unbounded {}
set file [open $stage_dir/check_setup.rpt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^Warning: There (are|is) \d+ unconstrained endpoint} $line]} {
    set listing 1
  } elseif {[string match "Warning:*" $line]} {
    set listing 0
  } elseif {$listing && [string trim $line] ne ""} {
    set name [regsub -all {([][])} [string trim $line] {\\\1}]
    set object [get_pins -quiet $name]
    if {![llength $object]} {
      set object [get_ports -quiet $name]
    }
    if {![llength $object] || ![llength [find_timing_paths -to $object -path_delay max]]} {
      lappend unbounded [string trim $line]
    }
  }
}
close $file

set report [open $stage_dir/unconstrained.rpt w]
foreach name $unbounded {
  puts $report "unbounded $name"
}
puts $report "unconstrained_endpoints [llength $unbounded]"
close $report

# Supply pins of every instance
set unconnected 0
set report [open $stage_dir/supply.rpt w]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts $report "unconnected [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
puts $report "unconnected_supply_pins $unconnected"
close $report

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -fed_at_ports \
         -error_file $stage_dir/power_grid_$net.rpt} message]} {
    set report [open $stage_dir/power_grid_$net.rpt a]
    puts $report "power_grid_failed $net: $message"
    close $report
  }
}

# Macros inside the core, clear of each other and fixed in place
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set report [open $stage_dir/macros.rpt w]
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts $report "outside_core [$inst getName]"
    incr illegal
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts $report "not_fixed [$inst getName] [$inst getPlacementStatus]"
    incr illegal
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] <= [$inst getName]} {
      continue
    }
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      puts $report "overlap [$inst getName] [$other getName]"
      incr illegal
    }
  }
}
puts $report "illegal_macros $illegal"
close $report

# Legality of placed cells, once there are any
if {[info exists ::check_cell_placement] && $::check_cell_placement} {
  set failed [catch {check_placement -verbose -report_file_name $stage_dir/placement_faults.rpt} message]
  set report [open $stage_dir/placement.rpt w]
  if {$failed} {
    puts $report "check_placement: $message"
  }
  puts $report "placement_failed $failed"
  close $report
}
