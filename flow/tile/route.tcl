# ============================================================================
# route.tcl -- global and detailed routing on M2 to M6
# ============================================================================

source flow/tile/corners.tcl
source flow/tile/settings.tcl
load_clocked_stage $::env(TILE_OUT)/8_cts.odb
layout_power_test

set out $::env(TILE_OUT)

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment

# Global route
global_route -congestion_report_file $out/9_route.congestion.rpt -verbose

# Repair on global routes, then power recovery on paths with slack in hand
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
recover_power $power_setup_margin
repair_hold -hold_margin $repair_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_stage 9_global_route

# Antennas
# No antenna step: the kit's LEF states no antenna rules and holds no
# diode cell, so check_antennas finds nothing (ANT-9700) on any route.

# Detailed route
lassign [split $route_signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $out/9_route.drc.rpt \
  -verbose 1

write_db $out/9_route.odb
