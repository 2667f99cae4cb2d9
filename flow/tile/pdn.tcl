# ============================================================================
# pdn.tcl -- tile power grid, M1 to M6
# ============================================================================

source flow/common/setup.tcl
source flow/tile/settings.tcl
load_stage $::env(TILE_OUT)/2_pins.odb

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The M6 straps are the tile's supply pins, which the top joins from M7.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width $grid_rail_width -pitch $grid_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width $grid_rail_width -pitch $grid_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing \
  -pitch $grid_m5_pitch -offset $grid_m5_offset
add_pdn_stripe -grid tile -layer M6 -width $grid_m6_width -spacing $grid_m6_spacing \
  -pitch $grid_m6_pitch -offset $grid_m6_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

write_db $::env(TILE_OUT)/3_pdn.odb
