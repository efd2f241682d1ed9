# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placed location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain plan
# ----------------------------------------------------------------------------

# Chain number, clock and the partition chain that leads it (top only).
# The top's own flops of a clock are shared over every chain of that clock,
# behind the partition segments, so that the chains of one clock come out
# equal in length.
if {$design eq "csu_top"} {
  set plan {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain % 4 == 3 ? "link_clk" : "core_clk"}]
    lappend plan [list $chain $clock [list [expr {$chain / 4}] [expr {$chain % 4}]]]
  }
  lappend plan {16 core_clk {}} {17 core_clk {}} {18 core_clk {}} {19 pclk {}}
} else {
  set plan {{0 core_clk {}} {1 core_clk {}} {2 core_clk {}} {3 link_clk {}}}
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc box_centre {box} {
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  list [expr {([$box xMin] + [$box xMax]) / (2 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2 * $dbu)}]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Port that drives a net through buffers, which placement may have added
proc driving_port {net} {
  set inversions 0
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName] -> kind]} {
      return ""
    }
    if {$kind eq "inv"} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$inversions % 2} {
    return ""
  }
  [lindex [$net getBTerms] 0] getName
}

# Nearest flop next, from the start point on, searched ring by ring in
# square buckets until no nearer flop can lie further out
proc chain_order {flops start} {
  set size 20.0
  set buckets {}
  foreach flop $flops {
    set key [expr {int(floor([lindex $flop 1] / $size))}],[expr {int(floor([lindex $flop 2] / $size))}]
    dict lappend buckets $key $flop
  }
  set order {}
  lassign $start x y
  for {set left [llength $flops]} {$left > 0} {incr left -1} {
    set ix [expr {int(floor($x / $size))}]
    set iy [expr {int(floor($y / $size))}]
    set best {}
    set best_distance Inf
    for {set ring 0} {($ring - 1) * $size <= $best_distance} {incr ring} {
      if {$ring > 10000} {
        error "scan stitch: no flop left near ($x, $y)"
      }
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        if {abs($dx) == $ring} {
          set rows {}
          for {set dy -$ring} {$dy <= $ring} {incr dy} {
            lappend rows $dy
          }
        } else {
          set rows [list -$ring $ring]
        }
        foreach dy $rows {
          set key [expr {$ix + $dx}],[expr {$iy + $dy}]
          if {![dict exists $buckets $key]} {
            continue
          }
          foreach flop [dict get $buckets $key] {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best [list $key $flop]
            }
          }
        }
      }
    }
    lassign $best key flop
    set members [dict get $buckets $key]
    set index [lsearch -exact $members $flop]
    set members [lreplace $members $index $index]
    if {[llength $members]} {
      dict set buckets $key $members
    } else {
      dict unset buckets $key
    }
    lappend order $flop
    lassign [lrange $flop 1 2] x y
  }
  return $order
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set clock_of {}
foreach clock [all_clocks] {
  foreach register [all_registers -cells -clock $clock] {
    set name [get_full_name $register]
    if {[dict exists $clock_of $name]} {
      dict lappend clock_of $name [get_name $clock]
    } else {
      dict set clock_of $name [get_name $clock]
    }
  }
}

set flops_of {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set sta_name [regsub -all {\\} $name ""]
  if {![dict exists $clock_of $sta_name] || [llength [dict get $clock_of $sta_name]] != 1} {
    error "scan stitch: $name has no single clock"
  }
  lassign [box_centre [$inst getBBox]] x y
  dict lappend flops_of [dict get $clock_of $sta_name] [list $name $x $y $inst]
}

# ----------------------------------------------------------------------------
# Partition segments (top)
# ----------------------------------------------------------------------------

# Partition chain lengths come from the partition's own chain report
set segment_length {}
if {$design eq "csu_top"} {
  set file [open $::env(PART_SCAN_CHAINS)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^chain\s+(\d+)\s+\S+\s+(\d+)} $line -> chain length]} {
      dict set segment_length $chain $length
    }
  }
  close $file

  set parts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "csu_part"} {
      regexp {(\d+)\D*$} [regsub {u_part$} [$inst getName] ""] -> index
      dict set parts $index $inst
    }
  }
  if {[dict size $parts] != 4 || [dict size $segment_length] != 4} {
    error "scan stitch: expected four partitions with four chains each"
  }
}

# ----------------------------------------------------------------------------
# Chains by clock
# ----------------------------------------------------------------------------

set chains {}
foreach entry $plan {
  lassign $entry chain clock segment
  set start [box_centre [[$block findBTerm "scan_in\[$chain\]"] getBBox]]
  set end   [box_centre [[$block findBTerm "scan_out\[$chain\]"] getBBox]]
  set lead  0
  if {$segment ne ""} {
    lassign $segment index part_chain
    set part  [dict get $parts $index]
    set pin   [$part findITerm "scan_in\[$part_chain\]"]
    if {[$pin getNet] eq "NULL" || [driving_port [$pin getNet]] ne "scan_in\[$chain\]"} {
      error "scan stitch: scan_in\[$chain\] does not reach [$part getName]"
    }
    set start [box_centre [[$part findITerm "scan_out\[$part_chain\]"] getBBox]]
    set lead  [dict get $segment_length $part_chain]
  }
  dict set chains $chain [dict create clock $clock segment $segment start $start end $end \
    lead $lead own {}]
}

foreach clock [dict keys $flops_of] {
  set members {}
  foreach chain [dict keys $chains] {
    if {[dict get $chains $chain clock] eq $clock} {
      lappend members $chain
    }
  }
  if {![llength $members]} {
    error "scan stitch: no chain shifts on $clock"
  }
  set flops [dict get $flops_of $clock]

  # Own flops go one at a time to the shortest chain of the clock
  set length [dict create]
  set count  [dict create]
  foreach chain $members {
    dict set length $chain [dict get $chains $chain lead]
    dict set count  $chain 0
  }
  for {set i 0} {$i < [llength $flops]} {incr i} {
    set shortest [lindex [lsort -stride 2 -index 1 -integer $length] 0]
    dict incr length $shortest
    dict incr count  $shortest
  }

  # Chains take slices of the flops west to east, in the order of their starts
  set members [lsort -command [list apply {{chains a b} {
    set xa [lindex [dict get $chains $a start] 0]
    set xb [lindex [dict get $chains $b start] 0]
    expr {$xa < $xb ? -1 : ($xa > $xb ? 1 : $a - $b)}
  }} $chains] $members]
  set sorted [lsort -real -index 1 $flops]
  set first 0
  foreach chain $members {
    set last [expr {$first + [dict get $count $chain] - 1}]
    set own  [chain_order [lrange $sorted $first $last] [dict get $chains $chain start]]

    # A synchronizer stage must not drive scan_out, so the last flop that
    # is none moves to the end
    if {[llength $own] && [regexp {\.stage\\?\[} [lindex $own end 0]]} {
      set plain [lsearch -all -not -regexp -index 0 $own {\.stage\\?\[}]
      if {![llength $plain]} {
        error "scan stitch: chain $chain holds synchronizer flops only"
      }
      set move [lindex $plain end]
      set own  [concat [lreplace $own $move $move] [list [lindex $own $move]]]
    }
    dict set chains $chain own $own
    set first [expr {$last + 1}]
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set stitched 0
set link_length 0.0
set old_drivers {}
foreach chain [dict keys $chains] {
  set segment [dict get $chains $chain segment]
  if {$segment ne ""} {
    lassign $segment index part_chain
    set part [dict get $parts $index]
    set previous [output_net [$part findITerm "scan_out\[$part_chain\]"] \
      "scan_part${index}_$part_chain"]
  } else {
    set previous [port_net "scan_in\[$chain\]"]
  }

  set at [dict get $chains $chain start]
  foreach flop [dict get $chains $chain own] {
    set link_length [expr {$link_length + abs([lindex $flop 1] - [lindex $at 0]) + abs([lindex $flop 2] - [lindex $at 1])}]
    set at [lrange $flop 1 2]
    set inst [lindex $flop 3]
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net [$inst findITerm Q] "scan_q_$stitched"]
    incr stitched
  }

  set end [dict get $chains $chain end]
  set link_length [expr {$link_length + abs([lindex $end 0] - [lindex $at 0]) + abs([lindex $end 1] - [lindex $at 1])}]

  # The scan_out port keeps the buffer that tied it low, now fed by the chain
  set out_net [port_net "scan_out\[$chain\]"]
  set driver  [$out_net getFirstOutput]
  if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "X"
      && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    lappend old_drivers $tie_net
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    $port disconnect
    $port connect $previous
    if {![llength [$out_net getITerms]]} {
      odb::dbNet_destroy $out_net
    }
  }
}

# Tie cells left without loads
set removed 0
foreach net [lsort -unique $old_drivers] {
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
    continue
  }
  set tie [[$net getFirstOutput] getInst]
  if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

set report [open $::env(STAGE_DIR)/scan_chains.rpt w]
puts $report "# chain  clock     length  first and last element"
foreach chain [dict keys $chains] {
  set own [dict get $chains $chain own]
  set length [expr {[dict get $chains $chain lead] + [llength $own]}]
  set segment [dict get $chains $chain segment]
  if {$segment ne ""} {
    set part_name [[dict get $parts [lindex $segment 0]] getName]
    set first "$part_name/scan_in\[[lindex $segment 1]\]"
    set last  "$part_name/scan_out\[[lindex $segment 1]\]"
  } else {
    set first [lindex $own 0 0]
  }
  if {[llength $own]} {
    set last [lindex $own end 0]
  }
  puts $report [regsub -all {\\} [format "chain %-3d %-9s %6d  %s .. %s" $chain \
    [dict get $chains $chain clock] $length $first $last] ""]
}
puts $report ""
puts $report "# chain  position  element  flops"
foreach chain [dict keys $chains] {
  set position 0
  set segment [dict get $chains $chain segment]
  if {$segment ne ""} {
    lassign $segment index part_chain
    set part_name [[dict get $parts $index] getName]
    puts $report [regsub -all {\\} "$chain $position $part_name/scan_in\[$part_chain\] [dict get $chains $chain lead]" ""]
    incr position
  }
  foreach flop [dict get $chains $chain own] {
    puts $report "$chain $position [regsub -all {\\} [lindex $flop 0] ""] 1"
    incr position
  }
}
close $report

puts [format "Scan stitch: %d flops in %d chains, %.1f mm of links, %d tie cells removed" \
  $stitched [dict size $chains] [expr {$link_length / 1000}] $removed]
