Release 2.0
===========

Run ``release_2_0``, on commit 9ef8765, in a clean clone beside the locked
copy with an empty build folder. ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` rebuilt the block from the RTL with ``clk`` at
7.24 ns to GDS and the views, ran the whole sign-off of ``tnr_138`` (7.24 ns)
and of ``tnr`` (8.51 ns) side by side with the kit's extra DRC rules, and then
the views check, the placement check and the project's own scripts.
``signoff run signoff/tnr_138.toml --release`` and ``signoff run
signoff/tnr.toml --release`` then judged the same build, each into a folder
of its own. Its stage reports give the same worst slacks as the tables below
(-0.541, +0.017, +0.177, +0.182 and +0.031 ns of setup from legal placement
to the routed repair), and its target script the same skew, lead and hold
cells. Those figures and the fast-corner SRAM lead were first read on an
earlier build of the same commit, whose routed DEF had equalled a build in
the working tree byte for byte.

The make target ended with status 0 after 3 hours 48 minutes (wall clock,
from 12:08 to 15:57 UTC on 2026-12-21). Synthesis to the views took under 5
minutes; the two whole sign-off runs took 12,635 s (``tnr_138``) and 12,885 s
(``tnr``), most of it in the kit's slowest extra DRC deck, which ran on one
core for each. Excerpts of the make log::

    PASS  drc          3 of 3 items passed, 12635 s
    figures: bench_tile_cycles=1754 bench_tile_cycles_wmin=1295 synth_cells=49617 die_area_um2=4.4157e+06 core_area_um2=4.3801e+06 cell_area_um2=1.2503e+06 wire_length_um=5.1491e+06 power_mw=60.731 period_ns=7.24 setup_slack_ns=0.086639 hold_slack_ns=0.053369 timed_endpoints=52906 exceptions=14 excepted_endpoints=1100 max_delays_ns=47.24
    SIGNOFF PASS tnr_138: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  drc          3 of 3 items passed, 12885 s
    figures: bench_tile_cycles=1754 bench_tile_cycles_wmin=1295 synth_cells=49617 die_area_um2=4.4157e+06 core_area_um2=4.3801e+06 cell_area_um2=1.2503e+06 wire_length_um=5.1491e+06 power_mw=51.722 period_ns=8.51 setup_slack_ns=1.3566 hold_slack_ns=0.053369 timed_endpoints=52906 exceptions=14 excepted_endpoints=1100 max_delays_ns=48.51
    SIGNOFF PASS tnr: 30 passed; not applicable: frozen, rebuilt, levels, record
    views check slow: pass, 67936 checks, 916 arcs within 2% or 10 ps of the block
    views check fast: pass, 68027 checks, 916 arcs within 2% or 10 ps of the block
    place-top: PASS die 3728.64 x 1317.96 um, u_tnr R0 at (50.40, 50.40) um, wire 11693 um, overflow 0, DRC markers 0, slow WNS 1.469 WHS 0.409 ns, fast WNS 2.597 WHS 0.147 ns
    scan_shift: 8 passed, 0 failed
    xcheck: 1 passed, 0 failed
    slice check: 0 faults
    targets check: 0 faults

Both runs name the record item not applicable, since ``--record`` writes the
figures: runs/signoff.csv holds the 15 figures of each under ``tnr_138`` and
``tnr``, beside release 1.2's under ``tnr_frame_sad``. Each ran the kit's main
and extra DRC rules (862 rules, no marker), LVS (210,324 instances, 63,361
nets and 237 ports compared; no open, short or port fault), the router's
checker (no marker) and the antenna check (no net over a rule). Static IR
drop, with ideal supplies on the 47 ``VDD`` and 48 ``VSS`` TopMetal1 pins, was
0.214% (2.57 mV) on ``VDD`` and 0.200% on ``VSS`` at 138.1 MHz, and 0.182%
(2.19 mV) and 0.170% at 117.5 MHz. Coverage was 99.70% of lines and 99.16% of
branches, and 28 of 30 mutants and 15 of 20 control mutants were caught, with
the seven survivors of release 1.2 (doc/verification.rst). Each run planted
seven faults in the project's own checks and saw each caught; the release runs
plant three more.

The release runs, ``signoff run signoff/tnr_138.toml --release -j 4 --out
build/release/tnr_138`` and the same for ``tnr``, then ran side by side on the
same build from 15:51 to 16:51 UTC. Both passed, each record item comparing
its 17 figures with runs/signoff.csv as written by the whole run, and each run
planting and catching ten faults. At a release of over 10,000 cells the
sign-off runs the kit's main DRC rules alone, which the whole runs had passed
with the extra rules too::

    PASS  faults       10 of 10 items passed, 452 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tnr_138: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  faults       10 of 10 items passed, 444 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tnr: 31 passed; not applicable: frozen, rebuilt, levels

A first release run of ``tnr_138``, started on the same build at 13:53 before
the whole runs had written their figures, passed every item but the record
(``runs/signoff.csv has no row for tnr_138``), and one of ``tnr`` started
then was stopped; both were run again as above.

The worst slacks of ``tnr_138`` by mode and corner (5% OCV, 0.25 ns setup
and 0.05 ns hold uncertainty), in ns; hold does not depend on the period, and
``tnr`` read the same hold slacks:

===============  ==========  ==========  ==========
 Check           slow        typical     fast
===============  ==========  ==========  ==========
 setup, func     +0.087      +1.708      +2.257
 hold, func      +0.219      +0.124      +0.064
 setup, shift    +24.039     +26.311     +27.577
 hold, shift     +0.178      +0.103      +0.053
===============  ==========  ==========  ==========

The sign-off's own ``clk`` skew figure was 0.124 ns and its port skew 0.062 ns,
with a mean register arrival of 1.988 ns at the slow corner.

Worst paths at 7.24 ns
----------------------

Run ``grade_trial`` read the worst paths of the unchanged RTL and flow at
7.24 ns: the 40 worst endpoints at legal placement are the ``strength_q``,
``product_q`` and ``scaled_q`` registers of the blend lanes, 22 to 53 cells
deep with 1 to 4% of their delay in wire, and none lies in the turnaround
loop. Placement, sizing and cone rebuilding closed them at every later stage,
so no RTL change was made, and every case's tile schedule is release 1.2's
(1,754 cycles a tile on the workload, 1,295 at 128x16). The worst path of the
release is one of the same kind::

    setup/func/slow_1p08V_125C 0.086639 ns (at least 0), u_chroma_blend.x1_group_q[1]$_DFF_P_/Q to u_chroma_blend.gen_lane[7].u_lane.strength_q[1]$_DFF_P_/D

=====================================  =====================  =====================
 Stage, worst setup of ``clk``         ``grade_trial``        ``release_2_0``
=====================================  =====================  =====================
 legal placement, ideal clock          -0.564 ns              -0.541 ns
 clock tree, repaired                  -0.055 ns              +0.017 ns
 global route, repaired                +0.225 ns              +0.177 ns
 detailed route                        +0.280 ns (the flow's  +0.182 ns
                                       vias)
 routed repair, slow corner's wires    +0.097 ns              +0.031 ns
 sign-off, ``tnr_138``                 +0.084 ns              +0.087 ns
 sign-off, ``tnr`` (8.51 ns)           not run                +1.357 ns
=====================================  =====================  =====================

Hold by stage
-------------

=====================================  ============  ==================================
 Stage                                 Margin        Worst hold, the flow's own figure
=====================================  ============  ==================================
 clock tree (placement wires)          0.02 ns       +0.034 ns
 global route (global-route wires)     0.02 ns       +0.057 ns
 detailed route (nominal extraction)   none          +0.054 ns
 routed repair, each corner's wires    none          +0.064 ns (``func``, fast),
                                                     +0.051 ns (``shift``, fast)
 sign-off                                            +0.064 ns (``func``, fast),
                                                     +0.053 ns (``shift``, fast,
                                                     ``cfg_rst_n`` into its
                                                     synchronizer)
=====================================  ============  ==================================

The routed repair's last extraction read hold within 2 ps of the sign-off in
both modes. Its hold repair found no violation after the clock repair, and
padded one narrowly met endpoint with a buffer. The block holds
194 hold cells (target at most 2,500, release 1.2 4,320), by the endpoint
that each reaches: 5 on SRAM data and mask pins, 92 on flop data pins, 95 on
scan inputs and 2 on other pins. In ``grade_trial`` the flow's own extraction
read hold 7 ps below the sign-off's and setup 13 ps above it; it counted the
vias at a tenth of their resistance (see Attempts below).

SRAM clock lead
---------------

The specification derives the lead between the SRAM inputs' hold (0.94 ns at
the slow corner, 0.39 ns at the fast) and the capture registers' hold (about
2.1 ns at the fast corner), and never shorter than release 1.1's 0.81 ns. As
built, with the two lead buffers ahead of the register tree:

=================================  ==============================  ==============================
 Corner                            ``grade_trial``                 ``release_2_0``
=================================  ==============================  ==============================
 slow, nominal wires (target       registers 1.536 to 1.736 ns,    registers 1.857 to 1.969 ns,
 script)                           SRAM clock 0.765 to 0.776 ns:   SRAM clock 0.812 to 0.831 ns:
                                   lead 0.76 to 0.97 ns            lead 1.03 to 1.16 ns
 slow, the slow view's wires                                       lead 1.06 to 1.21 ns
 fast, the fast view's wires                                       lead 0.40 to 0.51 ns
=================================  ==============================  ==============================

The fast-corner figures come from a session of their own on the release's
routed block and views, with no derate.

Power
-----

Workload power at the typical corner, in the sign-off's grouping, each
configuration at its own clock (the workload ran 428,315 ns at 7.24 ns and
503,243 ns at 8.51 ns):

========================  =====================  =====================  =====================
 Group                    ``tnr_138``, 138.1     ``tnr``, 117.5 MHz     release 1.2,
                          MHz                                           117.5 MHz
========================  =====================  =====================  =====================
 clock                    10.29 mW               8.77 mW                9.10 mW
 sequential               21.22 mW               18.07 mW               18.06 mW
 combinational            8.07 mW                6.87 mW                6.71 mW
 SRAMs                    21.15 mW               18.01 mW               18.01 mW
 leakage                  0.02 mW                0.02 mW                0.02 mW
 total (goal)             60.73 mW (64.0)        51.72 mW (54.5)        51.88 mW
 energy a cycle           0.4397 nJ              0.4397 nJ              0.4415 nJ
========================  =====================  =====================  =====================

Against release 1.2
-------------------

==============================================  =======================  =======================
 Figure                                          release_1_2              release_2_0
==============================================  =======================  =======================
 ``clk``                                         8.51 ns                  7.24 ns, and 8.51 ns
                                                                          under ``tnr``
 standard cells after synthesis                  49,525                   49,617
 flops / clock gates                             12,109 / 344             12,109 / 344
 placed cells, sign-off count                    64,098                   62,700
 standard-cell area, routed                      1,258,983 um2            1,250,252 um2
 hold cells                                      4,320                    194
 ties, routed                                    1,655                    1,655
 setup slack, func, slow                         +0.352 ns                +0.087 ns (7.24 ns),
                                                                          +1.357 ns (8.51 ns)
 hold slack, worst                               +0.053 ns                +0.053 ns
 ``clk`` register skew (target script)           0.219 ns                 0.112 ns
 SRAM lead, slow, nominal wires                  0.81 to 1.05 ns          1.03 to 1.16 ns
 power, workload, typical corner                 51.88 mW at 117.5 MHz    60.73 mW at 138.1 MHz,
                                                                          51.72 mW at 117.5 MHz
 die                                             3,627.84 x 1,217.16 um   3,627.84 x 1,217.16 um
 pins                                            release 1.1's places     placed anew on the same
                                                                          edges (not compatible)
 cycles a tile, workload / 128x16                1,754 / 1,295            1,754 / 1,295
==============================================  =======================  =======================

Attempts that failed
--------------------

* Skew at the tree builder. With ``-max_skew 0.05`` in place of 0.1 the
  builder read 83 ps on its own estimates, and the routed block 0.253 ns with
  0.2 ns more insertion delay: worse than 0.197 ns at 0.1. Kept at 0.1.
* Skew trimmed by script on the routed block. Three versions of a trim in the
  routed repair moved leaf cells of the ``clk`` tree by their extracted
  arrival: a buffer ahead of the highest all-early cell with sizing of all-late
  ones (0.223 to 0.359 ns over three rounds, since a larger cell slows the
  clock gate ahead of it), buffers ahead of early leaves only (0.223 to
  0.230 ns, a buffer ahead of an ``inv_8`` leaf adding 0.15 ns where 0.07 was
  expected), and one-step sizing of leaves (0.223 to 0.206 ns, new leaves
  turning late). None is in the flow.
* The layout tool's clock repair with the SRAM clock pins on the tree. It took
  the lead for skew and delayed the macro branch by 0.17 ns (SRAM clock 0.77 to
  0.93 ns), which shortened the lead to 0.92 ns and brought back 1,270 hold
  cells on SRAM inputs. The macro branch is now held, and its pins leave the
  tree while the repair runs.
* The flow's own extraction. The platform's RC settings gave each cut a tenth
  of the technology LEF's resistance, and the flow kept them through routing.
  Its routed stages read a fifth of the sign-off's wire resistance (median
  over 60,644 signal nets), and the clock repair evened the tree to 0.123 ns
  by that reading where the sign-off's extraction read 0.196 ns. Commit 9ef8765
  gives estimates and extraction the LEF's resistance; the flow's extraction
  then equals a fresh one of the DEF to 0.4%.
* Release 1.2's pins. The outline stayed within the floorplan check's band, so
  a table of release 1.2's pin places (from its abstract) placed every pin
  where it was released. The pins keep their edges, but their order along each
  edge follows release 1.1's netlist, and the placement that followed closed
  worse: setup -0.089 ns after the routed repair, and the clock repair, which
  left 0.227 ns of skew, was undone by its own judgement. With 0.3 ns of setup
  margin at global route and a higher price of area in the routed repair,
  setup reached +0.007 ns in the flow but the skew stayed at 0.227 ns; with the
  clock repair run again on the clock-tree stage's tree before the macro
  branch, skew reached 0.175 ns and setup -0.019 ns. Pins are therefore placed
  anew on the released edges, and the abstract is not pin-compatible with
  release 1.2 (doc/integration.rst). The scripts of these attempts are not in
  the repository.

Not run
-------

* The kit's density rules, and IR drop with the chip's TopMetal2 feed.
* Scan capture patterns; the scan shift simulation checks shift only.
* DRC and LVS of the placement check's top, and timing of a top with the
  block's netlist and parasitics in place of its models.
* The fallback build at 8.51 ns: the 7.24 ns build met every figure, so
  ``tnr`` judged the same build.
* A build that keeps release 1.2's pin places to the end: the attempts above
  stopped at the routed repair, and none was signed off.
* The kit's antenna deck in the stricter form on a top's GDS.
