# ============================================================================
# place.tcl -- placement with chains, port buffers and repair
# ============================================================================

source flow/common/setup.tcl
source flow/tile/settings.tcl
load_stage $::env(TILE_OUT)/6_scan_stitch.odb
source $::env(PNR_TILE_HOOK)
layout_power_test

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# Placement with the stitched chains
global_placement -incremental -timing_driven -density $place_density

# Output buffers and electrical repair
# Inputs get no buffer: each drives its hop register and the lanes of its
# row, and a buffer in front of them drew 0.2 mW in the workload for no
# gain in timing. The fanout bound makes repair build a tree on scan_en,
# which reaches every flop and has no other limit that binds before the
# tree.
buffer_ports -outputs
set_max_fanout $place_max_fanout [current_design]
estimate_parasitics -placement
repair_design

# Setup repair at the slow corner, ahead of the clock tree
repair_timing -setup

detailed_placement
check_placement -verbose

write_db      $::env(TILE_OUT)/7_place.odb
write_def     $::env(TILE_OUT)/7_place.def
write_verilog $::env(TILE_OUT)/7_place.v
