# ============================================================================
# abstract.tcl -- routed engine abstract for the chip
# ============================================================================

source flow/engine/setup.tcl

read_db $::env(ENGINE_OUT)/final.odb
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)/gemm_engine.lef
