# ============================================================================
# pins.tcl -- engine pins on the planned edges and tracks
# ============================================================================

source flow/engine/setup.tcl
load_stage $::env(ENGINE_OUT)/1_floorplan.odb

source $::env(ENGINE_OUT)/pin_places.tcl

write_db $::env(ENGINE_OUT)/2_pins.odb
