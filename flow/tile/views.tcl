# ============================================================================
# views.tcl -- routed tile abstract and timing view, one corner
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set corner       $::env(VIEW_CORNER)
set views        $::env(TILE_VIEWS)

set_thread_count $::env(THREADS)

# Cells of one corner
# With several corners loaded, the fast view would take the slow
# clock-to-output and hide hold misses at the top.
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

read_db $::env(TILE_OUT)/final.odb

# Constraints without drivers
# The copy of the tile's constraints has no set_driving_cell lines, which
# would count the clock port's driver into every arc of the model.
set ::clock_tree_built 1
read_sdc $views/gemm_tile_views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(TILE_OUT)/final.spef

set name gemm_tile_[string tolower $corner]
write_timing_model -library_name $name -cell_name gemm_tile $views/$name.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/gemm_tile.lef
}
