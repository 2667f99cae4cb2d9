# ============================================================================
# settings.tcl -- ECO settings by stage
# ============================================================================

# Routing of the touched nets
# Every touched net of release 1.3 runs on M1 to M4, so the patch keeps
# M5 and above, with their vias, as made.
set eco_route_layers         M2-M4
