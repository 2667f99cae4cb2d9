# ============================================================================
# finish.tcl -- extracted timing and the patched top's views
# ============================================================================

source flow/engine/corners.tcl
source flow/engine/settings.tcl
load_clocked_stage $::env(ECO_OUT)/2_route.odb

set out      $::env(ECO_OUT)
set rc_rules $platform_dir/rcx_patterns.rules

# Extracted timing of the patched top
extract_parasitics -ext_model_file $rc_rules
write_spef $out/final.spef
read_spef $out/final.spef
report_stage 3_final

# Load and slew of the new nets, whose limits the stage report checks
# with the rest
set handle [open $out/3_final.new_nets.rpt w]
foreach net [get_nets eco_*] {
  with_output_to_variable text {report_net -digits 1 $net}
  puts $handle $text
}
close $handle

# Rules on the final wires and cells
check_placement -verbose
drt::check_drc -output_file $out/final.drc.rpt
foreach supply {VDD VSS} {
  check_power_grid -net $supply
}

write_db      $out/final.odb
write_def     $out/final.def
write_verilog $out/final.v
