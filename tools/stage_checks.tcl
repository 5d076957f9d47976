# laypnr runs under --no-guess, which stops at any constraint that matches nothing, and ends each stage's run on
# the checks named here; before legalization the placement, and before the clock tree the timing, cannot pass yet
set stage_checks {
    pdn power_grid
    stitch {clocked timed}
    dplace {placement power_grid clocked timed}
}
set stage_ends {}
if {[dict exists $stage_checks $::env(FLOW_STAGE)]} {
    set stage_ends [dict get $stage_checks $::env(FLOW_STAGE)]
}
check_run $stage_ends
