# ============================================================================
# timing.tcl -- flat timing of the engine and its tiles, one mode and corner
# ============================================================================

set out    $::env(FLAT_OUT)
set mode   $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set name   ${mode}_${corner}

set_thread_count $::env(THREADS)
source $::env(FLAT_HOOK)
source flow/flat/cells.tcl

# ============================================================================
# Both levels as one netlist
# ============================================================================

read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design gemm_engine

set tiles {}
foreach cell [get_cells -filter "ref_name == gemm_tile" *] {
  lappend tiles [get_full_name $cell]
}
set tiles [lsort $tiles]
if {[llength $tiles] != 16} {
  error "expected 16 tile instances, found [llength $tiles]: $tiles"
}
foreach tile $tiles {
  if {![regexp {^u_tile_([0-3])_([0-3])$} $tile -> row column]} {
    error "tile instance $tile is not named u_tile_ROW_COLUMN"
  }
  set place($row,$column) $tile
}

# Top parasitics first, then each tile's file under its instance
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# ============================================================================
# Clock tree at the top
# ============================================================================

# The top has a tree when the clock port drives only buffers and inverters
# of its own. A tile clock pin or a register on the port's net means that no
# tree has been built, and every clock then stays ideal.
proc wire_loads {pin} {
  set loads {}
  foreach load [get_fanout -from $pin -pin_levels 1] {
    if {![get_property $load is_hierarchical] && ![get_property $load is_port] &&
        [get_property $load direction] eq "input"} {
      lappend loads $load
    }
  }
  return $loads
}

set root_loads [wire_loads [get_ports clk]]
set top_tree [expr {[llength $root_loads] > 0}]
foreach pin $root_loads {
  set cell [get_property $pin instance]
  if {[string match u_tile_* [get_full_name $pin]] ||
      !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
    set top_tree 0
  }
}

if {$top_tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$top_tree} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Worst paths
# ============================================================================

proc worst_path {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return {untimed - -}
  }
  set end [lindex $ends 0]
  list [format %.1f [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

set figures [open $out/timing_$name.txt w]
puts $figures [format "%-22s %s" mode $mode]
puts $figures [format "%-22s %s" corner $corner]
puts $figures [format "%-22s %s" top_stage $::env(FLAT_TOP_STAGE)]
puts $figures [format "%-22s %s" top_parasitics $::env(FLAT_TOP_PARASITICS)]
puts $figures [format "%-22s %d" top_tree $top_tree]
puts $figures [format "%-22s %d %s" clock_port_loads [llength $root_loads] \
  [join [lmap pin [lrange $root_loads 0 3] {get_full_name $pin}] " "]]
puts $figures [format "%-22s %.1f" setup_slack_ps [worst_slack -max]]
puts $figures [format "%-22s %.1f" setup_tns_ps [total_negative_slack -max]]
puts $figures [format "%-22s %.1f" hold_slack_ps [worst_slack -min]]
puts $figures [format "%-22s %.1f" hold_tns_ps [total_negative_slack -min]]
foreach side {max min} label {setup hold} {
  lassign [worst_path $side] slack from to
  puts $figures [format "%-22s %s %s" ${label}_path $from $to]
}

# Paths to and from the history SRAM rest on its typical view
set sram [get_cells -filter "ref_name == fakeram7_256x32" *]
if {[llength $sram] != 1} {
  error "expected one history SRAM, found [llength $sram]"
}

# Worst path of each group
set groups [list \
  registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
  inputs    [list -from [all_inputs]] \
  outputs   [list -to [all_outputs]] \
  sram      [list -through [get_pins -of_objects $sram]] \
  scan_en   [list -from [get_ports scan_en]] \
  test_mode [list -from [get_ports test_mode]]]
foreach {group selection} $groups {
  foreach side {max min} label {setup hold} {
    lassign [worst_path $side {*}$selection] slack from to
    puts $figures [format "%-22s %s %s %s" ${group}_${label}_ps $slack $from $to]
  }
}

# Port budgets count from the register that the constraints took as the
# mean arrival, here over the registers of both levels
set reference none
if {[info exists ::outside] && [set at [lsearch $::outside -reference_pin]] >= 0} {
  set pin [lindex $::outside $at+1]
  set reference [format "%s %.1f" [get_full_name $pin] \
    [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]]
}
puts $figures [format "%-22s %s" port_reference $reference]
close $figures

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $out/setup_$name.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} > $out/hold_$name.rpt

# ============================================================================
# Tile to tile hops
# ============================================================================

# Each kind: the pins by which it enters the receiving tile, and the step
# in row and column from sender to receiver. A hop is bare wire, so the
# sender's output pin lies on the same net and is not named again.
set hop_kinds {
  a     {a_in_data[*] a_in_ctrl[*]}         0  1
  reset {rst_in_n}                          0  1
  b     {b_in_data[*]}                      1  0
  drain {drain_in_data[*] drain_in_valid}   -1 0
  scan  {scan_in[*]}                        1  0
}

set hops [open $out/hops_$name.txt w]
foreach {kind entering row_step column_step} $hop_kinds {
  foreach tile $tiles {
    regexp {^u_tile_(\d)_(\d)$} $tile -> row column
    set key [expr {$row + $row_step}],[expr {$column + $column_step}]
    if {![info exists place($key)]} {
      continue
    }
    set neighbour $place($key)
    set to_pins [get_pins [lmap pin $entering {string cat $neighbour/ $pin}]]
    set line [list $kind $tile $neighbour]
    foreach side {max min} {
      lappend line {*}[worst_path $side -through $to_pins]
    }
    puts $hops [join $line " "]
  }
}
close $hops

# ============================================================================
# Clock arrivals
# ============================================================================

# Arrival at every flop clock pin of both levels, early and late, at each
# tile's clock root and at the SRAM. Clock gates are no sinks of the tree
# and are left out, as are the spare flops, whose clock pins are tied low.
# Only functional sessions with a tree write them.
if {$mode eq "func" && $top_tree} {
  set arrivals [open $out/clock_$corner.txt w]
  set spare_flops 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    if {[string match spare_* [lindex [split [get_full_name $cell] /] end]]} {
      incr spare_flops
      continue
    }
    set kind register
    set level [lindex [split [get_full_name $pin] /] 0]
    if {[get_full_name $cell] eq [get_full_name $sram]} {
      set kind sram_clock
      set level top
    } elseif {$level ni $tiles} {
      set level top
    }
    puts $arrivals [format "%s %s %s %s %s" $kind $level \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  foreach tile $tiles {
    foreach pin [wire_loads [get_pins $tile/clk]] {
      puts $arrivals [format "tile_clock %s %s %s %s" $tile \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
  }
  close $arrivals
  puts "flat timing: $spare_flops spare flops, off the clock tree, left out of the arrivals"
}
