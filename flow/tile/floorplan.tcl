# ============================================================================
# floorplan.tcl -- tile outline, rows, tracks and taps
# ============================================================================

source flow/common/setup.tcl
source flow/tile/settings.tcl
source $::env(TILE_OUT)/floorplan_size.tcl

read_verilog $::env(TILE_NETLIST)
link_design gemm_tile
read_sdc $::env(FLOW_SDC)

# Outline
set core_low  $tile_core_margin
set core_high [expr {$tile_side - $tile_core_margin}]
initialize_floorplan -site $tile_site \
  -die_area  [list 0 0 $tile_side $tile_side] \
  -core_area [list $core_low $core_low $core_high $core_high]
source $platform_dir/openRoad/make_tracks.tcl

# Taps and end caps
tapcell -distance $tile_tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R

write_db $::env(TILE_OUT)/1_floorplan.odb
