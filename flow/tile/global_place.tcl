# ============================================================================
# global_place.tcl -- first timing-driven global placement
# ============================================================================

source flow/common/setup.tcl
source flow/tile/settings.tcl
load_stage $::env(TILE_OUT)/4_scan_swap.odb

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
global_placement -timing_driven -density $place_density

write_db $::env(TILE_OUT)/5_global_place.odb
