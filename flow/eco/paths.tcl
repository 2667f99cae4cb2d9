# ============================================================================
# paths.tcl -- timing of the patched paths in one mode
# ============================================================================

source flow/engine/corners.tcl
source flow/eco/path_timing.tcl
load_clocked_stage $::env(PATHS_DATABASE)
read_spef $::env(PATHS_PARASITICS)

# Moved load pins and touched nets of the plan. The base has no new nets
# and no spare on a logic net, so those rows are left out of its report.
set pins {}
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
  set line [string trim [lindex [split $line #] 0]]
  if {[lindex $line 0] eq "move"} {
    lappend pins [lindex $line 1]
  }
}
close $plan

set nets {}
set touched [open $::env(ECO_OUT)/nets_touched.txt]
foreach name [split [string trim [read $touched]] \n] {
  if {![string match spare_* $name] && [get_nets -quiet $name] ne ""} {
    lappend nets $name
  }
}
close $touched

patch_timing $::env(PATHS_OUT) $pins $nets
