# ============================================================================
# hold_ends.tcl -- the routed top's hold slack at FF at every endpoint
# ============================================================================

# The layout's own view of hold on the final database and its extracted
# wires, one line per endpoint, for the comparison with sign-off's slack
# (scripts/hold_compare.py).
source flow/engine/corners.tcl
source flow/engine/settings.tcl
load_clocked_stage $::env(ENGINE_OUT)/final.odb
read_spef $::env(ENGINE_OUT)/final.spef

report_checks -corner ff -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -format end > $::env(HOLD_ENDS)
