Runs
====

One row for each run that decided something. Setup slack is the worst in
``func`` at the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns setup
uncertainty, hold the worst over the modes at the fast corner; from release
2.0 on, setup is at 7.24 ns under ``tnr_138`` unless the row says otherwise.
Each run has a record of the same name, except ``release_2_1_first``, whose
record is in runs/release_2_1.rst. runs/signoff.csv holds the figures of run
``release_2_1`` under the names ``tnr_138`` and ``tnr``, written with
``--record`` on its build, beside those of run ``release_1_2`` under
``tnr_frame_sad``. Those of run ``release_2_0`` are in the file as committed
at 7dfd874. Those of release 1.1 are in the file as committed at
7cc168b, and those of release 1.0 as committed at 3d3a44b.

=====================  ==================================  ========  ========  ==========  =============================  ========================  ==============
 Run                   Stage reached                       WNS (ns)  TNS (ns)  Hold (ns)   Overflow                       DRC                       Cell area (um2)
=====================  ==================================  ========  ========  ==========  =============================  ========================  ==============
 synthesis_first       legal placement                     +0.060    0.000     -0.705      none over raw capacity         not run                   1,405,313
                                                                                (ideal)
 cts_first             clock tree                          -0.071    -0.660    +0.100      not routed                     not run                   about 1,020,000
 cts_repair            clock tree, logic kept              -0.563    -25.0     +0.100      not routed                     not run
 pdn_channel_straps    global route                        +0.107    0.000     +0.041      45,568 edges over free tracks  not run
 route_knots           detailed route                      +0.501    0.000     +0.081      none                           6 router markers
 signoff_first         GDS, whole sign-off                 +0.316    0.000     +0.057      none                           105 well markers          1,461,771
 signoff_gap_halo      GDS, whole sign-off                 +0.272    0.000     +0.052      none                           8 well markers            1,460,590
 signoff_corner_rows   GDS, whole sign-off                 +0.352    0.000     +0.060      none                           8 well markers            1,466,100
 signoff_rows_turned   GDS, whole sign-off: PASS           +0.162    0.000     +0.068      none                           0                         1,450,874
 signoff_commit_reset  GDS, whole sign-off: PASS           +0.386    0.000     +0.060      none                           0                         1,472,427
 drc_extra_rules       DRC alone, extra rules in, layout   not run   not run   not run     not run                        0, main and extra rules   1,472,427
                       of signoff_commit_reset
 release_1_0           GDS, whole sign-off with extra      +0.386    0.000     +0.060      none                           0, main and extra rules   1,472,427
                       rules: PASS; release run on the
                       same build: PASS
 gates_and_ties        GDS, sign-off without drc, lvs,     +0.588    0.000     +0.063      none                           not run                   1,224,379
                       faults and record: mutants FAIL
 release_1_1           GDS, whole sign-off with extra      +0.363    0.000     +0.054      none                           0, main and extra rules   1,245,413
                       rules: PASS; release run on the
                       same build: PASS
 release_1_2           ECO on release 1.1's routed         +0.352    0.000     +0.053      none                           0, main and extra rules   1,258,983
                       block, GDS, whole sign-off with
                       extra rules: PASS; release run on
                       the same build: PASS
 grade_trial           GDS at 7.24 ns, sign-off of         +0.084    0.000     +0.010      none over raw capacity         not run                   1,264,900
                       ``tnr_138`` without drc, lvs,
                       faults and record: electrical FAIL
 release_2_0           GDS at 7.24 ns, whole sign-off of   +0.087    0.000     +0.053      none over raw capacity         0, main and extra rules   1,250,252
                       ``tnr_138`` and ``tnr`` (+1.357 at
                       8.51 ns) with extra rules: PASS
                       both; release runs on the same
                       build: PASS both
 release_2_1_first     GDS at 7.24 ns on the repaired      +0.075    0.000     +0.077      none over raw capacity         0, main and extra rules   1,253,613
                       RTL, whole sign-off of ``tnr_138``
                       and ``tnr``: faults FAIL both
                       (a planted fault's expected
                       message)
 release_2_1           the same build, whole sign-off of   +0.075    0.000     +0.077      none over raw capacity         0, main and extra rules   1,253,613
                       ``tnr_138`` and ``tnr`` (+1.345 at
                       8.51 ns) with extra rules: PASS
                       both; release runs on the same
                       build: PASS both
=====================  ==================================  ========  ========  ==========  =============================  ========================  ==============
