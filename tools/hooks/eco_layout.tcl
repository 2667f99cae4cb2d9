# ============================================================================
# eco_layout.tcl -- laypnr settings for the ECO stages
# ============================================================================

# Layers of the nets that a patch touches
proc eco_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
