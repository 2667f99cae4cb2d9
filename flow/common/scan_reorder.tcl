# ============================================================================
# scan_reorder.tcl -- scan chains reordered by clock leaf after the tree
# ============================================================================

# Next flop of a chain: the SI pin on a net, or behind buffers and
# inverters that repair put on it. The chain is stitched again from QN to
# SI directly, and the shift simulation follows its polarity.
proc scan_next_flop {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend ::scan_passed_buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# The sink that leads to a chain's scan output: the input of the port's
# buffer, or the port itself. Buffers between the chain's last flop and
# that sink become candidates for removal.
proc scan_out_sink {port} {
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set sink [$inst findITerm A]
    set driver [scan_net_driver [$sink getNet]]
    while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      lappend ::scan_passed_buffers $driver
      set driver [scan_net_driver [[$driver findITerm A] getNet]]
    }
    return [list iterm $sink]
  }
  return [list bterm $port]
}

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc scan_clock_net {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc scan_distance {a b} {
  set ax [[$a getBBox] xCenter]
  set ay [[$a getBBox] yCenter]
  set bx [[$b getBBox] xCenter]
  set by [[$b getBBox] yCenter]
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Buffers and inverters on the old shift paths left without a load
proc scan_remove_idle_buffers {} {
  set removed 0
  set candidates [lsort -unique $::scan_passed_buffers]
  set again 1
  while {$again} {
    set again 0
    set kept {}
    foreach inst $candidates {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} {
        lappend kept $inst
        continue
      }
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      set again 1
    }
    set candidates $kept
  }
  return $removed
}

# Consecutive flops of a chain share their clock leaf wherever they can,
# so that a shift path sees no skew between tree branches and needs no
# hold buffers. Each chain keeps its flops, its ports and its length.
# Leaves follow each other in the order that the placement stitch gave
# them, and inside a leaf the flops follow the nearest neighbour.
proc reorder_scan_chains {first count report} {
  set block [ord::get_db_block]
  set ::scan_passed_buffers {}
  set lines {}
  set total_before 0
  set total_after 0
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    set in_port  [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]

    # Chain as stitched
    set head_iterm [scan_next_flop [$in_port getNet]]
    if {$head_iterm eq ""} {
      error "scan_reorder: scan_in\[$chain\] reaches no flop"
    }
    set source_net [$head_iterm getNet]
    set members {}
    set iterm $head_iterm
    while {$iterm ne ""} {
      set inst [$iterm getInst]
      lappend members $inst
      set iterm [scan_next_flop [[$inst findITerm QN] getNet]]
      if {[llength $members] > 100000} {
        error "scan_reorder: chain $chain does not end"
      }
    }
    set tail_sink [scan_out_sink $out_port]

    # Leaves in stitch order
    set leaves {}
    set position 0
    set changes_before 0
    set previous_leaf ""
    foreach inst $members {
      set leaf [scan_clock_net $inst]
      dict lappend leaves $leaf [list $inst $position]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr changes_before
      }
      set previous_leaf $leaf
      incr position
    }
    set order {}
    dict for {leaf entries} $leaves {
      set sum 0
      foreach entry $entries {
        incr sum [lindex $entry 1]
      }
      lappend order [list $leaf [expr {double($sum) / [llength $entries]}]]
    }
    set order [lsort -real -index 1 $order]

    # Nearest neighbour inside each leaf
    set ordered {}
    set last [lindex $members 0]
    foreach item $order {
      set pending [lmap entry [dict get $leaves [lindex $item 0]] {lindex $entry 0}]
      while {[llength $pending]} {
        set best 0
        set best_distance 1e18
        set index 0
        foreach inst $pending {
          set distance [scan_distance $last $inst]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $index
          }
          incr index
        }
        set last [lindex $pending $best]
        lappend ordered $last
        set pending [lreplace $pending $best $best]
      }
    }

    # Stitch again
    set previous $source_net
    foreach inst $ordered {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_QN"]
        [$inst findITerm QN] connect $previous
      }
    }
    lassign $tail_sink kind object
    $object disconnect
    $object connect $previous

    set changes_after [expr {[dict size $leaves] - 1}]
    incr total_before $changes_before
    incr total_after $changes_after
    lappend lines [format "chain %2d %6d flops %5d leaves  leaf changes %6d before %5d after" \
      $chain [llength $ordered] [dict size $leaves] $changes_before $changes_after]
  }
  set removed [scan_remove_idle_buffers]
  lappend lines [format "leaf changes %d before, %d after; %d idle buffers removed" \
    $total_before $total_after $removed]
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}
