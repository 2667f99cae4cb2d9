# ============================================================================
# tile_views.tcl -- routed tile timing view, one corner
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set corner       $::env(VIEW_CORNER)
set out          $::env(TILE_VIEWS)

set_thread_count $::env(THREADS)

# Cells of one corner only: with several loaded, the fast view takes the
# slow clock-to-output and hides hold misses at the top.
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
  set tag [dict get {RVT R LVT L SLVT SL} $vt]
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}

read_db $::env(TILE_DATABASE)

# The copy of the tile's constraints has no set_driving_cell lines, which
# would add the clock port's driver to every arc of the model.
set ::clock_tree_built 1
read_sdc $out/gemm_tile_views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(TILE_PARASITICS)

write_timing_model -library_name gemm_tile_[string tolower $corner] -cell_name gemm_tile \
  $out/gemm_tile_[string tolower $corner].lib
