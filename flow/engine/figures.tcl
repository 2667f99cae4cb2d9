# ============================================================================
# figures.tcl -- layout picture of the engine from a DEF
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(TILE_VIEWS)/gemm_tile.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef

read_def $::env(FIGURE_DEF)

# Rows always, and the M9 straps of the grid where asked
set hidden {M2 M3 M4 M5 M6 M7 M8}
if {!$::env(FIGURE_STRAPS)} {
  lappend hidden M9
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution 0.5 {*}$options $::env(FIGURE_PNG)
