# ----------------------------------------------------------------------------
# check_handoff_sdc.tcl : hand-off SDC in plain OpenSTA against the flow
# ----------------------------------------------------------------------------

set tolerance 0.005
set faults {}

proc stop {message} {
  puts "Hand-off SDC check: FAILED, $message"
  exit 1
}

# A command with its report captured. Any warning counts as a fault,
# because OpenSTA only warns about a name that matches nothing.
proc quietly {what script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set messages [sta::redirect_string_end]
  set found [regexp -all -inline -line {^.*(?:Warning|Error).*$} $messages]
  if {$code} {
    stop "$what: [join [concat $found [list $result]] {, }]"
  }
  lappend found {*}[regexp -all -inline -line {^.*(?:Warning|Error).*$} $result]
  if {[llength $found]} {
    stop "$what: [llength $found] messages, first: [lindex $found 0]"
  }
  return $result
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {DESIGN SDC_FILE NETLIST LIBERTY_FILES SPEF_FILE FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach file [concat $::env(SDC_FILE) $::env(NETLIST) $::env(LIBERTY_FILES) $::env(SPEF_FILE) $::env(FIGURES)] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
set run [file rootname [file tail $::env(FIGURES)]]

set file [open $::env(FIGURES)]
set figures [read $file]
close $file
if {![regexp -line {^setup (\S+)$} $figures -> flow_setup] || ![regexp -line {^hold (\S+)$} $figures -> flow_hold]
    || ![string is double -strict $flow_setup] || ![string is double -strict $flow_hold]} {
  stop "no setup and hold figures in $::env(FIGURES)"
}

foreach library $::env(LIBERTY_FILES) {
  quietly "Liberty $library" {read_liberty $library}
}
quietly "netlist" {read_verilog $::env(NETLIST)}
quietly "link" {link_design $::env(DESIGN)}

# ----------------------------------------------------------------------------
# Constraints, with the exceptions apart
# ----------------------------------------------------------------------------

# The exceptions are read after the other constraints, each once a path
# that it could match has been found without it
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
set file [open $::env(SDC_FILE)]
set text [read $file]
close $file
set commands {}
set command ""
foreach line [split $text "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[string trim $command] ne ""} {
      lappend commands $command
    }
    set command ""
  }
}
if {[string trim $command] ne ""} {
  stop "incomplete command at the end of $::env(SDC_FILE)"
}
set exceptions [lsearch -all -inline -regexp $commands "^\\s*(?:[join $exception_commands |])\\M"]
set others [lsearch -all -inline -not -regexp $commands "^\\s*(?:[join $exception_commands |])\\M"]
set base_sdc [file rootname $::env(FIGURES)].base.sdc
set file [open $base_sdc w]
puts -nonewline $file [join $others ""]
close $file
quietly "SDC $::env(SDC_FILE) without exceptions" {read_sdc $base_sdc}
if {![quietly "SPEF $::env(SPEF_FILE)" {read_spef $::env(SPEF_FILE)}]} {
  stop "SPEF $::env(SPEF_FILE) was not read"
}

# An exception's command is run once to take its arguments apart
namespace eval capture {}
foreach name $exception_commands {
  proc capture::$name {args} [string map [list NAME $name] {set ::captured [list NAME {*}$args]}]
}

# Paths that an exception could match: its from, through and to points
# with no other constraint on them
proc exception_paths {captured} {
  set args [lassign $captured name]
  set options {}
  set delay [expr {$name eq "set_min_delay" ? "min" : "max"}]
  if {$name in {set_false_path set_multicycle_path}} {
    set delay min_max
  }
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
        lappend options $word [lindex $args [incr index]]
      }
      -setup { set delay max }
      -hold  { set delay min }
      -start - -end - -rise - -fall - -ignore_clock_latency - -datapath_only - -reset_path {}
      default {
        if {![string is double -strict $word]} {
          error "unknown argument $word of $name"
        }
      }
    }
  }
  # Paths between clocks of no common period are searched with a warning
  # each, which says nothing of the exception
  sta::redirect_string_begin
  set code [catch {find_timing_paths {*}$options -path_delay $delay -unconstrained -group_path_count 1} paths]
  sta::redirect_string_end
  if {$code} {
    error $paths
  }
  return $paths
}

set unmatched 0
foreach command $exceptions {
  set ::captured {}
  if {[catch {namespace eval capture $command} message]} {
    stop "exception not read: $message: [string range [string trim $command] 0 119]"
  }
  if {![llength $::captured]} {
    stop "exception not taken apart: [string range [string trim $command] 0 119]"
  }
  if {[catch {exception_paths $::captured} paths]} {
    stop "exception not searched: $paths: [string range [string trim $command] 0 119]"
  }
  if {![llength $paths]} {
    incr unmatched
    lappend faults "exception that matches no path: [string range [regsub -all {\s+} [string trim $command] { }] 0 159]"
  }
}
foreach command $exceptions {
  quietly "exception" {uplevel #0 $command}
}

# ----------------------------------------------------------------------------
# Endpoints and slack
# ----------------------------------------------------------------------------

# check_setup counts only clocked checks, so an endpoint that a path delay
# alone times (a port reset through its synchronizer) is looked up again
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set report [string trim [sta::redirect_string_end]]
set listed [lrange [split $report "\n"] 1 end]
if {$report ne "" && ![regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} [lindex [split $report "\n"] 0] -> count]} {
  stop "unread check_setup line: [lindex [split $report "\n"] 0]"
}
if {$report ne "" && $count != [llength $listed]} {
  stop "check_setup counts $count unconstrained endpoints and lists [llength $listed]"
}
set unconstrained {}
set delay_only 0
set delay_only_names {}
foreach name $listed {
  set name [string trim $name]
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] != 1} {
    stop "endpoint $name is not found again"
  }
  sta::redirect_string_begin
  report_checks -to $pins -path_delay max -format end
  set timed [sta::redirect_string_end]
  if {[regexp {group path delay} $timed] && [regexp {\((?:MET|VIOLATED)\)} $timed]} {
    incr delay_only
    lappend delay_only_names $name
  } else {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained]} {
  lappend faults "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
}

set setup [worst_slack -max]
set hold  [worst_slack -min]
if {abs($setup - $flow_setup) > $tolerance} {
  lappend faults [format "setup slack %.4f is %.1f ps from the flow's %.4f" \
    $setup [expr {1000 * ($setup - $flow_setup)}] $flow_setup]
}
if {abs($hold - $flow_hold) > $tolerance} {
  lappend faults [format "hold slack %.4f is %.1f ps from the flow's %.4f" \
    $hold [expr {1000 * ($hold - $flow_hold)}] $flow_hold]
}

puts [format "%-22s setup %8.4f flow %8.4f  hold %8.4f flow %8.4f  %d exceptions  %s" $run \
  $setup $flow_setup $hold $flow_hold [llength $exceptions] [expr {[llength $faults] ? "FAILED" : "passed"}]]
puts [format "%-22s %d endpoints timed by a path delay alone, not counted as constrained" $run $delay_only]
foreach name $delay_only_names {
  puts "  path delay alone: $name"
}
foreach fault $faults {
  puts "  $fault"
}
exit [expr {[llength $faults] > 0}]
