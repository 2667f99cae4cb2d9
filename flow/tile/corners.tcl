# ============================================================================
# corners.tcl -- kit views at SS and FF for the tile
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set_thread_count $::env(THREADS)
source $::env(PNR_TILE_HOOK)
source flow/common/recover_power.tcl

# Corners
# Both corners stay loaded from the clock tree on, so that every repair
# sees setup at SS and hold at FF in one session.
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

# Cells barred from repair, as in placement
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# Hold repair, and only hold repair, may take the kit's delay cells, which
# the bar on thin cells leaves out. One delay cell holds as long as two
# buffers, and the hop paths that it pads toggle with the operands.
set hold_cells [get_lib_cells {*/HB*}]

proc repair_hold {args} {
  unset_dont_use $::hold_cells
  repair_timing -hold {*}$args
  set_dont_use $::hold_cells
}

# ============================================================================
# Stage loading
# ============================================================================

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

# Slack by corner, clock tree spread and area, printed and kept in
# STAGE.txt beside the database
proc report_stage {stage} {
  set lines {}
  foreach corner {ss ff} {
    lappend lines [format "%-16s %9.1f" "setup_wns_${corner}_ps" [worst_slack -corner $corner -max]]
    lappend lines [format "%-16s %9.1f" "setup_tns_${corner}_ps" [total_negative_slack -corner $corner -max]]
    lappend lines [format "%-16s %9.1f" "hold_wns_${corner}_ps" [worst_slack -corner $corner -min]]
    lappend lines [format "%-16s %9.1f" "hold_tns_${corner}_ps" [total_negative_slack -corner $corner -min]]
  }

  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match {TAPCELL*} [$master getName]] || [$master isFiller]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
    incr cells
  }
  lappend lines [format "%-16s %9d" cells $cells]
  lappend lines [format "%-16s %9.1f" cell_area_um2 $area]

  set out $::env(TILE_OUT)
  report_clock_skew -setup > $out/$stage.skew.rpt
  report_clock_skew -hold >> $out/$stage.skew.rpt
  report_checks -corner ss -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    > $out/$stage.setup.rpt
  report_checks -corner ff -path_delay min -group_path_count 20 -fields {slew capacitance fanout} \
    > $out/$stage.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$stage.limits.rpt

  set summary [open $out/$stage.txt w]
  puts $summary [join $lines \n]
  close $summary
  puts [join $lines \n]
}
