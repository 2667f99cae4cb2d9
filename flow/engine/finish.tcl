# ============================================================================
# finish.tcl -- extracted timing, filler and the final database
# ============================================================================

source flow/engine/corners.tcl
source flow/engine/settings.tcl
source flow/engine/clock_lib.tcl
load_clocked_stage $::env(ENGINE_OUT)/9_route.odb

set out      $::env(ENGINE_OUT)
set rc_rules $platform_dir/rcx_patterns.rules

# Extracted timing of the routed top
# Filler adds no signal wire, so this extraction also stands for the
# final database.
extract_parasitics -ext_model_file $rc_rules
write_spef $out/final.spef
read_spef $out/final.spef
report_stage 10_routed
report_clock_levels $out/10_routed.clock.txt $tile_views

# Filler in every gap of the rows
set fillers {}
foreach vt $::env(FLOW_VT) {
  set tag [dict get {RVT R LVT L SLVT SL} $vt]
  foreach cell $fill_cells {
    lappend fillers ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
check_placement -verbose

# Rules on the final wires and cells
drt::check_drc -output_file $out/final.drc.rpt
foreach supply {VDD VSS} {
  check_power_grid -net $supply
}

write_db      $out/final.odb
write_def     $out/final.def
write_verilog $out/final.v
