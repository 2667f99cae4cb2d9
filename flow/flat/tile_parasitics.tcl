# ============================================================================
# tile_parasitics.tcl -- routed tile netlist against its own parasitics
# ============================================================================

set_thread_count $::env(THREADS)
source flow/flat/cells.tcl

read_verilog $::env(FLAT_TILE_NETLIST)
link_design gemm_tile
read_spef $::env(FLAT_TILE_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FLAT_TILE_SDC)
set_propagated_clock [all_clocks]

# The flat sessions may let gaps in the top's estimated parasitics pass, so
# the tile's file is held here, alone and strictly, to cover every net.
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min
