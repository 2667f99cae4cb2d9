# ============================================================================
# corners.tcl -- engine views at SS and FF for the clocked stages
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set tile_views   $::env(TILE_VIEWS)
set sram_name    fakeram7_256x32

set_thread_count $::env(THREADS)
source $::env(ENGINE_HOOK)
source $::env(ENGINE_LAYOUT_HOOK)
source flow/common/recover_power.tcl
source flow/engine/hop_nets.tcl

# Corners
# Both stay loaded from the clock tree on, so that each repair sees setup
# at SS and hold at FF in one session. The tile's view of each corner was
# written in a session of its own.
define_corners ss ff

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
  set tag [dict get {RVT R LVT L SLVT SL} $vt]
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  foreach {corner kit_corner} {ss SS ff FF} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
  }
}

# Macros after the cells, so that the cells set the units. The SRAM has a
# typical view only, which both corners take with the wider derate of the
# constraints.
read_lef $tile_views/gemm_tile.lef
read_lef $lef_dir/$sram_name.lef
read_liberty -corner ss $tile_views/gemm_tile_ss.lib
read_liberty -corner ff $tile_views/gemm_tile_ff.lib
read_liberty -corner ss $lib_dir/$sram_name.lib
read_liberty -corner ff $lib_dir/$sram_name.lib

# Cells that repair may not use, as in placement
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# Hold repair, and only hold repair, may take the kit's delay cells, which
# the bar on thin cells leaves out. One holds as long as two buffers on the
# operand ports, whose hold need no change of the tree can remove.
set hold_cells [get_lib_cells {*/HB*}]
proc repair_hold {args} {
  unset_dont_use $::hold_cells
  repair_timing -hold {*}$args
  set_dont_use $::hold_cells
}

# ============================================================================
# Stage loading
# ============================================================================

# Tile instances by query
proc tile_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "gemm_tile"} {
      lappend found $inst
    }
  }
  return $found
}

# A stage behind the clock tree reads the constraints with the tree marked
# as built, so that port budgets count from the mean register arrival.
proc load_clocked_stage {database} {
  read_db $database
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  source $::platform_dir/setRC.tcl
}

# ============================================================================
# Stage figures
# ============================================================================

# Slack by corner and area, printed and kept in STAGE.txt beside the
# database, with the worst paths of each corner
proc report_stage {stage} {
  set lines {}
  foreach corner {ss ff} {
    lappend lines [format "%-18s %9.1f" "setup_wns_${corner}_ps" [worst_slack -corner $corner -max]]
    lappend lines [format "%-18s %9.1f" "setup_tns_${corner}_ps" [total_negative_slack -corner $corner -max]]
    lappend lines [format "%-18s %9.1f" "hold_wns_${corner}_ps" [worst_slack -corner $corner -min]]
    lappend lines [format "%-18s %9.1f" "hold_tns_${corner}_ps" [total_negative_slack -corner $corner -min]]
  }

  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {TAPCELL*} [$master getName]] || [$master isFiller]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
    incr cells
  }
  lappend lines [format "%-18s %9d" cells $cells]
  lappend lines [format "%-18s %9.1f" cell_area_um2 $area]

  set out $::env(ENGINE_OUT)
  report_checks -corner ss -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    > $out/$stage.setup.rpt
  report_checks -corner ff -path_delay min -group_path_count 20 -fields {slew capacitance fanout} \
    > $out/$stage.hold.rpt
  report_checks -corner ss -path_delay min -group_path_count 10 >> $out/$stage.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$stage.limits.rpt

  set summary [open $out/$stage.txt w]
  puts $summary [join $lines \n]
  close $summary
  puts [join $lines \n]
}
