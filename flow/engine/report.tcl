# ============================================================================
# report.tcl -- placed timing and design checks of the engine
# ============================================================================

source flow/engine/setup.tcl
load_stage $::env(ENGINE_OUT)/7_place.odb

source $::env(PNR_REPORT_HOOK)

set out   $::env(ENGINE_OUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set faults {}

estimate_parasitics -placement

# ============================================================================
# Timing at the slow corner
# ============================================================================

report_checks -path_delay max -group_path_count 30 -fields {slew capacitance fanout} > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt

set setup_slack [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold_slack  [worst_slack -min]

# Worst path to each of the 100 worst endpoints, with its logic depth
set worst [open $out/worst_paths.txt w]
puts $worst [format "%9s %5s  %s" slack_ps depth "start -> end"]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1] {
  set depth 0
  foreach point [get_property $path_end points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr depth
    }
  }
  puts $worst [format "%9.1f %5d  %s -> %s" [get_property $path_end slack] $depth \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $worst

# Constraint gaps
source flow/common/spares.tcl
check_setup -verbose > $out/check_setup.rpt
if {[llength [spare_constraint_gaps $out/check_setup.rpt]]} {
  lappend faults "constraints leave gaps, see check_setup.rpt"
}

# ============================================================================
# Macros and supplies
# ============================================================================

set core [$block getCoreArea]
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro [$inst getName] is not placed inside the core"
    }
  }
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    lappend faults "grid $supply: $message"
  }
}

# ============================================================================
# Area and summary
# ============================================================================

set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($units * $units)}]
}
set die [$block getDieArea]

set summary [open $out/summary.txt w]
puts $summary [format "setup_wns_ps    %.1f" [expr {min($setup_slack, 0.0)}]]
puts $summary [format "setup_slack_ps  %.1f" $setup_slack]
puts $summary [format "setup_tns_ps    %.1f" $setup_total]
puts $summary [format "hold_slack_ps   %.1f" $hold_slack]
puts $summary [format "cells           %d" $cells]
puts $summary [format "cell_area_um2   %.2f" $cell_area]
puts $summary [format "macro_area_um2  %.2f" $macro_area]
puts $summary [format "row_area_um2    %.2f" $row_area]
puts $summary [format "utilization     %.4f" [expr {$cell_area / $row_area}]]
puts $summary [format "die_um          %.3f x %.3f" [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]
puts $summary [format "macros          %d" $macros]
puts $summary [format "faults          %d" [llength $faults]]
close $summary
puts [exec cat $out/summary.txt]

if {[llength $faults]} {
  error "placed engine fails:\n  [join [lrange $faults 0 19] "\n  "]"
}
