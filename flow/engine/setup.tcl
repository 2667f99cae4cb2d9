# ============================================================================
# setup.tcl -- engine views: cells, tile abstract and SRAM
# ============================================================================

source flow/common/setup.tcl
source $::env(ENGINE_HOOK)
source flow/engine/hop_nets.tcl

set tile_views $::env(TILE_VIEWS)
set sram_name  fakeram7_256x32

# Macros after the cells, so that the cells set the units
read_lef $tile_views/gemm_tile.lef
read_lef $lef_dir/$sram_name.lef
read_liberty $tile_views/gemm_tile_ss.lib
read_liberty $lib_dir/$sram_name.lib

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

proc engine_stage {database} {
  load_stage $database
}
