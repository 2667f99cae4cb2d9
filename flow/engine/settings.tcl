# ============================================================================
# settings.tcl -- engine layout settings by stage
# ============================================================================

# Floorplan
set engine_tile_rows       4
set engine_tile_columns    4
set engine_channel         8.64
set engine_west_arm        19.872
set engine_north_arm       43.2
set engine_south_margin    4.32
set engine_east_margin     4.32
set engine_core_margin     0.54
set engine_pitch_x         0.432
set engine_pitch_y         2.16
set engine_site            asap7sc7p5t
set engine_tap_distance    25
set engine_tile_halo_x     4.32
set engine_tile_halo_y     0.54
set engine_island_rows     20
set engine_island_halo     0.54
set engine_crossing_rows   8
set engine_sram_x          1.08
set engine_sram_orient     MY
set engine_sram_halo       1.08

# Pins
set pin_layer_west         M4
set pin_layer_north        M5
set pin_layer_south        M5
set pin_layer_east         M4
set pin_layer_east_extra   M6
set pin_layer_clock        M5
set pin_corner_keepout     2.16
set pin_strap_clearance    0.10

# Power grid
set grid_rail_width        0.018
set grid_rail_pitch        0.54
set grid_m5_width          0.12
set grid_m5_spacing        0.072
set grid_m5_pitch          5.4
set grid_m5_offset         0.3
set grid_sram_m5_width     0.216
set grid_sram_m5_spacing   0.12
set grid_sram_m5_pitch     1.35
set grid_sram_m5_offset    1.0
set grid_sram_m6_pitch     2.7
set grid_m6_width          0.288
set grid_m6_spacing        0.096
set grid_m6_pitch          5.4
set grid_m6_offset         0.513
set grid_m7_width          0.544
set grid_m7_spacing        0.48
set grid_m7_pitch          5.4
set grid_m7_offset         2.0
set grid_m8_width          2.0
set grid_m8_spacing        1.0
set grid_m8_pitch          6.0
set grid_m8_offset         5.0
set grid_m9_width          2.0
set grid_m9_spacing        23.0
set grid_m9_pitch          50.0
set grid_m9_offset         2.6
set grid_m9_straps         4
set grid_m9_step           4.4
set grid_cut_pitch_m6_m7   0.078
set grid_cut_pitch_m8_m9   0.114

# Drop estimate, at the TT supply
set drop_supply            0.7
set drop_input_activity    0.1
set drop_sram_extra_w      0.003

# Placement
set place_density          0.60
set route_signal_layers    M2-M7
set route_clock_layers     M4-M7
set place_max_fanout       24

# Clock tree
set cts_trunk_buffer       BUFx24_ASAP7_75t_L
set cts_pair_buffer        BUFx16f_ASAP7_75t_L
set cts_leaf_buffer        BUFx12f_ASAP7_75t_L
set cts_branch_buffer      BUFx16f_ASAP7_75t_L
set cts_chain_buffer       BUFx4_ASAP7_75t_L
set cts_sram_buffer        BUFx4_ASAP7_75t_L
set cts_tree_buffers       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                            BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cts_chain_limit        24
set cts_chain_step         25
# The L's registers are matched to lead the tiles' at SS by this much
# (ps), as they did by 19.7 ps on the routed top of release 1.2. Matched
# with no lead, the L came 2.5 ps after the tiles, which takes hold from
# the paths of the tiles' drain into the top at FF.
set cts_l_lead             15
set cts_h_layers           M6-M7
set cts_length_match       1.0
set cts_max_skew           40
set cts_max_slew           60
set cts_wire_layer         M5
set repair_setup_margin    0
set repair_hold_margin     4
set repair_hold_buffers    50
set port_delay_cell        HB4xp67_ASAP7_75t_R
set port_delay_rounds      4
# Hold slack (ps) that each operand trunk keeps, read under the constraints'
# flow-mode input hold offset of 18 ps: the 30 ps that it kept without the
# offset.
set port_delay_margin      12
# Setup slack (ps) that a trunk needs for a delay cell: the cell's own delay
# at SS (87.5 ps on a_valid's trunk) and 30 ps to spare.
set port_delay_setup_room  120
# Setup slack that power recovery leaves on every path (ps). At 30 the
# routed top kept 10 ps on the tiles' drain paths into the dequantizer.
set power_setup_margin     45

# Routing
set route_low_layers       M2-M5
set route_low_adjustment   0.25
set route_high_layers      M6-M7
set route_high_adjustment  0.10
# Hold on global routes mends only ends that miss by more than 50 ps. On
# those estimates the clock of the L's registers reads 35 to 50 ps later
# at FF than on extracted wires, while the tiles' clock pins agree within
# 3 ps (run record Layout-added cells by cause, section 10): the repair
# there padded tile-to-L paths that meet by 130 ps once routed and hid
# L-to-tile misses, 1,856 buffers in all. The repair on extracted wires
# does the rest.
set route_global_hold_margin -50
# Hold slack kept on extracted wires (ps). The repair ends about 7 ps past
# it, and away from the ports sign-off read register ends at most 3.6 ps
# worse than the layout (same record, section 10).
set route_hold_margin      5
# Setup slack that the repair on extracted wires keeps (ps). Without it the
# routed top kept 4 ps by the router's own report.
set route_setup_margin     20
set fill_cells             {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# Spare cells
# Islands beside each unit of the control L, each register within
# spare_reach of one (Manhattan, um). Unit names and register prefixes
# alternate, and each unit gets at least one island of its own. Rows in the
# channels stay free for the clock tree and the tiles' buffers, and so do
# the clearances around the tiles' clock pins (um).
set spare_reach            50
# A register farther than this from every spare cell after the islands are
# fixed is moved beside the nearest one (um): the islands are planned for
# 85% of the reach, and an island is a few um wide.
set spare_register_pull    40
set spare_shared           0
set spare_lines            2
set spare_tie              TIELOx1_ASAP7_75t_R
set spare_tie_loads        13
set spare_mix              {
  INVx1_ASAP7_75t_R   2
  INVx2_ASAP7_75t_R   1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R  2
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R  1
  XNOR2x1_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R   1
  BUFx4_ASAP7_75t_R   1
  SDFHx1_ASAP7_75t_R  2
}
set spare_units            {
  command  {u_control.u_command. u_control.u_reset.}
  issue    {u_issue. u_control.u_jobs.}
  history  {u_control.u_history.}
  amax     {u_output.u_amax.}
  output   {u_output.}
  feeders  {u_feed_a. u_feed_b.}
}
set spare_excluded_rows    {ISLAND_ CROSSING_}
set spare_clock_clearance_x 4.32
set spare_clock_clearance_y 2.7

# Scan
set scan_first_chain       16
set scan_chains            4
set scan_band              2.16
