# ----------------------------------------------------------------------------
# equiv_netlist.tcl : netlist for eqcheck, without scan outputs
# ----------------------------------------------------------------------------

# Design from a layout database, or from a netlist and the cell views
if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(STDCELL_LEF)
  read_lef $::env(SRAM_LEF)
  if {[info exists ::env(PART_LEF)] && [file exists $::env(PART_LEF)]} {
    read_lef $::env(PART_LEF)
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# Scan outputs
# The RTL ties them low and the chains drive them, so they leave both
# sides of the check. The database itself is not written back.
set block   [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  error "no scan outputs on [$block getName]"
}
puts "Equivalence netlist: $removed scan outputs removed"

write_verilog $::env(OUT_NETLIST)
