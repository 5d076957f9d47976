# the ECO stage ends on the checks of the routed release stages; it loads both corners, so the tool's end checks
# name no scene (STA-1556), and the six inputs that nothing reads count as untimed endpoints, as behind the tree;
# the router names the technology LEF's rules that it does not hold (DRT-9890); the stage times both modes in one
# session, whose first named mode takes over the default one (STA-3451), and nets that it joins to new cells drop
# their read parasitics for estimates until the extraction after routing (STA-3192)
check_run -allow [list STA-1556 {STA-9764:check_setup: 6 unconstrained endpoint(s), first dma_ref_tlast.} DRT-9890 \
    STA-3451 STA-3192] {placement power_grid routed}
