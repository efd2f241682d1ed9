# ----------------------------------------------------------------------------
# flat_timing.tcl : flat timing and core clock skew of both levels
# ----------------------------------------------------------------------------

set mode       $::env(SIGNOFF_MODE)
set corner     $::env(CORNER)
set skew_limit $::env(SKEW_LIMIT)
set faults     {}

foreach library $::env(LIBERTY_FILES) {
  read_liberty $library
}

# The partition netlist comes first, so that the top links its module
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design csu_top

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $::env(TOP_SPEF)
set copies [get_cells -filter "ref_name == csu_part" *]
if {[llength $copies] != 4} {
  error "expected four csu_part copies, found [llength $copies]"
}
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(PART_SPEF)
}

read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation
foreach line [split $annotation "\n"] {
  if {[regexp {Found (\d+) (.*unannotated) drivers} $line -> count kind] && $count > 0} {
    lappend faults "$count drivers $kind"
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout}
if {$setup < 0} {
  lappend faults [format "setup slack %.3f ns" $setup]
}
if {$hold < 0} {
  lappend faults [format "hold slack %.3f ns" $hold]
}

# ----------------------------------------------------------------------------
# Core clock skew across the levels
# ----------------------------------------------------------------------------

# Flip-flops only: the macros' clock pins and the clock gates' latches are left out
set registers {}
foreach pin [all_registers -edge_triggered -clock core_clk -clock_pins] {
  if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
    lappend registers $pin
  }
}
set earliest {}
set latest   {}
foreach pin $registers {
  set arrival [get_property $pin arrival_max_rise]
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
}
if {![llength $registers]} {
  error "no core_clk register found"
}
set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]

with_output_to_variable pairs { report_clock_skew -clock core_clk -setup }
puts $pairs
with_output_to_variable text { report_clock_skew -clock core_clk -hold }
puts $text
append pairs $text
set pair_skew 0.0
foreach {match value} [regexp -all -inline {(-?[\d.]+) (?:setup|hold) skew} $pairs] {
  set pair_skew [expr {max($pair_skew, abs($value))}]
}

puts [format "core_clk arrival %.3f ns at %s" {*}$earliest]
puts [format "core_clk arrival %.3f ns at %s" {*}$latest]
if {$spread > $skew_limit} {
  lappend faults [format "core_clk arrival spread %.3f ns over %d registers" $spread [llength $registers]]
}
if {$pair_skew > $skew_limit} {
  lappend faults [format "core_clk skew %.3f ns between launch and capture" $pair_skew]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set result [format "flat %s %s: setup %.3f ns, hold %.3f ns, core_clk spread %.3f ns over %d registers, pair skew %.3f ns (limit %s)" \
  $mode $corner $setup $hold $spread [llength $registers] $pair_skew $skew_limit]
puts $result
foreach fault $faults {
  puts "FAIL flat $mode $corner: $fault"
}
set summary [open $::env(SUMMARY) w]
puts $summary $result
foreach fault $faults {
  puts $summary "FAIL $fault"
}
close $summary
if {[llength $faults]} {
  exit 1
}
