# ============================================================================
# analysis_checks.tcl -- laypnr checks that end an analysis session
# ============================================================================

# An analysis session changes only its own copy of a saved layout, with
# repair buffers taken out or parasitics of another stage, so its slack and
# limits are figures, not faults: the run ends on legal placement and a
# connected grid.
check_run {placement power_grid}
