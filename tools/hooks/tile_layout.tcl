# ============================================================================
# tile_layout.tcl -- laypnr settings for tile stages behind placement
# ============================================================================

# The kit's FF Liberty gives XOR2 and XNOR2 an extra non-unate arc that
# the SS view lacks. With both corners in one session the FF arc is passed
# by (STA-1122) and the FF corner times through the unate arcs that both
# views share, so the message is let through. The checks that end a run
# name no corner (STA-1556); the stages report each corner by name.
# The density limits of the kit's LEF on M5 and Pad are left to the DRC
# deck, which the router notes at every route (DRT-9890).
check_run -allow {STA-1122 STA-1556 DRT-9890}

# Power of the sustained workload
# Placement and repair price the power of the tile's workload run, from
# the port activity of its dump. The setting ends with each session.
proc layout_power_test {} {
  if {![info exists ::env(TILE_ACTIVITY)] || ![file isfile $::env(TILE_ACTIVITY)]} {
    error "tile_layout: TILE_ACTIVITY names no workload dump"
  }
  set_power_test -input_vcd $::env(TILE_ACTIVITY) -scope gemm_activity_dump/bench/dut
}
