# ----------------------------------------------------------------------------
# parasitics.tcl : extraction at sign-off's parasitics, for both levels
# ----------------------------------------------------------------------------

# The ECO stage, the final timing and the timing views of both levels
# extract here, so that the SPEF and Liberty handed over and the repair's
# timing see the wires as sign-off does.

# Sign-off extracts with the nominal rules and scales capacitance alone by
# corner, through the C_UNIT of each SPEF file. Resistance stays nominal.
set ::capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# Sign-off also extracts with the kit's via resistances, in ohms a cut,
# which exceed the technology LEF's several times. A 1.4 mm Metal2 and
# Metal3 net of the top then came to 5.4 kOhm in place of 1.3, and its far
# end slewed at 2.72 ns where the flow had seen 1.61.
set ::via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc set_kit_via_resistance {} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} $::via_resistance {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
      error "no cut layer $layer in the technology"
    }
    $cut setResistance $ohms
  }
}

# Extracts once at the nominal rules and writes one SPEF file a corner,
# DIR/DESIGN_CORNER.spef, each with its corner's capacitance unit
proc write_corner_spef {stage_dir design corners} {
  set_kit_via_resistance
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $stage_dir/${design}_nominal.spef
  write_spef $nominal
  set file [open $nominal]
  set text [read $file]
  close $file
  file delete $nominal
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "no capacitance unit of 1 PF in the extracted SPEF"
  }
  foreach corner $corners {
    if {![dict exists $::capacitance_scale $corner]} {
      error "no capacitance scale for corner $corner"
    }
    set file [open $stage_dir/${design}_${corner}.spef w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $::capacitance_scale $corner] PF"]
    close $file
  }
}

# Reads the corners' SPEF files into the loaded corners. The port budgets
# count from the register nearest the mean clock arrival, which the
# constraints pick when they are read. Read before the parasitics, they
# picked a register 0.08 ns early at the slow corner, so they are read again
# on the extracted wires, and the parasitics once more after them, as a load
# set in the constraints is timed wrongly until then.
proc read_corner_spef {stage_dir design corners sdc_file} {
  foreach pass {1 2} {
    foreach corner $corners {
      if {[llength $corners] > 1} {
        read_spef -corner $corner $stage_dir/${design}_${corner}.spef
      } else {
        read_spef $stage_dir/${design}_${corner}.spef
      }
    }
    if {$pass == 1} {
      read_sdc $sdc_file
    }
  }
}

proc read_corner_parasitics {stage_dir design corners sdc_file} {
  write_corner_spef $stage_dir $design $corners
  read_corner_spef $stage_dir $design $corners $sdc_file
}
