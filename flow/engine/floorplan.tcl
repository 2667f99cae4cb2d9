# ============================================================================
# floorplan.tcl -- engine die, macros, rows and taps
# ============================================================================

source flow/engine/setup.tcl
source flow/engine/settings.tcl
source $::env(ENGINE_OUT)/floorplan_places.tcl

read_verilog $::env(ENGINE_NETLIST)
link_design gemm_engine
read_sdc $::env(FLOW_SDC)

# Outline
initialize_floorplan -site $engine_site -die_area $die_area -core_area $core_area
source $platform_dir/openRoad/make_tracks.tcl

# Tiles and SRAM
# Every macro of the netlist must have a place, and every place a macro.
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $macro_places $name]} {
    error "floorplan: macro $name has no place"
  }
  lassign [dict get $macro_places $name] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != [dict size $macro_places]} {
  error "floorplan: $placed macros placed of [dict size $macro_places] places"
}

# Rows
# The x halo takes the rows out of the vertical channels and the east
# margin. Rows of the horizontal channels then end at the west arm, so
# that every channel stays free for the clock tree and the hop wires.
cut_rows -halo_width_x $engine_tile_halo_x -halo_width_y $engine_tile_halo_y

lassign $array_box array_x1 array_y1 array_x2 array_y2
set units    [$block getDbUnitsPerMicron]
set west_end [expr {round(($array_x1 - $engine_tile_halo_x) * $units)}]
set bottom   [expr {round($array_y1 * $units)}]
set top      [expr {round($array_y2 * $units)}]
set trimmed  0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $bottom || [$box yMax] > $top || [$box xMax] <= $west_end} {
    continue
  }
  lassign [$row getOrigin] x y
  set name    [$row getName]
  set site    [$row getSite]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL [expr {($west_end - $x) / $spacing}] $spacing
  incr trimmed
}
puts "floorplan: $trimmed channel rows end at the west arm"

# Islands of rows in the vertical channels, beside the middle of each
# tile's west edge, where its clock, scan enable, test mode and row inputs
# are: their buffers and tie cells stand there, and the clock tree's last
# buffers will too.
set island_halo [expr {round($engine_island_halo * $units)}]
set row_height  [expr {round(0.27 * $units)}]
set islands 0
foreach inst [tile_instances] {
  set tile [$inst getBBox]
  set west_edge [$tile xMin]
  if {$west_edge - round($engine_channel * $units) < round($array_x1 * $units)} {
    continue
  }
  set middle [expr {([$tile yMin] + [$tile yMax]) / 2}]
  set first  [expr {$middle - $engine_island_rows / 2 * $row_height}]
  for {set index 0} {$index < $engine_island_rows} {incr index} {
    set y [expr {$first + $index * $row_height}]
    set model {}
    foreach row [$block getRows] {
      if {[lindex [$row getOrigin] 1] == $y} {
        set model $row
      }
    }
    if {$model eq ""} {
      error "floorplan: no row at y = $y to copy for the island beside [$inst getName]"
    }
    set spacing [$model getSpacing]
    set x [expr {$west_edge - round($engine_channel * $units) + $island_halo}]
    set x [expr {($x + $spacing - 1) / $spacing * $spacing + $spacing}]
    set sites [expr {($west_edge - $island_halo - $x) / $spacing - 1}]
    odb::dbRow_create $block "ISLAND_[$inst getName]_$index" [$model getSite] $x $y \
      [$model getOrient] HORIZONTAL $sites $spacing
  }
  incr islands
}
puts "floorplan: $islands row islands in the vertical channels"

# Islands of rows at the crossings of the channels, centred on the
# horizontal channel's middle line, for the clock tree's buffers: every
# branch of the H-tree that carries a buffer starts at a crossing. The
# placer keeps out of them, so that the tree finds them free.
set vertical_channels {}
foreach inst [tile_instances] {
  set tile [$inst getBBox]
  if {[$tile xMin] - round($engine_channel * $units) >= round($array_x1 * $units)} {
    lappend vertical_channels [expr {[$tile xMin] - round($engine_channel * $units)}]
  }
}
set horizontal_channels {}
foreach inst [tile_instances] {
  set tile [$inst getBBox]
  if {[$tile yMax] + round($engine_channel * $units) <= round($array_y2 * $units)} {
    lappend horizontal_channels [expr {[$tile yMax] + round($engine_channel * $units) / 2}]
  }
}
set crossings 0
foreach west [lsort -integer -unique $vertical_channels] {
  foreach middle [lsort -integer -unique $horizontal_channels] {
    set first [expr {$middle - $engine_crossing_rows / 2 * $row_height}]
    for {set index 0} {$index < $engine_crossing_rows} {incr index} {
      set y [expr {$first + $index * $row_height}]
      set model [lindex [$block getRows] 0]
      set spacing [$model getSpacing]
      set orient [expr {(($y - [[$block getCoreArea] yMin]) / $row_height) % 2 ? "MX" : "R0"}]
      set x [expr {$west + $island_halo}]
      set x [expr {($x + $spacing - 1) / $spacing * $spacing + $spacing}]
      set sites [expr {($west + round($engine_channel * $units) - $island_halo - $x) / $spacing - 1}]
      odb::dbRow_create $block "CROSSING_${crossings}_$index" [$model getSite] $x $y $orient HORIZONTAL $sites $spacing
    }
    set south [expr {double($first) / $units}]
    set north [expr {double($first + $engine_crossing_rows * $row_height) / $units}]
    create_blockage -soft -region [list [expr {double($west) / $units}] $south \
      [expr {double($west) / $units + $engine_channel}] $north]
    incr crossings
  }
}
puts "floorplan: $crossings row islands at channel crossings"

# Taps and end caps
# tapcell cuts the rows again, with the islands' smaller halo
tapcell -distance $engine_tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x $engine_island_halo \
  -halo_width_y $engine_tile_halo_y

# South margin
# The margin is kept for the clock entry at the south-east corner and for
# the scan output buffers: the placer leaves it, legalization may use it.
lassign $core_area core_x1 core_y1 core_x2 core_y2
create_blockage -soft -region [list $core_x1 $core_y1 $core_x2 $array_y1]

write_db $::env(ENGINE_OUT)/1_floorplan.odb
