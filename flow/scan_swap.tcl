# ----------------------------------------------------------------------------
# scan_swap.tcl : replace each flip-flop with its scan twin
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} [$master getName] -> q_only size]} {
    continue
  }
  set twin [$db findMaster "sg13g2_sdfrbp${q_only}_$size"]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName]"
  }

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }

  # Until the chains are stitched, each flop shifts its own output back in
  [$scan_flop findITerm SCE] connect $scan_enable
  if {[dict exists $pins Q]} {
    [$scan_flop findITerm SCD] connect [dict get $pins Q]
  } else {
    [$scan_flop findITerm SCD] connect [dict get $pins Q_N]
  }
  incr swapped
}

puts "Scan swap: $swapped flip-flops replaced"
