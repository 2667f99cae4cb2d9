# ============================================================================
# synth_tile.tcl -- gatesyn synthesis of the tile
# ============================================================================
# gatesyn tools/synth_tile.tcl OUT_DIR "VT .." SDC RTL_FILES..

lassign $argv out_dir vt_list sdc_file
set rtl_files [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

set_thread_count $::env(THREADS)

# ============================================================================
# Libraries
# ============================================================================

# Slow corner only. The first library sets the units, so RVT comes first.
foreach vt $vt_list {
  set tag [string index $vt 0]
  if {$vt eq "SLVT"} { set tag SL }
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef

# Flops without a scan twin are barred, so that every register maps to
# DFFHQN and the layout can swap it for SDFH. Scan flops come only from the
# layout, and clock gates only from the RTL wrapper, as no gating is
# inferred here.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF*
  DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*
}

# ============================================================================
# Design
# ============================================================================

# Registers stay one for one with the RTL, each storing the true value, so
# that sign-off's register-level checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top gemm_tile -ignore_assertions {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Power is priced by the port activity of the tile's workload run, when
# the flow gives its dump. Clock gates stay those of the RTL wrapper, so
# none is inferred. A weight of 5 on power drew 0.7% more area, which took
# the frozen outline to 58.3% starting utilization; at a weight of 2 the
# netlist holds 57.9% and the routed tile draws less, 8.37 mW against
# 8.44 mW. The higher effort gave 6% fewer cells after layout.
set_clock_gating -off
# An empty TILE_ACTIVITY, as in the sweep of K, builds without the price.
set power_args {}
if {![info exists ::env(TILE_ACTIVITY)]} {
  error "synth_tile: TILE_ACTIVITY names no workload dump"
}
if {$::env(TILE_ACTIVITY) ne ""} {
  read_activity -scope gemm_activity_dump.bench.dut $::env(TILE_ACTIVITY)
  set power_args {-power 2 -effort high}
}

synthesize -stages $out_dir/stages {*}$power_args

# ============================================================================
# Reports and netlist
# ============================================================================

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_power > $out_dir/power.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_self_check > $out_dir/self_check.rpt
write_netlist $out_dir/gemm_tile.v
