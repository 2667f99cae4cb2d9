# ============================================================================
# top_parasitics.tcl -- netlist and parasitics of an unrouted top stage
# ============================================================================

source flow/engine/setup.tcl
read_db $::env(FLAT_TOP_DATABASE)
source $platform_dir/setRC.tcl

# Placed and clock tree stages are estimated, routed ones extracted
if {$::env(FLAT_TOP_PARASITICS) eq "extracted"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(FLAT_TOP_SPEF)
} else {
  estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF)
}

write_verilog $::env(FLAT_TOP_NETLIST)
