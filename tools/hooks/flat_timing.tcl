# ============================================================================
# flat_timing.tcl -- laypnr settings for the flat timing sessions
# ============================================================================

# The sessions end on every register clocked and every wired net timed.
# Setup and hold are judged from the session's own figures afterwards.
set flat_checks {clocked timed}

# The estimate of an unrouted top leaves its constant nets out. The ties
# into the tiles then have wire inside the tile only (STA-3192), and the
# top's tie buffers none at all (STA-3366), so the timed check cannot
# pass. The tile's parasitics are held strictly in a session of their own.
if {$::env(FLAT_TOP_PARASITICS) eq "estimated"} {
  check_run -allow {STA-3192 STA-3366}
  set flat_checks {clocked}
}
check_run $flat_checks
