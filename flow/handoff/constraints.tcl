# ============================================================================
# constraints.tcl -- routed block constraints as read in one mode
# ============================================================================

set level  $::env(HANDOFF_LEVEL)
set mode   $::env(SIGNOFF_MODE)
set out    $::env(HANDOFF_OUT)
set design gemm_$level

# Views of both corners, as the stages behind the clock tree load them
source flow/$level/corners.tcl

read_db   $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_PARASITICS)

# Port budgets count from the register nearest the mean clock arrival at
# both corners, found here on the extracted wires.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_sdc $out/${design}_$mode.sdc
