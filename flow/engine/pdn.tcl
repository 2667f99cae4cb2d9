# ============================================================================
# pdn.tcl -- engine power grid, rails to the M9 bump mesh
# ============================================================================

source flow/engine/setup.tcl
source flow/engine/settings.tcl
load_stage $::env(ENGINE_OUT)/2_pins.odb

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails and straps for the control cells as in the tile, then M7 over the
# whole die and the M8/M9 mesh that the bumps feed, whose M9 straps are
# the supply pins.
define_pdn_grid -name engine -voltage_domains CORE -pins M9
add_pdn_stripe -grid engine -layer M1 -width $grid_rail_width -pitch $grid_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width $grid_rail_width -pitch $grid_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid engine -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing \
  -pitch $grid_m5_pitch -offset $grid_m5_offset
add_pdn_stripe -grid engine -layer M6 -width $grid_m6_width -spacing $grid_m6_spacing \
  -pitch $grid_m6_pitch -offset $grid_m6_offset
add_pdn_stripe -grid engine -layer M7 -width $grid_m7_width -spacing $grid_m7_spacing \
  -pitch $grid_m7_pitch -offset $grid_m7_offset
add_pdn_stripe -grid engine -layer M8 -width $grid_m8_width -spacing $grid_m8_spacing \
  -pitch $grid_m8_pitch -offset $grid_m8_offset
# Each rail's M9 band is four straps of 2 um, the widest the rules allow,
# 4.4 um apart, since the grid leaves out a strap that stands closer to its
# neighbour than about 2.4 um. The bands start 3.1 um in from the west
# edge, so that the east edge keeps two VDD straps and each rail has seven
# bump columns. M8 carries the current between the bands and runs at the
# closest pitch that its 1 um spacing rule allows.
for {set strap 0} {$strap < $grid_m9_straps} {incr strap} {
  add_pdn_stripe -grid engine -layer M9 -width $grid_m9_width -spacing $grid_m9_spacing \
    -pitch $grid_m9_pitch -offset [expr {$grid_m9_offset + $strap * $grid_m9_step}]
}
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch $grid_cut_pitch_m6_m7
add_pdn_connect -grid engine -layers {M7 M8}
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch $grid_cut_pitch_m8_m9

# ============================================================================
# Tiles and SRAM
# ============================================================================

# The tiles' M6 straps are their supply pins: the M7 straps above join
# them. Each tile's halo covers its half of every horizontal channel, which
# keeps the core grid's M5 and M6 straps off the north-south hop wires.
# The halo is one row deep on the edges that face the arms and beside the
# row islands of the vertical channels, where the east-west hops run on M4.
set channel_halo [expr {$engine_channel / 2}]
set last_row     [expr {$engine_tile_rows - 1}]
foreach inst [tile_instances] {
  set name [$inst getName]
  regexp {^u_tile_(\d+)_\d+$} $name -> row
  set below [expr {$row == $last_row ? $engine_tile_halo_y : $channel_halo}]
  set above [expr {$row == 0 ? $engine_tile_halo_y : $channel_halo}]
  define_pdn_grid -macro -instances "^$name\$" -name grid_$name -voltage_domains CORE \
    -halo [list $engine_island_halo $below $engine_island_halo $above]
  add_pdn_connect -grid grid_$name -layers {M6 M7} -cut_pitch $grid_cut_pitch_m6_m7
}

# The SRAM's supply pins run along M4, 96 nm wide. Its own M5 and M6
# straps reach up to the core's M7, as the core's lower straps stop at its
# halo. They are twice as wide and twice as dense as the core's, because
# the SRAM's whole current enters the grid over its 8 um width. The west arm's rows
# run up to half a row below it, so the halo is that deep on its south side.
define_pdn_grid -macro -cells fakeram7_256x32 -name sram -voltage_domains CORE \
  -halo [list $engine_sram_halo $engine_tile_halo_y $engine_sram_halo $engine_sram_halo]
add_pdn_stripe -grid sram -layer M5 -width $grid_sram_m5_width -spacing $grid_sram_m5_spacing \
  -pitch $grid_sram_m5_pitch -offset $grid_sram_m5_offset
add_pdn_stripe -grid sram -layer M6 -width $grid_m6_width -spacing $grid_m6_spacing \
  -pitch $grid_sram_m6_pitch -offset $grid_m6_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $grid_cut_pitch_m6_m7

pdngen

write_db $::env(ENGINE_OUT)/3_pdn.odb
write_def $::env(ENGINE_OUT)/3_pdn.def
