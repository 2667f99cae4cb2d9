# ============================================================================
# connect.tcl -- spare gates wired in by the patch plan
# ============================================================================

source flow/engine/corners.tcl
source flow/engine/settings.tcl
source flow/eco/settings.tcl
load_clocked_stage $::env(ECO_BASE)

set out $::env(ECO_OUT)
source flow/eco/patch_plan.tcl

write_db $out/1_connect.odb
write_verilog $out/1_connect.v
