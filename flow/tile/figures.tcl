# ============================================================================
# figures.tcl -- pictures of the placed tile
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set figures      [file normalize $::env(FIGURES_DIR)]

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
  read_lef $lef_dir/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
read_def $::env(TILE_OUT)/7_place.def

file delete $figures/tile_floorplan.png $figures/tile_placement.png

# Floorplan: straps and pins
save_image -width 600 \
  -display_option {Instances/* false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  $figures/tile_floorplan.png

# Placement: 8 um of the north-west corner, as cells in a view of the whole
# tile are too small to be drawn. Display options persist between images.
set block [ord::get_db_block]
set side  [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
save_image -width 480 -area [list 0 [expr {$side - 8}] 8 $side] \
  -display_option {Instances/* true} \
  -display_option {Layers/M1 true} \
  -display_option {Layers/M2 true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $figures/tile_placement.png

foreach picture {tile_floorplan tile_placement} {
  if {![file exists $figures/$picture.png]} {
    error "figures: $picture.png was not written"
  }
}
