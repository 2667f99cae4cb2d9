# ============================================================================
# settings.tcl -- tile layout settings by stage
# ============================================================================

# Floorplan
set tile_utilization   0.58
set tile_side_quantum  2.16
set tile_channel       8.64
set tile_core_margin   0.54
set tile_site          asap7sc7p5t
set tile_tap_distance  25

# Pins
set pin_layer_west_east   M4
set pin_layer_operand_b   M5
set pin_layer_drain       M3
set pin_layer_scan        M5
set pin_corner_keepout    2.16
set pin_strap_clearance   0.10

# Power grid
set grid_rail_width       0.018
set grid_rail_pitch       0.54
set grid_m5_width         0.12
set grid_m5_spacing       0.072
set grid_m5_pitch         5.4
set grid_m5_offset        0.3
set grid_m6_width         0.288
set grid_m6_spacing       0.096
set grid_m6_pitch         5.4
set grid_m6_offset        0.513

# Placement
set place_density         0.66
set route_signal_layers   M2-M6
set route_clock_layers    M4-M6
set place_max_fanout      24

# Spare cells
# One island a lane, planned first, then one for the hop registers and the
# drain, each register within spare_reach of an island (Manhattan, um).
# Unit names and register prefixes alternate. The tile's spares are held to
# what its starting utilization allows.
set spare_reach           42
set spare_shared          1
set spare_lines           2
set spare_tie             TIELOx1_ASAP7_75t_R
set spare_tie_loads       15
set spare_mix             {
  INVx1_ASAP7_75t_R   1
  NAND2x1_ASAP7_75t_R 1
  NOR2x1_ASAP7_75t_R  1
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R  1
  XNOR2x1_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R   1
  BUFx4_ASAP7_75t_R   1
  SDFHx1_ASAP7_75t_R  2
}
set spare_units           {
  lane_0_0 {gen_row[0].gen_column[0].}
  lane_0_1 {gen_row[0].gen_column[1].}
  lane_1_0 {gen_row[1].gen_column[0].}
  lane_1_1 {gen_row[1].gen_column[1].}
  hops     {a_out_ b_out_ rst_n u_drain.}
}
set spare_excluded_rows   {}

# Scan
set scan_chains           4
set scan_band             2.16

# Clock tree (ps)
set cts_max_skew          40
set cts_max_slew          60
set cts_wire_layer        M5

# Routing
set route_adjustment      0.25

# Filler, widest first
set fill_cells            {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# Repair behind the tree (ps)
set repair_setup_margin   0
set repair_hold_margin    16
set power_setup_margin    15
