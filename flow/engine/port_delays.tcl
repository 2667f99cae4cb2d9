# ============================================================================
# port_delays.tcl -- hold delay of the operand inputs at their ports
# ============================================================================

# Net that feeds a port's registers, behind the port's own buffer and the
# delay cells of earlier stages
proc port_trunk {bterm} {
  set net [$bterm getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
    if {[llength $loads] != 1} {
      return $net
    }
    set cell [[lindex $loads 0] getInst]
    if {![string match *BUF* [[$cell getMaster] getName]] && ![string match port_hold_* [$cell getName]]} {
      return $net
    }
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# Least hold slack (ps) at the fast corner over a net's loads
proc trunk_hold_slack {net} {
  set worst 1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slack [get_property [get_pins $name] slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Least setup slack (ps) at the slow corner over a net's loads
proc trunk_setup_slack {net} {
  set worst 1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slack [get_property [get_pins $name] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# One delay cell between a trunk and all its loads, in the middle of the
# loads, so that the weak cell drives only the short wires to them
proc trunk_delay {net master name} {
  set block [ord::get_db_block]
  set cell  [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "port_delays: no cell $master"
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
  }
  if {![llength $xs]} {
    error "port_delays: [$net getName] has no loads"
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [$cell getWidth] / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - [$cell getHeight] / 2}]
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation $x $y
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind in {POWER GROUND}} {
      $iterm connect [$block findNet [expr {$kind eq "POWER" ? "VDD" : "VSS"}]]
    }
  }
  return $output
}

# Each operand bit's hold need is met once on its trunk, ahead of the
# three beat registers that it feeds, rather than at each register. A round
# adds one delay cell to every trunk whose loads still miss the margin and
# times the design again. A trunk with less setup slack than setup_room
# takes no delay cell, and its hold is left to the hold repair, which
# keeps setup: a delay cell on a_valid's trunk, which also feeds a clock
# gate's enable, took that enable 21.8 ps past its setup time.
proc port_hold_delays {patterns master margin rounds estimate setup_room} {
  set block [ord::get_db_block]
  set trunks [dict create]
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set bterm [$block findBTerm [get_full_name $port]]
      dict set trunks [$bterm getName] [port_trunk $bterm]
    }
  }
  if {![dict size $trunks]} {
    error "port_delays: no port matches $patterns"
  }
  set added 0
  while {[$block findInst port_hold_$added] ne "NULL"} {
    incr added
  }
  set first $added
  for {set round 1} {$round <= $rounds} {incr round} {
    set delayed 0
    dict for {port net} $trunks {
      if {[trunk_hold_slack $net] >= $margin} {
        continue
      }
      if {[trunk_setup_slack $net] < $setup_room} {
        dict unset trunks $port
        puts "port_delays: $port keeps its trunk bare, for setup"
        continue
      }
      set net [trunk_delay $net $master port_hold_$added]
      dict set trunks $port $net
      incr added
      incr delayed
    }
    puts [format "port_delays: round %d, %d of %d trunks delayed" $round $delayed [dict size $trunks]]
    if {!$delayed} {
      break
    }
    eval $estimate
  }
  puts [format "port_delays: %d delay cells of %s on %d trunks" [expr {$added - $first}] $master [dict size $trunks]]
}
