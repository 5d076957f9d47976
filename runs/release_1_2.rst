Release 1.2
===========

Run ``release_1_2``, on commit 6c5adc7, in a clean clone with an empty build
folder. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt release 1.1
from its RTL to its routed block and views, made the patched copy and its
synthesis, ran the frame SAD ECO on release 1.1's routed block, made the ECO's
GDS and views, ran the whole sign-off of ``tnr_frame_sad`` with the kit's
extra DRC rules, and then the views check, the placement check, the project's
own scripts and the ECO's target check on the ECO's build. A record run on the
same build wrote runs/signoff.csv, and ``signoff run
signoff/tnr_frame_sad.toml --release`` then judged that build into a folder of
its own. Release 1.1's routed DEF of this build and of the working tree's build
are equal byte for byte, and so are the ECO's, so the figures of the documents
are this run's.

Whole run
---------

The make target ended with status 0 after 8,921 s (2 hours 29 minutes).
The whole run ended::

    PASS  lvs          10 of 10 items passed, 1607 s
    PASS  drc          3 of 3 items passed, 8018 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       5 of 5 items passed, 93 s
            note: 4 faults are planted only at a release
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tnr_frame_sad: 31 passed; not applicable: rebuilt, levels, record

Its ``drc`` item reads ``ran 862 KLayout rules``, the main and the extra ones,
with no marker. ``lock`` passed, the clone standing beside the locked copy.
With ``--record`` the run compares no figures and writes runs/signoff.csv
instead: the file it wrote equals the one that the two record runs below wrote
on the same build, which is the committed file. It keeps release 1.1's rows
under the name ``tnr`` beside release 1.2's under ``tnr_frame_sad``.

The project's checks ran on the ECO's build after the sign-off command:

=====================================  ================================================
 Check                                 Result
=====================================  ================================================
 views, slow and fast                  pass: 67,936 and 68,027 checks, 916 arcs each
                                       within 2% or 10 ps of the block
 placement in an empty top             pass: no overflow, 0 router markers, worst
                                       slack +1.787 / +0.402 ns (slow setup / hold),
                                       +0.143 ns (fast hold)
 scan shift, eight chains              8 passed, 0 failed (1,642 to 1,666 flops on
                                       ``clk``, 550 on ``cfg_clk``)
 four-state run, RTL and netlist,      no unknown control output; ``FSAD`` reads 0
 ``FSAD`` read after each reset        after each reset and is known at the end
 bit slices, one row and 5 um          6,870 scripted cells, 0 faults
 utilization at the floorplan          52.89% (target 53%)
 ties, routed                          1,655 tie cells for 12,571 pins, none over 8
 ``clk`` insertion delay, registers    1.588 to 1.807 ns, skew 0.219 ns
 ``cfg_clk`` insertion delay           1.067 to 1.110 ns, skew 0.043 ns
 abstract and arcs against release     abstract equal, 3,639 lines; stream ports'
 1.1's views                           arcs 0.4 ps (slow) and 0.1 ps (fast) at most;
                                       register port's arcs up to 0.70 ns (slow),
                                       longest 4.21 ns of 10.75 ns
 clock at the new registers            ``clk`` 1.739 to 1.799 ns within 1.588 to
                                       1.807 ns; ``cfg_clk`` 1.074 to 1.079 ns within
                                       1.067 to 1.110 ns (nominal extraction); 0 faults
                                       on the slow views' parasitics
=====================================  ================================================

CI (``.ci/run``, which calls ``make ci``, the README's test command) passed in
a fresh clone of commit af2010c, whose changes after 6c5adc7 are documents
only, with an empty ``HOME`` in 584 s. It now includes the ECO
configuration's ``lock``, ``design`` and ``bench`` on the patched copy.

Release run
-----------

The release run on the same build ended::

    PASS  drc          3 of 3 items passed, 1581 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  ir           2 of 2 items passed, 1685 s
    PASS  mutants      2 of 2 items passed, 1835 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       9 of 9 items passed, 322 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tnr_frame_sad: 32 passed; not applicable: rebuilt, levels

Its ``drc`` item reads ``ran 590 KLayout rules`` with no marker, and ``lock``
passes, since the clone stands beside the locked copy. The goals are those of
the release: 49,525 cells after synthesis (at most 60,000), 1,258,983 um2 of
routed standard cells (at most 1,350,000), 799 cells added (at most 1,000),
51.88 mW on the workload (at most 52.8) and the die and macro areas of the
limits. ``frozen`` keeps ports, pins, pin order, outline and placement with
no exception: 799 cells added, 0 removed, resized or moved, 1,071 nets routed
again. ``equiv`` and ``rtl`` compare the ECO's netlist with the patched copy's
synthesis and RTL. It plants all nine faults of the project's checks, the new
``abstract_changed`` of the ECO's target check among them, and compares its 17
figures with runs/signoff.csv, which two record runs on the same build wrote
before it (``--only bench,size,placement,routing,power,slack,exceptions`` and
``--only constrained``). Coverage is 99.70% of lines and 99.16% of branches;
28 of 30 mutants and 15 of 20 in control logic were caught, and the seven
survivors lie in release 1.1's logic (doc/verification.rst).

The ECO stage
-------------

The stage (``flow/frame_sad.tcl``) takes release 1.1's routed DEF, the patched
copy's synthesis and release 1.1's chain table and views' parasitics. It finds
the 101 new registers and 3 gates under ``u_frame_sad`` by name and traces the
cones of their data, enable and reset pins back to registers of the release,
ports (behind their input buffers) and ties: 262 cells, with 102 released nets
at the boundary. Its log ends::

    frame_sad: 799 cells added (101 flops, 3 gates, 298 logic, 89 buffers, 6 ties, 19 clock buffers, 283 hold and repair cells)
    frame_sad: 0 released cells resized, 0 moved, 0 removed
    frame_sad: 962 nets routed again, 0 router violations, 0 antenna violations
    frame_sad: release, shift fast setup +26.129 ns, hold +0.055 ns
    frame_sad: extracted, func  slow setup +0.322 ns, hold +0.349 ns
    frame_sad: extracted, shift fast setup +26.131 ns, hold +0.062 ns
    frame_sad: clk, released registers 1.722 to 1.967 ns (mean 1.856), new flops 1.890 to 1.956 ns (mean 1.924), skew 0.245 ns
    frame_sad: cfg_clk, released registers 1.139 to 1.196 ns (mean 1.158), new flops 1.163 to 1.168 ns (mean 1.166), skew 0.057 ns

The 298 logic cells are the 262 of the cones, 32 read terms (30 ``a21o`` on
an old data input, two AND gates where the data input of bits 15 and 31 was
tied), the shared decode of a read at 0x22 and three more. The 89 buffers
join the new loads to released nets, at most eight a buffer, each placed at
the nearest pin of the released net so that it gains only a short stub: loading
``u_search.write_by_q[0]`` directly had cost about 0.3 ns on its paths. Of
the 283 repair cells, 278 are the setup repair's buffers on the 30-bit
accumulator's paths, which read -3.5 ns once placed, since its operands come
from the search unit, the frame size from the shadow registers and the frame
number from the sequencer; 5 split fanout. The repair added no hold cell.

Each gate drives leaf buffers of at most eight flops and hangs, through a feed
buffer at the net's nearest pin, on the released tree net whose arrival best
lands its branch on the released registers' mean. The held word's and the
accumulator's gates hang on ``clknet_leaf_7_clk``, ``FSAD``'s gate on
``clknet_leaf_0_cfg_clk``, and the ungated flops of each domain (request,
acknowledge, armed flag and synchronizers) take a leaf of their own. Clock nets
above paths that the release meets narrowly (hold under 0.1 ns, setup under
0.45 ns) take no branch, unless the net clocks every register of its clock: a
stub there delays launch and capture alike, and the port budgets follow the
mean arrival.

Every released cell stays locked through the stage, since timing repair
otherwise moved nine of them by a site. The stage times both modes at both
corners in one session, with each scene's parasitics read from release 1.1's
views, and repairs setup and hold on them: the release's figures read at the
start of the stage equal the sign-off's to 1 ps (setup +0.363 ns, hold
+0.055 ns against +0.054 ns). No global hold margin is used. After routing,
the stage's own extraction read hold +0.062 ns in ``shift`` at the fast corner
where the sign-off reads +0.053 ns, and setup +0.322 ns where the sign-off
reads +0.352 ns.

The new flops join the chains of their domain beside them: chain 7, the
``cfg_clk`` chain, takes 36 between ``u_regs.rdata_q[0]`` and
``u_regs.rdata_q[5]``, and chains 1 to 4 take 65 ``clk`` flops in runs of 5
to 25, so the chains hold 1,642, 1,647, 1,659, 1,666, 1,661, 1,642, 1,642 and
550 flops.

Attempts before this one
------------------------

* The first stage hung every new branch below the clock nets of narrowly met
  paths, which on ``cfg_clk`` are all the nets near the new groups, because
  they clock the reset synchronizer whose hold is the block's worst. The new
  ``cfg_clk`` registers came 45 to 80 ps late: skew 0.101 ns against
  0.038 ns (target script, extracted), and the ECO's clock target failed at
  1.167 to 1.232 ns against the released 1.107 to 1.170 ns. Two variants that
  only sized the feed buffers either left them late or delayed released
  registers by 23 ps through a large feed on a released leaf net. Counting the
  feed's wire and opening the nets above every ``cfg_clk`` register brought
  them to 1.163 to 1.168 ns, inside the released spread, for 1 ps of hold in
  ``shift`` (sign-off +0.0557 to +0.0529 ns, above the 0.05 ns target) and
  2.5 ps of setup.
* A first whole run on commit 3b5cd8f failed every check that reads the
  design, because only the CI target made the patched copy's design
  description. Commit 6c5adc7 makes it before the sign-off.

Against release 1.1
-------------------

==============================================  =======================  =======================
 Figure                                          release_1_1              release_1_2
==============================================  =======================  =======================
 standard cells after synthesis                  49,083                   49,525 (patched copy)
 flops / clock gates                             12,008 / 341             12,109 / 344
 cells added / resized / moved / removed                                  799 / 0 / 0 / 0
 nets routed again (stage / frozen check)                                 962 / 1,071
 hold cells                                      4,320                    4,320 (none added)
 cells besides fill, routed                      63,307                   64,106
 standard-cell area, routed                      1,245,413 um2            1,258,983 um2
 ties, routed                                    1,649                    1,655
 setup slack, func, slow                         +0.363 ns                +0.352 ns
 hold slack, func, fast                          +0.109 ns                +0.110 ns
 hold slack, shift, fast                         +0.054 ns                +0.053 ns
 clock skew / insertion delay, ``clk``           0.218 ns /               0.219 ns / 1.588 to
 registers                                       1.588 to 1.807 ns        1.807 ns; new 1.739 to
                                                                          1.799 ns
 clock skew / insertion delay, ``cfg_clk``       0.038 ns /               0.043 ns / 1.067 to
 registers                                       1.066 to 1.104 ns        1.110 ns; new 1.074 to
                                                                          1.079 ns
 port skew, ``clk``                              0.122 ns                 0.124 ns
 power, workload, typical corner                 51.80 mW                 51.88 mW
 power by group (sign-off's): clock network,     9.04, 18.04, 6.71,       9.10, 18.06, 6.71,
 sequential, combinational, SRAMs                18.01 mW                 18.01 mW
 IR drop, worst rail                             0.150% (1.80 mV)         0.150% (1.80 mV)
 DRC                                             0, main and extra        0, main and extra
 coverage, lines / branches                      99.7% / 99.1%            99.7% / 99.2%
 mutants, all / control                          27 of 30, 15 of 20       28 of 30, 15 of 20
 scan chain lengths, chains 0 to 7               1,641 to 1,643; 514      1,642 to 1,666; 550
 LEF abstract                                    (start)                  equal, 3,639 lines
 stream ports' arcs, largest change                                       0.4 ps slow, 0.1 ps fast
 register port's arcs, largest change                                     0.70 ns slow, 0.22 ns
                                                                          fast; longest 4.21 ns of
                                                                          the 10.75 ns after its budget
==============================================  =======================  =======================

The clock figures are the target script's (slow corner, the stage's nominal
extraction, no derate). The ECO added no hold cell, since its repair read each
corner's parasitics, against 2,068 in release 1.1's own ECO, which padded every
endpoint to 0.08 ns in the nominal extraction. The ``cfg_clk`` figures of the
released registers moved by a few picoseconds: the stubs on the shared tree
nets above them.

Power is in the sign-off command's grouping for both releases: release 1.1's
from a run of the power check on release 1.1's rebuilt block, release 1.2's
from this run. The frame SAD logic switches once a block and its handshake
once a frame, so the new flops and their cones add 0.08 mW.

The frozen check counts 1,071 nets routed again where the stage counts 962:
the check counts every net whose wires differ, the stage the nets whose pins
changed.

Release 1.1 rebuilt
-------------------

The same build holds release 1.1's routed block and views, made by release
1.1's own stages and scripts, which release 1.2 leaves as they are: since
7cc168b the commits only add ``flow/frame_sad.tcl`` and
``tools/frame_sad_checks.tcl`` among the RTL, constraints, stage scripts,
tools, testbench and cases. Commit 7cc168b, built to GDS in a clone of its
own, gave a routed DEF equal byte for byte to the one in this run's build,
with 63,307 cells besides fill. On the working tree's build, whose release 1.1
DEF is the same, a run of release 1.1's configuration
(``signoff/tnr.toml --only bench,size,placement,routing,power,slack,
exceptions,constrained,record,goals``) passed all ten, with ``record 16 of 16
items passed`` against release 1.1's rows of runs/signoff.csv: setup
+0.36286 ns, hold +0.053957 ns, 51.80 mW, 1,245,413 um2, 49,083 cells. Its
power and IR checks gave the sign-off's power groups of the table above and
0.150%. ``make signoff-base`` runs that configuration whole; it was not run
whole here.

Not run
-------

* The kit's density rules, and IR drop with the chip's TopMetal2 feed.
* Scan capture patterns; the scan shift simulation checks shift only.
* DRC and LVS of the placement check's top.
* An equivalence check of the ECO's netlist against release 1.1's netlist with
  the new logic held off; the sign-off proves it against the patched copy.
