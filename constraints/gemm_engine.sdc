# ============================================================================
# gemm_engine.sdc -- engine top constraints, all modes (ps, fF)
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
  error "gemm_engine.sdc: unknown mode $mode"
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

# The history SRAM has only a typical view, so it takes twice the derate of
# the cells that are timed at the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# ============================================================================
# Test controls
# ============================================================================

# Case analysis: functional capture has the scan muxes on D and the clock
# gates under their enables. The shift mode leaves scan_en and test_mode
# free, so that it times the chains, the capture edge at the shift rate and
# the trees of both controls to every flop, clock gate and tile, with
# changes from 0 ps after an edge. A change of test_mode under the
# functional clock is timed for hold there too. Its setup at 1.25 ns is not
# timed, because the engine is idle then and a clock gate may open at any
# edge.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# The layout's own mode gives the trees of scan_en and test_mode eight
# functional cycles (10 ns, one shift cycle). A change of scan_en settles
# for that long before the next edge, and a change of test_mode does too or
# comes while the engine is idle, when a clock gate may open at any edge
# (Integration notes, section 4.1). The benches assert both rules.
if {$mode eq "flow"} {
  set_multicycle_path -setup 8 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold  7 -from [get_ports {scan_en test_mode}]
}

# ============================================================================
# Drivers and loads
# ============================================================================

# Every input comes from a neighbouring block's output buffer, and the clock
# from the spine tap. The second line replaces the first on clk.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan shift gives every port half of its period
if {$mode eq "shift"} {
  set operand_max  5000
  set command_max  5000
  set bank_max     5000
  set control_max  5000
} else {
  set operand_max  500
  set command_max  680
  set bank_max     560
  set control_max  625
}
set hold_min 0

# The layout asks 18 ps more hold of every input than sign-off. Sign-off
# takes the budgets from a reference register of its own choosing, whose
# clock came 11.6 ps earlier at FF than the layout's reference, and it read
# the inputs' hold ends 10 to 17 ps worse than the layout where register
# ends agreed within 3.6 ps (run record Layout-added cells by cause,
# section 10).
set input_hold_margin [expr {$mode eq "flow" ? 18 : 0}]

# The layout keeps 60 ps in hand at the outputs. Flat timing takes the
# budgets from the mean of every flop of both levels under the early
# derate, which came up to 45 ps ahead of the top's own reference, and the
# bank write outputs then missed by 41 ps where the layout saw +2 ps.
set output_margin [expr {$mode eq "flow" ? 60 : 0}]

# Operand streams (A west, B north)
set operand_in  [get_ports {a_valid a_data[*] b_valid b_data[*]}]
set operand_out [get_ports {a_ready b_ready}]
set_input_delay  {*}$outside -max $operand_max $operand_in
set_input_delay  {*}$outside -min [expr {$hold_min - $input_hold_margin}] $operand_in
set_output_delay {*}$outside -max [expr {$operand_max + $output_margin}] $operand_out
set_output_delay {*}$outside -min $hold_min    $operand_out

# Command stream and responses (west)
set command_in  [get_ports {cmd_valid cmd_data[*] rsp_ready}]
set command_out [get_ports {cmd_ready rsp_valid rsp_data[*]}]
set_input_delay  {*}$outside -max $command_max $command_in
set_input_delay  {*}$outside -min [expr {$hold_min - $input_hold_margin}] $command_in
set_output_delay {*}$outside -max [expr {$command_max + $output_margin}] $command_out
set_output_delay {*}$outside -min $hold_min    $command_out

# Bank write ports (east)
set bank_in  [get_ports {wr_ready[*]}]
set bank_out [get_ports {wr_valid[*] wr_addr[*] wr_data[*]}]
set_input_delay  {*}$outside -max $bank_max $bank_in
set_input_delay  {*}$outside -min [expr {$hold_min - $input_hold_margin}] $bank_in
set_output_delay {*}$outside -max [expr {$bank_max + $output_margin}] $bank_out
set_output_delay {*}$outside -min $hold_min $bank_out

# Reset and test ports
# The layout keeps 10 ps of hold in hand on the scan inputs, which reach the
# first tile row's chains through two cells. Sign-off takes the budgets
# from a reference register of its own choosing, and it left them 6.6 ps
# (run spares-10) where the layout saw over 11 ps.
set control_in  [get_ports {rst_n scan_en test_mode scan_in[*]}]
set control_out [get_ports {scan_out[*]}]
set scan_in_hold_margin [expr {$mode eq "flow" ? 10 : 0}]
set_input_delay  {*}$outside -max $control_max $control_in
set_input_delay  {*}$outside -min [expr {$hold_min - $input_hold_margin}] $control_in
set_input_delay  {*}$outside -min [expr {$hold_min - $scan_in_hold_margin}] [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {$control_max + $output_margin}] $control_out
set_output_delay {*}$outside -min $hold_min    $control_out
