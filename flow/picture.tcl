# ----------------------------------------------------------------------------
# picture.tcl : image of a stage's layout from its DEF
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
if {[info exists ::env(PART_LEF)] && [file exists $::env(PART_LEF)]} {
  read_lef $::env(PART_LEF)
}
read_def $::env(DEF_FILE)

set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
set area {}
if {[info exists ::env(IMAGE_AREA)]} {
  set area [list -area $::env(IMAGE_AREA)]
}
save_image {*}$area -width $width $::env(IMAGE_FILE)
