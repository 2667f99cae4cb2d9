# ============================================================================
# report.tcl -- placed timing and design checks of the tile
# ============================================================================

source flow/common/setup.tcl
load_stage $::env(TILE_OUT)/7_place.odb

# Checks by which the router ends this stage
source $::env(PNR_REPORT_HOOK)

set out   $::env(TILE_OUT)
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
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
  incr cells
}
set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]

set summary [open $out/summary.txt w]
puts $summary [format "setup_wns_ps    %.1f" [expr {min($setup_slack, 0.0)}]]
puts $summary [format "setup_slack_ps  %.1f" $setup_slack]
puts $summary [format "setup_tns_ps    %.1f" $setup_total]
puts $summary [format "hold_slack_ps   %.1f" $hold_slack]
puts $summary [format "cells           %d" $cells]
puts $summary [format "cell_area_um2   %.2f" $cell_area]
puts $summary [format "utilization     %.4f" [expr {$cell_area / $core_area}]]
puts $summary [format "macros          %d" $macros]
puts $summary [format "faults          %d" [llength $faults]]
close $summary
puts [exec cat $out/summary.txt]

if {[llength $faults]} {
  error "placed tile fails:\n  [join [lrange $faults 0 19] "\n  "]"
}
