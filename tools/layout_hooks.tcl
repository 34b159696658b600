# ============================================================================
# layout_hooks.tcl  Run checks of the router for each stage
# ============================================================================

# A strict run (--no-guess) ends with these checks. Before the clock tree the
# clock nets are unbuffered, so pulse width and slew limits wait for it.
proc layout_stage_checks {stage} {
    switch -- $stage {
        floorplan { check_run {power_grid} }
        place     { check_run {placement power_grid clocked timed} }
        clock     { check_run {placement power_grid clocked timed setup hold} }
        route     { check_run {placement power_grid routed route_violations timed setup hold} }
    }
}
