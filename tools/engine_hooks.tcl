# ============================================================================
# engine_hooks.tcl -- laypnr settings for every engine stage
# ============================================================================

# The top ties tile_row and the south row's drain inputs. The tile's timing
# view cannot show what those constants switch inside it, so its arcs stay
# live: pessimistic, never optimistic.
check_run -allow {STA-3793}
