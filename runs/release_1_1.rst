Release 1.1
===========

Run ``release_1_1``, on commit 7cc168b, in a clean clone with an empty build
folder. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt the block
from the RTL to GDS and the views, ran the whole sign-off with the kit's extra
DRC rules, and then the views check, the placement check and the project's own
scripts. Once the views stood, a run of the checks that give the recorded
figures wrote runs/signoff.csv on the same build, and ``signoff run
signoff/tnr.toml --release -j 6`` then judged that build into a folder of its
own. The flow gave the DEF and the abstract of a build of the same commit in
the working tree byte for byte, so the figures of the specification's Size
section and of the integration notes are this run's.

Whole run
---------

The make target ended with status 0 after 10,016 s. The whole run ended::

    PASS  lvs          10 of 10 items passed, 1638 s
    PASS  drc          3 of 3 items passed, 9547 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 74 s
            note: 3 faults are planted only at a release
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tnr: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Its ``drc`` item reads ``ran 862 KLayout rules``, the main and the extra ones,
with no marker; the slowest extra deck (extra0) took 8,659 s, 2 hours 24 minutes.
``lock`` is not applicable in a clone with no locked copy beside it. With
``--record`` the run compares no figures and writes runs/signoff.csv instead.
The file it wrote equals the one that the record run below wrote on the same
build, which is the committed file.

Release run
-----------

The release run on the same build ended::

    PASS  ir           2 of 2 items passed, 1768 s
    PASS  drc          3 of 3 items passed, 1850 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 2052 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       8 of 8 items passed, 306 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tnr: 30 passed; not applicable: lock, frozen, rebuilt, levels

Its ``drc`` item reads ``ran 590 KLayout rules`` with no marker. The goals
are those of the release: 49,083 cells after synthesis (at most 60,000),
1,245,413 um2 of routed standard cells (at most 1,350,000), 51.8 mW on the
workload (at most 73.5) and the die and macro areas of the limits. It plants
all eight faults of the project's checks, the new ``tie_overloaded`` among
them, and compares its figures with runs/signoff.csv, which the record run
below wrote on the same build. ``lock`` is not applicable in a clone that has
no locked copy beside it.

Record run
----------

The run of the recorded figures, on the same build, ended::

    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PARTIAL tnr (not signed off): 15 passed; not applicable: record; not run: lock, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, ir, drc, lvs, rebuilt, levels, faults

with ``setup_slack_ns=0.36286``, ``hold_slack_ns=0.053957``,
``power_mw=51.8007`` and ``cell_area_um2=1.24541e+06`` among the 15
figures it wrote to runs/signoff.csv.

The project's checks
--------------------

Run by the make target after the sign-off command, on the same build:

=====================================  ================================================
 Check                                 Result
=====================================  ================================================
 views, slow and fast                  pass: 67,431 and 67,522 checks, 916 arcs each
                                       within 2% or 10 ps of the block
 placement in an empty top             pass: no overflow, 0 router markers, worst
                                       slack +1.857 / +0.380 ns (slow setup / hold),
                                       +0.121 ns (fast hold)
 scan shift, eight chains              8 passed, 0 failed (1,641 to 1,643 flops on
                                       ``clk``, 514 on ``cfg_clk``)
 four-state run, RTL and netlist       no unknown control output
 bit slices, one row and 5 um          6,870 scripted cells, 0 faults
 utilization at the floorplan          52.89% (target 53%)
 ties, routed                          1,649 tie cells for 12,537 pins, none over 8
 clk insertion delay, registers        1.588 to 1.807 ns, skew 0.218 ns
 clk insertion delay, SRAM clock pins  0.753 to 0.776 ns, skew 0.022 ns
 cfg_clk insertion delay               1.066 to 1.104 ns, skew 0.038 ns
=====================================  ================================================

CI (``.ci/run``, which calls ``make ci``, the README's test command) passed in
a fresh clone of commit 7cc168b with an empty ``HOME`` in 528 s. Its floorplan
check read the core of 3,621.12 x 1,209.60 um, 54.2% after placement.

Three attempts before this one
------------------------------

The same whole run was started three times on earlier commits and stopped
once a finding made its verdict moot:

* Commit 64b9d37: the faults check of a run on the same build failed. The
  patch of the output-valid fault no longer applied to the gated output
  packer, and the utilization of the widened rows had moved. Commit a3fceea
  fixed both.
* Commit a3fceea: the release run's DRC found four ``NW.b1`` markers, one
  under the control pins of each north SRAM. The outline had come out at 319
  rows, and with every row turned over the row under the north macros faced
  them with its n-well. Commit 531f39c rounds the core to an even row count
  and stops the floorplan if either row beside the macros is turned the wrong
  way.
* Commit 531f39c: the recorded run read hold at +0.043 ns, on the mask input
  ``A_BM[23]`` of a current-tile SRAM at the fast corner, below the release's
  0.05 ns, where the flow's own extraction read +0.060 ns. Commit 7cc168b has
  the routed ECO repair hold to 0.08 ns in the flow's extraction: it added
  2,068 hold cells, and sign-off then read +0.109 ns on that path's corner in
  ``func`` and +0.054 ns in ``shift``.

What changed and why
--------------------

The RTL clocks every group of eight or more flops that loads under one enable
through a gate of its own (341 gates), and the selections that kept the
flops' values went: 48 a22oi cells keep a flop's value, against 7,613. A
stage after stitching shares the tie cells, eight pins a tie within a 60 um
box: 1,649 ties in place of 12,517 at legalization and 8,658 routed. The
outline followed from the new cell area at 53%. Run ``gates_and_ties`` has
the two faults met on the way, the ties that the tree step took apart and the
mutant prover that could not model the gated arrays.

Clock skew on ``clk`` rose from 0.140 to 0.218 ns and the insertion delay
from 1.30 to 1.43 ns to 1.59 to 1.81 ns (the target script, slow corner,
extracted, no derate). Each gate adds its own delay and a small branch to its
group, and the tree builder balances the gated branches against the ungated
flops only coarsely. The port skew stayed within its limit (0.122 of
0.5 ns), setup slack fell from +0.386 to +0.363 ns, and hold kept 0.05 ns. The
SRAM branch is unchanged in form (0.75 to 0.78 ns) and reaches the SRAMs about
0.9 ns ahead of the registers, which gives the read path more time.

Power fell from 86.5 to 51.8 mW on the workload at the typical corner: the
flops and clock tree behind closed gates stop switching. The sign-off's
breakdown of this run gives 18.0 mW to sequential cells, 9.0 mW to the clock
network, 6.7 mW to combinational logic and 18.0 mW to the SRAMs.

Against release 1.0
-------------------

==============================================  =======================  =======================
 Figure                                          release_1_0              release_1_1
==============================================  =======================  =======================
 standard cells after synthesis                  71,201                   49,083
 flops / clock gates                             12,030 / 24              12,008 / 341
 a22oi cells after synthesis                     16,324                   8,543
 a22oi cells that keep a flop's value            7,619                    48
 ties, legalized / routed                        12,517 / 8,658           1,649 / 1,649
 routed clock tree buffers and inverters         2,028                    2,477
 routed repair buffers and inverters             9,855                    6,823
 routed hold cells                               1,239                    4,320
 routed port buffers                             223                      222
 cells besides fill, routed                      91,094                   63,307
 standard-cell area, routed                      1,472,427 um2            1,245,413 um2
 ``A``, cell area with scan flops                1.30 mm2                 1.116 mm2
 core                                            3,762.72 x 1,254.96 um   3,621.12 x 1,209.60 um
 die                                             4,758,993 um2            4,415,662 um2
 utilization, floorplan / routed                 52.97% / 56.6%           52.89% / 55.8%
 setup slack, func, slow                         +0.386 ns                +0.363 ns
 hold slack, worst                               +0.060 ns                +0.054 ns
 clock skew, ``clk`` registers                   0.140 ns                 0.218 ns
 insertion delay, ``clk`` registers              1.30 to 1.43 ns          1.59 to 1.81 ns
 power, workload, typical corner                 86.5 mW                  51.8 mW
 power by group                                  flops 42.6, buffers      sequential 18.0, clock
                                                 and inverters 21.3,      network 9.0,
                                                 SRAMs 18.0 mW            combinational 6.7,
                                                                          SRAMs 18.0 mW
 IR drop, worst rail                             0.159%                   0.150% (1.80 mV)
 DRC                                             0, main and extra        0, main and extra
 coverage, lines / branches                      99.8% / 99.2%            99.7% / 99.1%
 mutants, all / control                          29 of 30, 15 of 20       27 of 30, 15 of 20
==============================================  =======================  =======================

Release 1.0's power groups are those of its power report, flops with their
clock pins and all buffers and inverters, the clock tree's among them. The
sign-off command's breakdown of this run groups the clock network apart.

Release 1.0 rebuilt
-------------------

Commit 3d3a44b, checked out in a folder of its own, was built to GDS with
``make gds THREADS=8`` in 339 s. Its routed block holds 91,094 cells besides
fill with 1,472,428 um2 of standard cells and 8,658 ties, the figures of run
``release_1_0``, so release 1.0 stays buildable from its commit.

Not run
-------

The kit's density rules (the chip fills the block), the IR drop with the
chip's TopMetal2 feed, DRC and LVS of the placement check's top, and scan
capture patterns.
