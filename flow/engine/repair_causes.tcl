# ============================================================================
# repair_causes.tcl -- electrical repair buffers by net and limit
# ============================================================================

source flow/engine/setup.tcl
source flow/engine/settings.tcl
source $::env(PNR_ANALYSIS_HOOK)
set database $::env(CAUSES_DATABASE)
set out      $::env(CAUSES_OUT)
load_stage $database
set_max_fanout $place_max_fanout [current_design]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set repair_pattern {^(rebuffer|split|wire|max_cap|max_length|load_slew|fanout)\d+$}

proc is_repair {inst} {
  return [regexp $::repair_pattern [$inst getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Driver of a net, as instance/pin or PORT/name
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list {} "PORT/[$bterm getName]"]
    }
  }
  return [list {} UNDRIVEN]
}

# ============================================================================
# Repair trees before removal
# ============================================================================

# Each repair buffer is followed back through repair buffers to the first
# driver that is not one, the root of its tree
set repair_buffers {}
set root_of [dict create]
foreach inst [$block getInsts] {
  if {![is_repair $inst]} {
    continue
  }
  lappend repair_buffers $inst
  set net [[input_iterm $inst] getNet]
  while {1} {
    lassign [net_driver $net] driver name
    if {$driver eq "" || ![is_repair $driver]} {
      break
    }
    set net [[input_iterm $driver] getNet]
  }
  dict set root_of [$inst getName] $name
}
if {![llength $repair_buffers]} {
  error "repair_causes: no repair buffer in $database"
}

set buffers [open $out/buffers.tsv w]
puts $buffers "buffer\tmaster\troot"
foreach inst $repair_buffers {
  puts $buffers "[$inst getName]\t[[$inst getMaster] getName]\t[dict get $root_of [$inst getName]]"
}
close $buffers
set roots [lsort -unique [dict values $root_of]]
puts "repair_causes: [llength $repair_buffers] repair buffers on [llength $roots] nets"

# ============================================================================
# Nets without their repair
# ============================================================================

# The buffers are taken out of this session's copy only, and each root's
# net is then judged on the final places with placement estimates. Pairs
# of inverters that repair put in as repeaters stay, since one alone
# cannot be taken out.
set names {}
set inverters 0
foreach inst $repair_buffers {
  if {[string match *INV* [[$inst getMaster] getName]]} {
    incr inverters
  } else {
    lappend names [$inst getName]
  }
}
puts "repair_causes: $inverters repair inverters stay in place"
remove_buffers {*}$names
foreach name $names {
  if {[$block findInst $name] ni {"" NULL}} {
    error "repair_causes: $name was not removed"
  }
}
estimate_parasitics -placement

proc limit_slack {net kind} {
  with_output_to_variable text {report_check_types -net $net $kind -max_count 1 -digits 2}
  if {[regexp {Slack\s+(-?[0-9.]+)} $text -> slack]} {
    return $slack
  }
  if {[regexp -line {^\S+\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $text -> limit value slack]} {
    return $slack
  }
  return NA
}

set table [open $out/nets.tsv w]
puts $table [join {root net master x y loads flops scan_inputs scan_enables gate_enables tile_pins sram_pins
  output_ports logic xmin ymin xmax ymax farthest slew_slack cap_slack fanout_slack} \t]
foreach root $roots {
  if {[string match PORT/* $root]} {
    set bterm [$block findBTerm [string range $root 5 end]]
    set net [$bterm getNet]
    set master port
    set box [$bterm getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  } else {
    lassign [split $root /] inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst in {"" NULL}} {
      error "repair_causes: root $root not found after removal"
    }
    set net [[$inst findITerm $pin_name] getNet]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  set counts [dict create flops 0 scan_inputs 0 scan_enables 0 gate_enables 0 tile_pins 0 sram_pins 0 \
    output_ports 0 logic 0]
  set xmin $x
  set xmax $x
  set ymin $y
  set ymax $y
  set farthest 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set load [$iterm getInst]
    set load_master [[$load getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match gemm_tile* $load_master]} {
      dict incr counts tile_pins
    } elseif {[string match fakeram* $load_master]} {
      dict incr counts sram_pins
    } elseif {[string match ICG* $load_master]} {
      dict incr counts gate_enables
    } elseif {[string match SDF* $load_master] && $pin eq "SI"} {
      dict incr counts scan_inputs
    } elseif {[string match SDF* $load_master] && $pin eq "SE"} {
      dict incr counts scan_enables
    } elseif {[string match SDF* $load_master]} {
      dict incr counts flops
    } else {
      dict incr counts logic
    }
    set pin_box [$iterm getBBox]
    set px [$pin_box xCenter]
    set py [$pin_box yCenter]
    set xmin [expr {min($xmin, $px)}]
    set xmax [expr {max($xmax, $px)}]
    set ymin [expr {min($ymin, $py)}]
    set ymax [expr {max($ymax, $py)}]
    set farthest [expr {max($farthest, abs($px - $x) + abs($py - $y))}]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
      dict incr counts output_ports
    }
  }
  set row [list $root [$net getName] $master [format %.2f [expr {$x / double($units)}]] \
    [format %.2f [expr {$y / double($units)}]] $loads]
  foreach key {flops scan_inputs scan_enables gate_enables tile_pins sram_pins output_ports logic} {
    lappend row [dict get $counts $key]
  }
  foreach value [list $xmin $ymin $xmax $ymax $farthest] {
    lappend row [format %.2f [expr {$value / double($units)}]]
  }
  set net_name [$net getName]
  lappend row [limit_slack $net_name -max_slew] [limit_slack $net_name -max_capacitance] \
    [limit_slack $net_name -max_fanout]
  puts $table [join $row \t]
}
close $table
puts "repair_causes: [llength $roots] nets written to $out/nets.tsv"
