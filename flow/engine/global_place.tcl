# ============================================================================
# global_place.tcl -- first timing-driven global placement
# ============================================================================

source flow/engine/setup.tcl
source flow/engine/settings.tcl
load_stage $::env(ENGINE_OUT)/4_scan_swap.odb

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
hold_hop_nets

# Placement buffers no net of its own. Repair at an unfinished placement put
# 9,148 buffers into release 1.3's top, and half of them stood on nets that
# broke no limit at the final places (run record Layout-added cells by
# cause). Nets are repaired once the cells have their places.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

write_db $::env(ENGINE_OUT)/5_global_place.odb
