# ============================================================================
# route.tcl -- patch wired in and its nets routed again
# ============================================================================

source flow/engine/corners.tcl
source flow/engine/settings.tcl
source flow/eco/settings.tcl
source $::env(ECO_HOOK)
load_clocked_stage $::env(ECO_BASE)

set out $::env(ECO_OUT)

# Patch between the marks of incremental global routing, which then
# routes exactly the nets whose pins changed
global_route -start_incremental
source flow/eco/patch_plan.tcl

foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
eco_net_layers [get_nets [dict keys $touched]] $eco_route_layers
global_route -end_incremental

# The router's layer range stays the release's, so that it finds the
# access points of the tiles' M5 pins. The touched nets keep to their own.
lassign [split $route_signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $out/2_route.drc.rpt \
  -verbose 1

write_db  $out/2_route.odb
write_def $out/2_route.def
