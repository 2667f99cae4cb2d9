# ============================================================================
# route.tcl -- global routing, repair and detailed routing up to M7
# ============================================================================

source flow/engine/corners.tcl
source flow/engine/settings.tcl
source flow/engine/clock_lib.tcl
load_clocked_stage $::env(ENGINE_OUT)/8_cts.odb
layout_power_test

set out $::env(ENGINE_OUT)

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
# The upper layers carry long straight wires and few pins, so they keep
# less capacity in hand than the lower ones.
set_global_routing_layer_adjustment $route_low_layers $route_low_adjustment
set_global_routing_layer_adjustment $route_high_layers $route_high_adjustment

# Layers and lengths of the H-tree's nets, as the clock tree set them
engine_clock_routing [concat {clk_trunk_0 clk_trunk_1 clk_h_root clk_l_root clk_l_tap} \
  [clock_net_names clk_h_branch_*] [clock_net_names clk_h_pair_*]] [clock_net_names clk_h_branch_*] \
  $cts_h_layers $cts_length_match

# Global route
global_route -congestion_report_file $out/9_route.congestion.rpt -verbose

# The clock cells and the hop wires stay as the clock tree left them
hold_clock_cells
hold_hop_nets

# Repair on global routes
# Hold is mended here only where it misses by more than the estimates' error
# on the L's clock (settings). The margin is kept by the repair on extracted
# wires after detailed routing: one of 4 ps on global routes added 2,764
# hold buffers to paths that met, and even none added 1,856.
estimate_parasitics -global_routing
global_route -start_incremental

# Electrical repair runs here only where a limit fails on global routes.
# Otherwise it put about 7,000 buffers on nets into and over the tiles to
# sharpen edges that no limit asks for.
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[regexp {VIOLATED} $limits]} {
  puts "route: limits fail on global routes, electrical repair runs"
  repair_design
}

write_db $out/9_global_route_before.odb
repair_timing -setup -setup_margin $repair_setup_margin {*}[layout_logic_kept]
recover_power $power_setup_margin {*}[layout_logic_kept]
repair_hold -hold_margin $route_global_hold_margin -max_buffer_percent $repair_hold_buffers
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_stage 9_global_route
report_clock_levels $out/9_global_route.clock.txt $tile_views

# Antennas
# No antenna step: the kit's LEF states no antenna rules and holds no
# diode cell, so there is nothing to find or repair.

# Detailed route, with more threads where memory allows
set_thread_count $::env(ROUTE_THREADS)
lassign [split $route_signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $out/9_route.drc.rpt \
  -verbose 1

# Last repair on extracted wires
unset_dont_use $hold_cells
engine_routed_repair $platform_dir/rcx_patterns.rules $route_setup_margin $route_hold_margin
set_dont_use $hold_cells

write_db $out/9_route.odb
