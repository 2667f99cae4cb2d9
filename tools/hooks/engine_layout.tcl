# ============================================================================
# engine_layout.tcl -- laypnr settings for engine stages behind placement
# ============================================================================

# The top ties tile_row and the south row's drain inputs, which the tile's
# timing view cannot follow (STA-3793). The kit's FF Liberty gives XOR2 and
# XNOR2 an arc that the SS view lacks, which the FF corner passes by
# (STA-1122). The SRAM's one typical view is read for both corners
# (STA-1140). Checks at the end of a run name no corner (STA-1556). The
# LEF's density limits are left to the DRC deck (DRT-9890). The kit's LEF
# has no antenna rules, which the repair on routed wires reports when it
# looks for antennas (ANT-9700).
check_run -allow {STA-3793 STA-1122 STA-1140 STA-1556 DRT-9890 ANT-9700}

# Layers and lengths of the hand-built clock nets
# The H-tree's legs keep to M6 in the channels and M7 over the tiles, and
# its branch nets are routed to one length.
proc engine_clock_routing {nets matched layers slack} {
  set_net_routing -layers $layers $nets
  set_net_routing -match_length $slack $matched
}

# Repair on the routed top
# Setup and hold are repaired once more on extracted wires, and only what
# changes is routed again: detailed routing took up to 12 ps of hold from
# the scan inputs of the north row's tiles that repair on global routes
# had left with that margin.
proc engine_routed_repair {rules setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_antennas \
    -extract_args [list -ext_model_file $rules] -repair_args [layout_logic_kept]
}

# Repair that keeps the logic
# Setup repair and power recovery may size cells and add buffers, but
# rebuild no cone of logic.
proc layout_logic_kept {} {
  return {-skip_remap}
}

# Edges sharpened only where a limit asks
# The router's repair also buffers nets into and over the tiles against
# crosstalk, which no limit of the sign-off asks for. It stays on while
# the clock tree is built: turned off ahead of the tree, the L's register
# tree came out 45 ps later and the matched chain could not bring it back.
proc layout_edge_repair_off {} {
  set_signoff_parts -noise_cures 0
}

# Power of the sustained workload
# Repair prices the power of the engine's workload run, from the port
# activity of its dump. The setting ends with each session.
proc layout_power_test {} {
  if {![info exists ::env(ENGINE_ACTIVITY)] || ![file isfile $::env(ENGINE_ACTIVITY)]} {
    error "engine_layout: ENGINE_ACTIVITY names no workload dump"
  }
  set_power_test -input_vcd $::env(ENGINE_ACTIVITY) -scope gemm_activity_dump/bench/dut
}
