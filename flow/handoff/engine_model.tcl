# ============================================================================
# engine_model.tcl -- flat engine timing model and port figures
# ============================================================================

set out    $::env(HANDOFF_OUT)
set work   $::env(HANDOFF_WORK)
set corner $::env(FLAT_CORNER)
set step   $::env(HANDOFF_STEP)

set_thread_count $::env(THREADS)
source $::env(FLAT_HOOK)
source flow/flat/cells.tcl

# ============================================================================
# Both levels as one netlist
# ============================================================================

read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design gemm_engine

set tiles [get_cells -filter "ref_name == gemm_tile" *]
if {[llength $tiles] != 16} {
  error "expected 16 tile instances, found [llength $tiles]"
}

# Top parasitics first, then each tile's file under its instance
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Timing model
# ============================================================================

# The model is written from constraints without drivers, so that the
# clock port's driver is not counted into every arc. It leaves the clock
# uncertainty to the chip, so the port figures that follow it are taken
# without uncertainty, to be held against it.
if {$step eq "model"} {
  write_timing_model -library_name gemm_engine_$corner -cell_name gemm_engine $out/gemm_engine_$corner.lib
  set_clock_uncertainty 0 [all_clocks]
}

# ============================================================================
# Port figures
# ============================================================================

set clock  [get_clocks clk]
set period [get_property $clock period]

# Latest (setup) or earliest (hold) arrival that an input allows, counted
# from the clock edge at the clock port, with the endpoint that sets it
proc input_limit {port side} {
  set limit {}
  foreach edge {-rise_from -fall_from} {
    set ends [find_timing_paths $edge [get_ports $port] -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      continue
    }
    set end [lindex $ends 0]
    if {[get_name [get_property $end endpoint_clock]] ne "clk"} {
      error "$port: worst $side path ends at [get_full_name [get_property $end endpoint]], not clocked by clk"
    }
    set arrival [get_property [lindex [get_property $end points] 0] arrival]
    set slack [get_property $end slack]
    if {$side eq "max"} {
      set value [expr {$::period - $arrival - $slack}]
    } else {
      set value [expr {$arrival - $slack}]
    }
    if {![llength $limit] || $value > [lindex $limit 0]} {
      set limit [list $value [get_full_name [get_property $end endpoint]]]
    }
  }
  if {![llength $limit]} {
    error "$port: no $side path from the port is timed"
  }
  return $limit
}

# Latest or earliest arrival at an output after the clock edge at the
# clock port, with the register that launches it
proc output_arrival {port side} {
  set found {}
  foreach edge {-rise_to -fall_to} {
    set ends [find_timing_paths $edge [get_ports $port] -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      continue
    }
    set end [lindex $ends 0]
    set value [get_property [lindex [get_property $end points] end] arrival]
    if {![llength $found] || ($side eq "max" ? $value > [lindex $found 0] : $value < [lindex $found 0])} {
      set found [list $value [get_full_name [get_property $end startpoint]]]
    }
  }
  if {![llength $found]} {
    error "$port: no $side path to the port is timed"
  }
  return $found
}

set clock_slew [get_property [get_ports clk] slew_max_rise]
set figures [open $work/ports_${step}_$corner.txt w]
foreach port $::env(HANDOFF_INPUTS) {
  lassign [input_limit $port max] setup setup_end
  lassign [input_limit $port min] hold hold_end
  set slew [expr {max([get_property [get_ports $port] slew_max_rise], [get_property [get_ports $port] slew_max_fall])}]
  puts $figures [format "input  %-14s setup %8.2f hold %8.2f data_slew %6.2f clock_slew %6.2f %s %s" \
    $port $setup $hold $slew $clock_slew $setup_end $hold_end]
}

# The model's checks carry the 5% derate, but its clock-to-output arcs
# carry none and take the chip's own, so on the model's terms the outputs
# are timed without it.
if {$step eq "model"} {
  unset_timing_derate
}
foreach port $::env(HANDOFF_OUTPUTS) {
  lassign [output_arrival $port max] late late_start
  lassign [output_arrival $port min] early early_start
  puts $figures [format "output %-14s late  %8.2f early %8.2f clock_slew %6.2f %s %s" \
    $port $late $early $clock_slew $late_start $early_start]
}
close $figures
