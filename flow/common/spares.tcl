# ============================================================================
# spares.tcl -- spare cell islands beside the units they serve
# ============================================================================

# Registers of a unit
# A unit is a list of name prefixes; its registers are the scan flops whose
# names start with one of them and that no earlier unit took. Points are in
# database units.
proc spare_unit_points {prefixes} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $::spare_claimed $name]} {
      continue
    }
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        dict set ::spare_claimed $name 1
        set box [$inst getBBox]
        lappend points [list [$box xCenter] [$box yCenter]]
        break
      }
    }
  }
  return $points
}

proc spare_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc spare_median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# Farthest distance from any point to its nearest centre
proc spare_worst {points centres} {
  set worst 0
  foreach point $points {
    set nearest {}
    foreach centre $centres {
      set distance [spare_distance $point $centre]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
    }
  }
  return $worst
}

# Island centres of one unit
# The unit gets its own island at its median. Further centres are added at
# the register farthest from every island so far, earlier units' islands
# included, until every register lies within reach. The unit's own centres
# then move to the median of the registers nearest to them, where that
# keeps every register within reach.
proc spare_centres {points reach earlier} {
  set own [list [list [spare_median [lmap point $points {lindex $point 0}]] \
                      [spare_median [lmap point $points {lindex $point 1}]]]]
  set nearest [lmap point $points {
    set distance [spare_distance $point [lindex $own 0]]
    foreach centre $earlier {
      set distance [expr {min($distance, [spare_distance $point $centre])}]
    }
    set distance
  }]
  while 1 {
    set worst 0
    set farthest 0
    set index 0
    foreach distance $nearest {
      if {$distance > $worst} {
        set worst $distance
        set farthest $index
      }
      incr index
    }
    if {$worst <= $reach} {
      break
    }
    set centre [lindex $points $farthest]
    lappend own $centre
    set nearest [lmap point $points distance $nearest {
      expr {min($distance, [spare_distance $point $centre])}
    }]
  }

  for {set round 0} {$round < 3} {incr round} {
    set members [lrepeat [llength $own] {}]
    foreach point $points {
      set best -1
      set best_distance {}
      foreach centre $earlier {
        set distance [spare_distance $point $centre]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best -1
          set best_distance $distance
        }
      }
      set index 0
      foreach centre $own {
        set distance [spare_distance $point $centre]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      if {$best >= 0} {
        lset members $best [linsert [lindex $members $best] end $point]
      }
    }
    set moved {}
    foreach centre $own group $members {
      if {[llength $group]} {
        lappend moved [list [spare_median [lmap point $group {lindex $point 0}]] \
                            [spare_median [lmap point $group {lindex $point 1}]]]
      } else {
        lappend moved $centre
      }
    }
    if {[spare_worst $points [concat $earlier $moved]] > $reach} {
      break
    }
    set own $moved
  }
  return $own
}

# Free stretches of the rows
# Each usable row keeps the intervals that fixed cells, macros, blockages,
# the level's own keep-outs (database units) and earlier islands take. Rows named by an excluded prefix are left to
# the clock tree and the tiles' buffers.
proc spare_rows {excluded keepouts} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set skip 0
    foreach prefix $excluded {
      if {[string first $prefix [$row getName]] == 0} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend rows $row
    }
  }

  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach keepout $keepouts {
    lappend boxes [odb::Rect {*}$keepout]
  }
  set ::spare_taken {}
  foreach row $rows {
    set box [$row getBBox]
    set taken {}
    foreach area $boxes {
      if {[$area yMax] <= [$box yMin] || [$area yMin] >= [$box yMax]} {
        continue
      }
      if {[$area xMax] <= [$box xMin] || [$area xMin] >= [$box xMax]} {
        continue
      }
      lappend taken [list [$area xMin] [$area xMax]]
    }
    dict set ::spare_taken [$row getName] $taken
  }
  return $rows
}

proc spare_fits {row x width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  if {$x < [$box xMin] || $x + $width > [$box xMax] || ($x - [$box xMin]) % $site} {
    return 0
  }
  foreach interval [dict get $::spare_taken [$row getName]] {
    if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} {
      return 0
    }
  }
  return 1
}

# One island's cells as lines of masters, one line a row
proc spare_lines {masters count} {
  set total 0
  foreach master $masters {
    incr total [$master getWidth]
  }
  set lines {}
  set line {}
  set width 0
  foreach master $masters {
    lappend line $master
    incr width [$master getWidth]
    if {$width * $count >= $total * ([llength $lines] + 1) && [llength $lines] < $count - 1} {
      lappend lines $line
      set line {}
    }
  }
  lappend lines $line
  return $lines
}

# Place an island's lines on adjoining rows as near to the centre as the
# rows allow. Returns the row and x of each line and marks them taken.
proc spare_site {centre lines rows} {
  lassign $centre cx cy
  set height [[lindex $rows 0] getBBox]
  set height [expr {[$height yMax] - [$height yMin]}]
  set at_y {}
  foreach row $rows {
    dict lappend at_y [lindex [$row getOrigin] 1] $row
  }
  set widths {}
  foreach line $lines {
    set width 0
    foreach master $line {
      incr width [$master getWidth]
    }
    lappend widths $width
  }
  set span [tcl::mathfunc::max {*}$widths]
  set site [[[lindex $rows 0] getSite] getWidth]
  set order [lsort -integer -index 0 [lmap row $rows {
    list [expr {abs([lindex [$row getOrigin] 1] - $cy)}] $row
  }]]

  set best {}
  set best_cost {}
  foreach entry $order {
    lassign $entry dy row
    if {$best_cost ne "" && $dy >= $best_cost} {
      break
    }
    set y [lindex [$row getOrigin] 1]
    set x_min [[$row getBBox] xMin]
    set x0 [expr {$x_min + ($cx - $span / 2 - $x_min) / $site * $site}]
    for {set step 0} {$step < 2000} {incr step} {
      set shift [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
      if {$best_cost ne "" && $dy + abs($shift) >= $best_cost} {
        break
      }
      set x [expr {$x0 + $shift}]
      set stack {}
      foreach width $widths index [lsearch -all $widths *] {
        set found {}
        if {[dict exists $at_y [expr {$y + $index * $height}]]} {
          foreach candidate [dict get $at_y [expr {$y + $index * $height}]] {
            if {[spare_fits $candidate $x $width]} {
              set found $candidate
              break
            }
          }
        }
        if {$found eq ""} {
          break
        }
        lappend stack [list $found $x]
      }
      if {[llength $stack] == [llength $lines]} {
        set best $stack
        set best_cost [expr {$dy + abs($shift)}]
        break
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free rows near database point ($cx, $cy)"
  }
  foreach place $best width $widths {
    lassign $place row x
    dict lappend ::spare_taken [$row getName] [list $x [expr {$x + $width}]]
  }
  return $best
}

# Build every island
# units: names and register prefixes, in the order in which islands are
# planned; shared: 1 where a unit's registers may count on earlier units'
# islands, 0 where each unit is served by its own; mix: kinds and counts of
# the logic spares; tie: the tie cell;
# tie_loads: the most inputs one tie cell drives. Each island's inputs are tied low
# through its own tie cells, its outputs stay open, and every cell of it is
# fixed and dont_touch, so that no later stage moves, resizes or removes it.
proc spare_islands {units reach shared mix tie tie_loads line_count excluded keepouts plan_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set units_per_um [$block getDbUnitsPerMicron]
  set reach_dbu [expr {round($reach * $units_per_um)}]

  # The last global placement and repair still move registers by a few um,
  # so the centres are planned for a share of the reach.
  set spare_plan_share 0.85
  set rows [spare_rows $excluded $keepouts]
  set ::spare_claimed {}

  set logic {}
  set inputs 0
  foreach {kind count} $mix {
    set master [$db findMaster $kind]
    if {$master eq "NULL" || $master eq ""} {
      error "spares: cell $kind not found"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend logic $master
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          incr inputs
        }
      }
    }
  }
  set tie_master [$db findMaster $tie]
  set ties [expr {($inputs + $tie_loads - 1) / $tie_loads}]

  set json {}
  set total 0
  set island_count 0
  set placed_centres {}
  foreach {unit prefixes} $units {
    set points [spare_unit_points $prefixes]
    if {![llength $points]} {
      error "spares: unit $unit has no registers"
    }
    set earlier [expr {$shared ? $placed_centres : {}}]
    set centres [spare_centres $points [expr {round($reach_dbu * $spare_plan_share)}] $earlier]
    set placed_centres [concat $placed_centres $centres]
    set worst [spare_worst $points [concat $earlier $centres]]
    set islands {}
    set number 0
    foreach centre $centres {
      set island "${unit}_$number"
      set masters [concat [lrepeat $ties $tie_master] $logic]
      set lines [spare_lines $masters $line_count]
      set places [spare_site $centre $lines $rows]

      set cells {}
      set kinds {}
      foreach line $lines place $places {
        lassign $place row x
        set y [lindex [$row getOrigin] 1]
        foreach master $line {
          set kind [string tolower [lindex [split [$master getName] _] 0]]
          dict incr kinds $kind
          set inst [odb::dbInst_create $block $master "spare_${island}_${kind}_[dict get $kinds $kind]"]
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus LOCKED
          lappend cells $inst
          incr x [$master getWidth]
        }
      }

      # Tie nets, each driving at most tie_loads inputs
      set tie_cells [lrange $cells 0 [expr {$ties - 1}]]
      set tie_nets {}
      foreach tie_cell $tie_cells index [lsearch -all $tie_cells *] {
        set net [odb::dbNet_create $block "spare_${island}_tie_[expr {$index + 1}]"]
        [lindex [$tie_cell getITerms] [lsearch -exact [lmap iterm [$tie_cell getITerms] {[$iterm getMTerm] getIoType}] OUTPUT]] connect $net
        lappend tie_nets $net
      }
      set load 0
      foreach inst [lrange $cells $ties end] {
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          $iterm connect [lindex $tie_nets [expr {$load / $tie_loads}]]
          incr load
        }
      }
      foreach inst $cells {
        $inst setDoNotTouch 1
      }
      foreach net $tie_nets {
        $net setDoNotTouch 1
      }

      set box [[lindex $cells 0] getBBox]
      set x_min [$box xMin]
      set y_min [$box yMin]
      set x_max [$box xMax]
      set y_max [$box yMax]
      foreach inst $cells {
        set box [$inst getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
      }
      set um [lmap value [list $x_min $y_min $x_max $y_max] {format %.3f [expr {double($value) / $units_per_um}]}]
      lappend islands [format {{"name": "%s", "box": [%s], "cells": %d}} $island [join $um ", "] [llength $cells]]
      incr total [llength $cells]
      incr island_count
      incr number
      puts [format "spares: %-14s %3d cells at (%s, %s) um" $island [llength $cells] [lindex $um 0] [lindex $um 1]]
    }
    set prefix_list [join [lmap prefix $prefixes {format {"%s"} $prefix}] ", "]
    lappend json [format {{"unit": "%s", "prefixes": [%s], "registers": %d, "worst_um": %.2f, "islands": [%s]}} \
      $unit $prefix_list [llength $points] [expr {double($worst) / $units_per_um}] [join $islands ", "]]
    puts [format "spares: unit %-10s %5d registers, %2d islands, farthest register %.1f um" \
      $unit [llength $points] [llength $centres] [expr {double($worst) / $units_per_um}]]
  }
  global_connect

  set mix_list [join [lmap {kind count} $mix {format {"%s": %d} $kind $count}] ", "]
  set handle [open $plan_file w]
  puts $handle [format "{\"reach_um\": %s, \"tie\": \"%s\", \"tie_loads\": %d, \"ties\": %d, \"mix\": {%s},\n \"units\": \[\n  %s\n \]}" \
    $reach $tie $tie_loads $ties $mix_list [join $json ",\n  "]]
  close $handle
  puts "spares: $total cells in $island_count islands"
}

# Constraint gaps other than the spare flops' clock pins
# A spare flop's clock pin is tied low, so the timer lists it among the
# unclocked register pins. Every such pin must be a spare flop's, and every
# spare flop must be listed; any other line of the report is a gap.
proc spare_constraint_gaps {report} {
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set gaps {}
  set listed 0
  set heading ""
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?} $line]} {
      set heading unclocked
      continue
    }
    if {$heading eq "unclocked" && [regexp {^\s+spare_[^/\s]+/CLK$} $line]} {
      incr listed
      continue
    }
    set heading ""
    lappend gaps $line
  }
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  if {$listed != $flops} {
    lappend gaps "$listed spare clock pins listed as unclocked, $flops spare flops placed"
  }
  puts "constraints: $listed spare flops unclocked, as tied"
  return $gaps
}
