# ============================================================================
# place.tcl -- placement with chains, port buffers and repair
# ============================================================================

source flow/engine/setup.tcl
source flow/engine/settings.tcl
load_stage $::env(ENGINE_OUT)/6_scan_stitch.odb

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# Placement with the stitched chains
global_placement -incremental -timing_driven -density $place_density

# Port buffers and electrical repair
# The fanout bound makes repair build trees on scan_en and test_mode, which
# reach every flop, clock gate and tile and have no other limit that binds
# before the clock tree.
buffer_ports -inputs -outputs
set_max_fanout $place_max_fanout [current_design]
estimate_parasitics -placement
repair_design

# Setup repair on estimated wires, ideal clocks
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# Setup repair leaves a few long rebuffered nets over their slew limit
repair_design
detailed_placement
check_placement -verbose

write_db      $::env(ENGINE_OUT)/7_place.odb
write_def     $::env(ENGINE_OUT)/7_place.def
write_verilog $::env(ENGINE_OUT)/7_place.v
