# ============================================================================
# settings.tcl -- ECO settings by stage
# ============================================================================

# Routing of the touched nets
# The touched nets are held to M2 to M4, so that M5 and above, with their
# vias, stay as made. A patch that needs more layers widens this range and
# the frozen layers of its sign-off together.
set eco_route_layers         M2-M4
