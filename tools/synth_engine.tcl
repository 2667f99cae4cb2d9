# ============================================================================
# synth_engine.tcl -- gatesyn synthesis of the engine top
# ============================================================================
# gatesyn tools/synth_engine.tcl OUT_DIR "VT .." SDC TILE_LIB RTL_FILES..

lassign $argv out_dir vt_list sdc_file tile_lib
set rtl_files [lrange $argv 4 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

set_thread_count $::env(THREADS)

# ============================================================================
# Libraries
# ============================================================================

# Slow corner. RVT comes first because the first library sets the units;
# the macros come last.
foreach vt $vt_list {
  set tag [dict get {RVT R LVT L SLVT SL} $vt]
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_liberty $tile_lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef

# Every register maps to DFFHQN so that the layout can swap it for SDFH.
# Clock gates come only from the RTL wrapper.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF*
  DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*
}

# ============================================================================
# Design
# ============================================================================

# The tile is hardened apart and stands here as its timing view. Registers
# stay one for one with the RTL, each storing the true value.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top gemm_engine -ignore_assertions {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

# ============================================================================
# Reports and netlist
# ============================================================================

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 30 > $out_dir/paths.rpt
report_self_check > $out_dir/self_check.rpt
write_netlist $out_dir/gemm_engine.v
