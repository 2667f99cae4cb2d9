# ============================================================================
# clock_lib.tcl -- clock tree cells, arrivals and the two-level report
# ============================================================================

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ============================================================================
# Hand-placed clock cells
# ============================================================================

set ::clock_cells_made {}

proc clock_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSigType CLOCK
  return $net
}

# A buffer centred on x, y (um) from one net to another; the legalizer
# then moves it onto the nearest free sites.
proc clock_buffer {name master x y input output} {
  set block  [ord::get_db_block]
  set units  [$block getDbUnitsPerMicron]
  set cell   [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "clock_buffer: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  set x0 [expr {round($x * $units - [$cell getWidth] / 2.0)}]
  set y0 [expr {round($y * $units - [$cell getHeight] / 2.0)}]
  $inst setLocation $x0 $y0
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [clock_net $input]
  [$inst findITerm Y] connect [clock_net $output]
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind in {POWER GROUND}} {
      $iterm connect [$block findNet [expr {$kind eq "POWER" ? "VDD" : "VSS"}]]
    }
  }
  lappend ::clock_cells_made $name
  return $inst
}

proc clock_cells {} {
  set block [ord::get_db_block]
  return [lmap name $::clock_cells_made { $block findInst $name }]
}

proc clock_net_names {pattern} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match $pattern [$net getName]]} {
      lappend names [$net getName]
    }
  }
  return [lsort $names]
}

# One more buffer at the head of the L's delay chain, between the branch
# root's net and the buffer that headed the chain until now
set ::chain_head  clk_l_chain_0
set ::chain_index 0

proc chain_buffer {x y} {
  set block [ord::get_db_block]
  set head [[$block findInst $::chain_head] findITerm A]
  $head disconnect
  set index [incr ::chain_index]
  set name clk_l_chain_$index
  clock_buffer $name $::cts_chain_buffer $x $y clk_l_root clk_l_link_$index
  $head connect [$block findNet clk_l_link_$index]
  set ::chain_head $name
}

# Registers of the top, the L's, by their clock pins
# Spare flops are left out: their clock pins are tied low, off the tree.
proc l_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set inst [get_property $pin instance]
    if {![get_property $inst is_macro] && ![string match spare_* [get_full_name $inst]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The hand-placed clock cells and their nets kept as placed and wired
proc hold_clock_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  foreach name [clock_net_names clk_*] {
    set_dont_touch [get_nets $name]
  }
}

# The buffer at the head of the chain taken out again, with its net
proc chain_unbuffer {} {
  set block [ord::get_db_block]
  set head [$block findInst $::chain_head]
  set link [[$head findITerm Y] getNet]
  set next {}
  foreach iterm [$link getITerms] {
    if {![$iterm isOutputSignal]} {
      set next $iterm
    }
  }
  $next disconnect
  $next connect [$block findNet clk_l_root]
  odb::dbInst_destroy $head
  odb::dbNet_destroy $link
  set ::chain_head [[$next getInst] getName]
}

# The chain's length, counted from the buffer that drives the L
proc chain_length {} {
  set length 1
  set inst [[ord::get_db_block] findInst $::chain_head]
  while {[$inst getName] ne "clk_l_chain_0"} {
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    incr length
  }
  return $length
}

# The L's registers brought to the tiles' by the chain's length: buffers
# are added while the L is early by more than half a buffer, and taken out
# while it is late by more than half of one. The script between runs
# after each change, before the L is timed again.
proc match_chain {corner library registers x y lead between} {
  set tile [expr {[tile_register_arrival $corner $library] - $lead}]
  set arrival [mean_register_arrival $corner $registers]
  puts [format "match: tile registers at %.1f ps less a lead of %.1f ps, the L's at %.1f ps with %d chain buffers" \
    [expr {$tile + $lead}] $lead $arrival [chain_length]]
  set step $::cts_chain_step
  while {$tile - $arrival > $step / 2 && [chain_length] < $::cts_chain_limit} {
    chain_buffer $x $y
    eval $between
    set before $arrival
    set arrival [mean_register_arrival $corner $registers]
    set step [expr {max($arrival - $before, 1.0)}]
    puts [format "match: the L's registers at %.1f ps with %d chain buffers" $arrival [chain_length]]
  }
  while {$arrival - $tile > $step / 2 && [chain_length] > 1} {
    chain_unbuffer
    eval $between
    set before $arrival
    set arrival [mean_register_arrival $corner $registers]
    set step [expr {max($before - $arrival, 1.0)}]
    puts [format "match: the L's registers at %.1f ps with %d chain buffers" $arrival [chain_length]]
  }
}

# ============================================================================
# Arrivals
# ============================================================================

# Rising-edge arrival (ps) at a pin in one corner, midway between early
# and late, or both
proc pin_arrival {corner pin} {
  lassign [pin_arrival_range $corner $pin] early late
  return [expr {($early + $late) / 2.0}]
}

proc pin_arrival_range {corner pin} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "pin_arrival_range: no rising arrival at [get_full_name $pin] in $corner: $text"
  }
  return [list $early $late]
}

# Mean arrival at the given register clock pins
proc mean_register_arrival {corner pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $corner $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The tile's own insertion from its Liberty: the clock tree path of the
# clock pin (min or max) at the given input slew, interpolated in the
# table of rising edges
proc tile_insertion {library side slew} {
  set text [exec sh -c "cat $library"]
  set at [string first "${side}_clock_tree_path" $text]
  if {$at < 0} {
    error "tile_insertion: $library has no ${side}_clock_tree_path"
  }
  regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
  set table [string first "lu_table_template($template)" $text]
  regexp -start $table {index_1\("([^"]+)"\)} $text -> index
  set index  [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {$slew <= [lindex $index $i] || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}

# Arrival at each tile's clock pin, read at its leaf buffer's output: the
# 4-um stub beyond adds well under a picosecond
proc tile_pin_arrivals {corner} {
  set arrivals {}
  foreach inst [tile_instances] {
    set name [$inst getName]
    set leaf [get_pins [string map {u_tile clk_leaf} $name]/Y]
    lassign [pin_arrival_range $corner $leaf] early late
    dict set arrivals $name [list $early $late]
  }
  return $arrivals
}

# Mean arrival of the tiles' registers: pin arrival plus the tile's own
# insertion at the leaf's slew
proc tile_register_arrival {corner library} {
  set total 0.0
  set count 0
  dict for {name range} [tile_pin_arrivals $corner] {
    lassign $range early late
    set slew [leaf_slew $corner $name]
    set inner [expr {([tile_insertion $library min $slew] + [tile_insertion $library max $slew]) / 2.0}]
    set total [expr {$total + ($early + $late) / 2.0 + $inner}]
    incr count
  }
  return [expr {$total / $count}]
}

# Slew at a tile's clock pin, the worse of the corners
proc leaf_slew {corner name} {
  return [get_property [get_pins $name/clk] slew_max_rise]
}

# ============================================================================
# Insertion and skew across both levels
# ============================================================================

# Every register of the top at its arrival midway between early and late,
# as sign-off takes it. Every register of a tile at its pin's arrival, the
# same way, plus the tile's own insertion from its Liberty, the shorter
# clock tree path for the earliest and the longer for the latest.
proc report_clock_levels {file views} {
  set lines {}
  set neighbours 0.0
  foreach corner {ss ff} {
    set library $views/gemm_tile_$corner.lib
    set top [lmap pin [l_register_pins] {pin_arrival $corner $pin}]
    set top [lsort -real $top]
    set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]

    set tile_low  1e9
    set tile_high -1e9
    set pin_mean {}
    set tile_total 0.0
    dict for {name range} [tile_pin_arrivals $corner] {
      lassign $range early late
      set slew [leaf_slew $corner $name]
      set middle [expr {($early + $late) / 2.0}]
      set low  [expr {$middle + [tile_insertion $library min $slew]}]
      set high [expr {$middle + [tile_insertion $library max $slew]}]
      set tile_low  [expr {min($tile_low, $low)}]
      set tile_high [expr {max($tile_high, $high)}]
      set tile_total [expr {$tile_total + ($low + $high) / 2.0}]
      dict set pin_mean $name [expr {($early + $late) / 2.0}]
    }
    set tile_mean [expr {$tile_total / [dict size $pin_mean]}]

    # Neighbours across each channel
    set worst 0.0
    set worst_pair ""
    dict for {name time} $pin_mean {
      regexp {u_tile_(\d+)_(\d+)} $name -> row column
      foreach next [list u_tile_${row}_[expr {$column + 1}] u_tile_[expr {$row + 1}]_$column] {
        if {[dict exists $pin_mean $next] && abs($time - [dict get $pin_mean $next]) > $worst} {
          set worst [expr {abs($time - [dict get $pin_mean $next])}]
          set worst_pair "$name $next"
        }
      }
    }
    set pins [lsort -real [dict values $pin_mean]]

    set low  [expr {min([lindex $top 0], $tile_low)}]
    set high [expr {max([lindex $top end], $tile_high)}]
    lappend lines [format "%-28s %8.1f" "${corner}_top_min_ps"          [lindex $top 0]]
    lappend lines [format "%-28s %8.1f" "${corner}_top_mean_ps"         $top_mean]
    lappend lines [format "%-28s %8.1f" "${corner}_top_max_ps"          [lindex $top end]]
    lappend lines [format "%-28s %8.1f" "${corner}_tile_pin_min_ps"     [lindex $pins 0]]
    lappend lines [format "%-28s %8.1f" "${corner}_tile_pin_max_ps"     [lindex $pins end]]
    lappend lines [format "%-28s %8.1f" "${corner}_tile_register_min_ps" $tile_low]
    lappend lines [format "%-28s %8.1f" "${corner}_tile_register_mean_ps" $tile_mean]
    lappend lines [format "%-28s %8.1f" "${corner}_tile_register_max_ps" $tile_high]
    lappend lines [format "%-28s %8.1f" "${corner}_levels_offset_ps"    [expr {$top_mean - $tile_mean}]]
    lappend lines [format "%-28s %8.1f" "${corner}_insertion_max_ps"    $high]
    lappend lines [format "%-28s %8.1f" "${corner}_skew_ps"             [expr {$high - $low}]]
    lappend lines [format "%-28s %8.1f  %s" "${corner}_neighbour_pins_ps" $worst $worst_pair]
  }
  set report [open $file w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}
