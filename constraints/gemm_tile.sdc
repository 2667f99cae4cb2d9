# ============================================================================
# gemm_tile.sdc -- tile constraints, all modes (ps, fF)
# ============================================================================

# Mode
# SIGNOFF_MODE selects func or shift. The layout reads this file in mode
# flow, which times the functional clock with scan_en and test_mode left
# free, so that placement and repair also see the scan and gating paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "gemm_tile.sdc: unknown mode $mode"
}

# ============================================================================
# Clock
# ============================================================================

set period [expr {$mode eq "shift" ? 10000.0 : 1250.0}]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Test controls
# ============================================================================

# Case analysis: functional capture has the scan muxes on D and the clock
# gates under their enables. The shift mode leaves scan_en and test_mode
# free, so that it times the chains, the capture edge at the shift rate and
# the trees of both controls to every flop and clock gate.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# ============================================================================
# Drivers and loads
# ============================================================================

# Every input is driven by a neighbour's output buffer or the top's ties,
# and every output drives a channel wire into a neighbour's input.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Hop budgets split the tile-to-tile path: 1250 - 38 - 700 = 512 ps of each
# period stay inside each tile, leaving 188 ps for the channel and the skew
# between neighbours. The hold budget of an output covers the input's
# 20 ps, 20 ps of neighbour skew and 10 ps of variation. Shift leaves half
# of its period to each side.
if {$mode eq "shift"} {
  set input_max  5000
  set output_max 5000
} else {
  set input_max  700
  set output_max 700
}
set input_min   20
set output_min -50

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# A operands, control and reset (west in, east out)
set west_in  [get_ports {a_in_data[*] a_in_ctrl[*] rst_in_n}]
set east_out [get_ports {a_out_data[*] a_out_ctrl[*] rst_out_n}]
set_input_delay  {*}$outside -max $input_max  $west_in
set_input_delay  {*}$outside -min $input_min  $west_in
set_output_delay {*}$outside -max $output_max $east_out
set_output_delay {*}$outside -min $output_min $east_out

# B operands and scan chains (north in, south out)
set north_in  [get_ports {b_in_data[*] scan_in[*]}]
set south_out [get_ports {b_out_data[*] scan_out[*]}]
set_input_delay  {*}$outside -max $input_max  $north_in
set_input_delay  {*}$outside -min $input_min  $north_in
set_output_delay {*}$outside -max $output_max $south_out
set_output_delay {*}$outside -min $output_min $south_out

# Drain (south in, north out)
set south_in  [get_ports {drain_in_data[*] drain_in_valid}]
set north_out [get_ports {drain_out_data[*] drain_out_valid}]
set_input_delay  {*}$outside -max $input_max  $south_in
set_input_delay  {*}$outside -min $input_min  $south_in
set_output_delay {*}$outside -max $output_max $north_out
set_output_delay {*}$outside -min $output_min $north_out

# Static inputs from the top
set static_in [get_ports {scan_en test_mode tile_row[*]}]
set_input_delay {*}$outside -max $input_max $static_in
set_input_delay {*}$outside -min $input_min $static_in
