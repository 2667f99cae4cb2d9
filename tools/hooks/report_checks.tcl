# ============================================================================
# report_checks.tcl -- laypnr checks that end the placed report
# ============================================================================

# Slack and limits before the clock tree are figures, not faults: the run
# ends on legal placement, a connected grid and fully timed endpoints.
check_run {placement power_grid clocked timed}
