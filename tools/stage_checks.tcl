# laypnr runs under --no-guess, which stops at any constraint that matches nothing, and ends each stage's run on
# the checks named here; before legalization the placement, and before the clock tree the timing, cannot pass yet
set stage_checks {
    pdn power_grid
    stitch {clocked timed}
    ties {clocked timed}
    dplace {placement power_grid clocked timed}
    cts {placement power_grid clocked}
    groute {placement power_grid clocked}
    route {placement power_grid routed}
    eco {placement power_grid routed}
}
set stage_ends {}
if {[dict exists $stage_checks $::env(FLOW_STAGE)]} {
    set stage_ends [dict get $stage_checks $::env(FLOW_STAGE)]
}

# the router names the technology LEF's rules that it does not hold (density, current, preferred enclosure) as
# errors; the sign-off decks check the first, and the others bind no signal wire here
set stage_allow {}
if {$::env(FLOW_STAGE) in {route eco}} {
    set stage_allow {DRT-9890}
}

# the routed repair times both modes in one session, whose first named mode takes over the default one
# (STA-3451), and nets that it joins to new cells drop their read parasitics for estimates until the extraction
# after routing (STA-3192)
if {$::env(FLOW_STAGE) eq "eco"} {
    lappend stage_allow STA-3451 STA-3192
}

# a timing model cannot hold exceptions that name -to or -through, which the tool reports as an error: the
# crossing bounds between clk and cfg_clk stay out of the Liberty views and travel in the hand-off constraints
if {$::env(FLOW_STAGE) eq "views"} {
    set stage_allow {LPN-0006 {STA-9764:check_setup: 6 unconstrained endpoint(s), first dma_ref_tlast.}}
}

# with two corners loaded, from the clock tree on, the tool's own end checks name no scene, which it reports as an
# error; and once the port delays take a reference pin, the inputs that nothing reads (isp_tlast, dma_ref_tlast and
# four bits of reg_wdata) count as untimed endpoints, so these stages leave out the check timed and let exactly
# these six pass
if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
    check_run -allow [list STA-1556 {STA-9764:check_setup: 6 unconstrained endpoint(s), first dma_ref_tlast.} {*}$stage_allow] $stage_ends
} else {
    check_run -allow $stage_allow $stage_ends
}
