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

# Spare cells
# The islands are fixed after the last global placement, where the
# registers that they serve have their places, and legalization moves the
# few cells that stood on their sites.
source flow/common/spares.tcl
spare_islands $spare_units $spare_reach $spare_shared $spare_mix $spare_tie $spare_tie_loads $spare_lines \
  $spare_excluded_rows {} $::env(TILE_OUT)/spares.json

# Port buffers and electrical repair
# Each input keeps its buffer. Without it the input's own wire and the
# lanes' pins hang on the neighbouring tile's output, whose power counts
# only the load of the port budget, so the tile's report fell by 0.12 mW
# of which most was charge moved out of sight, not saved. The fanout
# bound makes repair build a tree on scan_en, which reaches every flop
# and has no other limit that binds before the tree.
buffer_ports -inputs -outputs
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
