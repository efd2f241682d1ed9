# ----------------------------------------------------------------------------
# libraries.tcl : technology, cells and slow-corner timing
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
if {[info exists ::env(PART_LEF)] && [file exists $::env(PART_LEF)]} {
  read_lef $::env(PART_LEF)
}

read_liberty $::env(STDCELL_SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
if {[info exists ::env(PART_SLOW_LIB)] && [file exists $::env(PART_SLOW_LIB)]} {
  read_liberty $::env(PART_SLOW_LIB)
}

# Cells that repair must not use
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp
              sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}
