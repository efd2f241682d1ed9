# ----------------------------------------------------------------------------
# synth.tcl : gatesyn script for either hardened level
# ----------------------------------------------------------------------------

lassign $argv top netlist

set stdcell_lib $::env(STDCELL_SLOW_LIB)
set sram_lib    $::env(SRAM_SLOW_LIB)
set part_lib    [expr {[info exists ::env(PART_SLOW_LIB)] ? $::env(PART_SLOW_LIB) : ""}]

set_thread_count $::env(THREADS)

# Libraries, standard cells first for the time unit
read_liberty $stdcell_lib
read_liberty $sram_lib
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)

# Scan flops are swapped in by the layout flow, delay cells belong to hold
# repair, and the kit's clock gates are instantiated by hand only.
set_dont_use {
  sg13g2_sdf*
  sg13g2_dl*
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_antennanp
  sg13g2_dfrbp_2
  sg13g2_ebufn_*
  sg13g2_einvn_*
}

# Registers stay as written, with the polarity of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# The partition is a black box once its timing view exists
set rtl_options [list -top $top]
if {$top eq "csu_top" && $part_lib ne "" && [file exists $part_lib]} {
  read_liberty $part_lib
  lappend rtl_options -blackbox csu_part
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The top's delayed window holds paths of some 45 logic levels. Built at
# the constraints' setup uncertainty of 0.222 ns, they met the synthesis
# estimate with 0.07 ns to spare and missed the clock by 0.21 ns in the
# routed top, where the ECO stage could only resize their cells. The top
# is therefore built at high effort against 0.6 ns of setup uncertainty on
# the core clock, which met that estimate with 0.02 ns to spare and 1,700
# fewer cells (run record R19). The partition, frozen since release 1.0, is
# built as before.
set synth_options {}
if {$top eq "csu_top"} {
  set_clock_uncertainty -setup 0.6 [get_clocks core_clk]
  set synth_options {-effort high}
}

# Inner stages beside the netlist guide eqcheck and leave the netlist as is
synthesize {*}$synth_options -stages [file dirname $netlist]/stages
report_results
report_cell_usage
report_checks -path_count 5
write_netlist $netlist
