# ============================================================================
# setup.tcl -- kit views, threads and stage loading
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set_thread_count $::env(THREADS)

# Technology and cells, slow corner
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
  set tag [dict get {RVT R LVT L SLVT SL} $vt]
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# Cells that repair may not use: the thinnest sizes crowd pins, and flops
# without a scan twin or clock gates must not appear behind synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# Constraints and wire values for a saved stage
proc load_stage {database} {
  read_db $database
  read_sdc $::env(FLOW_SDC)
  source $::platform_dir/setRC.tcl
}
