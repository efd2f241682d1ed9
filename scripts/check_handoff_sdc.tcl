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
quietly "SDC $::env(SDC_FILE)" {read_sdc $::env(SDC_FILE)}
if {![quietly "SPEF $::env(SPEF_FILE)" {read_spef $::env(SPEF_FILE)}]} {
  stop "SPEF $::env(SPEF_FILE) was not read"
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

puts [format "%-22s setup %8.4f flow %8.4f  hold %8.4f flow %8.4f  %d timed by a path delay alone  %s" $run \
  $setup $flow_setup $hold $flow_hold $delay_only [expr {[llength $faults] ? "FAILED" : "passed"}]]
foreach fault $faults {
  puts "  $fault"
}
exit [expr {[llength $faults] > 0}]
