# ============================================================================
# pins.tcl -- tile pins on the planned tracks
# ============================================================================

source flow/common/setup.tcl
load_stage $::env(TILE_OUT)/1_floorplan.odb

source $::env(TILE_OUT)/pin_places.tcl

write_db $::env(TILE_OUT)/2_pins.odb
