# ----------------------------------------------------------------------------
# csu_part.sdc : partition constraints, func and shift modes
# ----------------------------------------------------------------------------

set mode func
if {[info exists ::csu_mode]} {
  set mode $::csu_mode
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set core_period 40.0
  set link_period 40.0
} else {
  set core_period 7.41
  set link_period 8.0
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name link_clk -period $link_period [get_ports link_clk]

if {$mode eq "shift"} {
  set_clock_uncertainty -setup 1.2 [get_clocks {core_clk link_clk}]
} else {
  set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
  set_clock_uncertainty -setup [expr {0.03 * $link_period}] [get_clocks link_clk]
}
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk link_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan controls are static within a mode: 0 in func, 1 in shift
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Drive, load and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set link_edge [at_mean_arrival link_clk]
set core_edge [at_mean_arrival core_clk]

# Module links (link_clk): the top's 3.6 ns plus 0.4 ns for its pin stub.
# They count from the link_clk pin, not the mean register arrival, so that
# hold repair pads the partition's own clock latency inside the partition.
# The top has no link_clk register to stand against that latency.
set_input_delay  -clock link_clk -max 4.0 [get_ports {mod_data[*] mod_valid[*]}]
set_input_delay  -clock link_clk -min 0.0 [get_ports {mod_data[*] mod_valid[*]}]
set_output_delay -clock link_clk -max 4.0 [get_ports {mod_ready[*]}]
set_output_delay -clock link_clk -min 0.0 [get_ports {mod_ready[*]}]

# Stream ports: 2.40 ns of the cycle for the partition's own output
# register, the rest for the channel wire and the top's first merge level
# (1.50 ns wire, 3.29 ns receiving side with skew). str_ready and the
# idle setting arrive 3.90 ns after the edge from the top's registers.
set_output_delay {*}$core_edge -max 4.79 [get_ports {str_data[*] str_valid str_idle}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {str_data[*] str_valid str_idle}]
set_input_delay  {*}$core_edge -max 3.90 [get_ports {str_ready cfg_idle_cycles[*]}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports {str_ready cfg_idle_cycles[*]}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 2 shift on core_clk and chain 3 on link_clk
set_input_delay  {*}$core_edge -max 3.0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core_edge -max 3.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay  {*}$link_edge -max 3.6 [get_ports {scan_in[3]}]
set_input_delay  {*}$link_edge -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$link_edge -max 3.6 [get_ports {scan_out[3]}]
set_output_delay {*}$link_edge -min 0.0 [get_ports {scan_out[3]}]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

set crossing_limit [expr {min($core_period, $link_period)}]

# Registers of one clock whose names match a pattern
proc registers_named {clock pattern} {
  set found {}
  foreach register [all_registers -cells -clock $clock] {
    if {[regexp $pattern [get_full_name $register]]} {
      lappend found $register
    }
  }
  if {![llength $found]} {
    error "no $clock register matches $pattern"
  }
  return $found
}

# First flop of every synchronizer (csu_sync and csu_reset_sync)
set first_stage {\.stage\\?\[0\\?\]}
set core_first [registers_named core_clk $first_stage]
set link_first [registers_named link_clk $first_stage]

# Gray write pointers and the link reset enter the core side through synchronizers
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks link_clk] -to $core_first
# The synchronizer resolves the sample, so there is no hold relation between the clocks
set_false_path -hold -from [get_clocks link_clk] -to $core_first

# Gray read pointers and the core reset enter the link side through synchronizers
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks core_clk] -to $link_first
# The synchronizer resolves the sample, so there is no hold relation between the clocks
set_false_path -hold -from [get_clocks core_clk] -to $link_first

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Port resets assert asynchronously and are released through the reset synchronizers
set_max_delay $crossing_limit -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n}]
# The port resets have no clock, so their release carries no hold relation
set_false_path -hold -from [get_ports {core_rst_n link_rst_n}]
