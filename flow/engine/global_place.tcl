# ============================================================================
# global_place.tcl -- first timing-driven global placement
# ============================================================================

source flow/engine/setup.tcl
source flow/engine/settings.tcl
load_stage $::env(ENGINE_OUT)/4_scan_swap.odb

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
hold_hop_nets
global_placement -timing_driven -density $place_density

write_db $::env(ENGINE_OUT)/5_global_place.odb
