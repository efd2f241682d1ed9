# ----------------------------------------------------------------------------
# libraries.tcl : technology, cells and timing by corner
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
set part_view [expr {[info exists ::env(PART_LEF)] && [file exists $::env(PART_LEF)]}]
if {$part_view} {
  read_lef $::env(PART_LEF)
}

# Corners
# CORNERS names several corners for repair in one session, CORNER a single
# one. Final timing and the partition views load one corner at a time.
if {[info exists ::env(CORNERS)] && [string trim $::env(CORNERS)] ne ""} {
  set ::flow_corners $::env(CORNERS)
} elseif {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set ::flow_corners [list $::env(CORNER)]
} else {
  set ::flow_corners slow
}

set corner_views {
  slow {STDCELL_SLOW_LIB SRAM_SLOW_LIB PART_SLOW_LIB}
  typ  {STDCELL_TYP_LIB  SRAM_TYP_LIB  PART_TYP_LIB}
  fast {STDCELL_FAST_LIB SRAM_FAST_LIB PART_FAST_LIB}
}

if {[llength $::flow_corners] > 1} {
  define_corners {*}$::flow_corners
}

foreach corner $::flow_corners {
  if {![dict exists $corner_views $corner]} {
    error "unknown corner $corner: use slow, typ or fast"
  }
  lassign [dict get $corner_views $corner] cells memory part
  set files [list $::env($cells) $::env($memory)]

  # The partition's view is needed once its abstract is read
  if {[info exists ::env($part)] && [file exists $::env($part)]} {
    lappend files $::env($part)
  } elseif {$part_view} {
    error "no $corner timing view of the partition ($part)"
  }

  foreach file $files {
    if {[llength $::flow_corners] > 1} {
      read_liberty -corner $corner $file
    } else {
      read_liberty $file
    }
  }
}

# Cells that repair must not use
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp
              sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}
