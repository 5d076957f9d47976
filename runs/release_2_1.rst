Release 2.1
===========

Run ``release_2_1``, on commit 68da62c, in a clean clone with an empty build
folder. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt the block
from the RTL with ``clk`` at 7.24 ns to GDS and the views, ran the whole
sign-off of ``tnr_138`` (7.24 ns) and of ``tnr`` (8.51 ns) side by side with
the kit's extra DRC rules, and then the views check, the placement check and
the project's own scripts. Its routed DEF and abstract equal byte for byte
those of the first run below and of a build of the same sources in the
working tree, on which the closing figures further down were read.

The make target ended with status 0 after 90 minutes (wall clock, from 02:58
to 04:28 UTC on 2026-12-22). Synthesis to the views took under 5 minutes; the
slowest deck of the kit's extra DRC rules, on one core for each run, took
4,545 s (``tnr_138``) and 4,956 s (``tnr``). Excerpts of the make log::

    PASS  drc          3 of 3 items passed, 4545 s
    PASS  faults       7 of 7 items passed, 81 s
    figures: bench_tile_cycles=1754 bench_tile_cycles_wmin=1295 synth_cells=49623 die_area_um2=4.4157e+06 core_area_um2=4.3801e+06 cell_area_um2=1.2536e+06 wire_length_um=5.1912e+06 power_mw=60.342 period_ns=7.24 setup_slack_ns=0.0748 hold_slack_ns=0.077346 timed_endpoints=53074 exceptions=14 excepted_endpoints=1100 max_delays_ns=47.24
    SIGNOFF PASS tnr_138: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    PASS  drc          3 of 3 items passed, 4956 s
    PASS  faults       7 of 7 items passed, 76 s
    figures: bench_tile_cycles=1754 bench_tile_cycles_wmin=1295 synth_cells=49623 die_area_um2=4.4157e+06 core_area_um2=4.3801e+06 cell_area_um2=1.2536e+06 wire_length_um=5.1912e+06 power_mw=51.39 period_ns=8.51 setup_slack_ns=1.3448 hold_slack_ns=0.077346 timed_endpoints=53074 exceptions=14 excepted_endpoints=1100 max_delays_ns=48.51
    SIGNOFF PASS tnr: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    views check slow: pass, 68131 checks, 916 arcs within 2% or 10 ps of the block
    views check fast: pass, 68222 checks, 916 arcs within 2% or 10 ps of the block
    place-top: PASS die 3728.64 x 1317.96 um, u_tnr R0 at (50.40, 50.40) um, wire 11694 um, overflow 0, DRC markers 0, slow WNS 1.298 WHS 0.402 ns, fast WNS 2.567 WHS 0.170 ns
    scan_shift: 8 chains, lengths 1656 1656 1659 1656 1658 1656 1657 550
    scan_shift: 8 passed, 0 failed
    xcheck: 1 passed, 0 failed
    slice check: 0 faults
    targets check: 0 faults

The clone stood where no locked copy of the limits lay beside it, so the lock
item is not applicable in these runs; the lock check of the working tree
passed against the locked limits, which hold the IR-drop bar of 2.7%. Both
runs name the record item not applicable, since ``--record`` writes the
figures: runs/signoff.csv holds the 15 figures of each under ``tnr_138`` and
``tnr``. Each ran the kit's main and extra DRC rules (862 rules, no marker),
LVS (210,400 instances, 63,395 nets and 237 ports compared; no open, short or
port fault), the router's checker (no marker) and the antenna check (no net
over a rule). Static IR drop, with ideal supplies on the TopMetal1 pins, was
0.217% of 1.2 V (2.60 mV) on ``VDD`` and 0.171% (2.06 mV) on ``VSS`` at
138.1 MHz, and 0.185% (2.22 mV) and 0.146% (1.75 mV) at 117.5 MHz, against the
bar of 2.7% (32.4 mV, the specification's 3% of 1.08 V). Coverage was 99.70%
of lines and 99.16% of branches, and 28 of 30 mutants and 14 of 20 control
mutants were caught (doc/verification.rst). Each run planted seven faults in
the project's own checks and saw each caught.

The release runs, ``signoff run signoff/tnr_138.toml --release -j 4 --out
build/release/tnr_138`` and the same for ``tnr``, then ran side by side on the
same build from 04:30 to 05:02 UTC, with the locked limits linked beside the
clone so that the lock item compared them. Both passed, each record item
comparing its 17 figures with runs/signoff.csv as written by the whole run,
and each run planting and catching ten faults. At a release of over 10,000
cells the sign-off runs the kit's main DRC rules alone, which the whole runs
had passed with the extra rules too::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       10 of 10 items passed, 245 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tnr_138: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       10 of 10 items passed, 247 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tnr: 31 passed; not applicable: frozen, rebuilt, levels

The first run, ``release_2_1_first``
------------------------------------

The same command on commit 9133763 gave the same build and passed every check
of both configurations, the views check, the placement check and the
project's scripts, but failed the faults check of both. The planted fault that
widens the rows by 10% was caught, with ``FAIL utilization: 48.40 % at the
floorplan, target 53 %``, while its expected message held the 48.36% of
release 2.0's netlist::

    FAIL  faults       6 of 7 items passed, 83 s
            fail utilization_off: the command exited with 2 and did not print 'FAIL utilization: 48.36 % at the floorplan, target 53 %'
    SIGNOFF FAIL tnr_138 (not signed off): 28 passed; failed: faults; not applicable: lock, frozen, rebuilt, levels, record

Commit 68da62c changes that message alone. The first run took 83 minutes,
of which the slowest deck of the extra DRC rules, on one core, took 75
(4,496 s under ``tnr_138``), against 12,635 s on the machine of run
``release_2_0``.

The RTL repair
--------------

Release 2.1 changes release 2.0's RTL in three places, each the cause of a
fault that a test shows on release 2.0's RTL (doc/verification.rst):

* Padded tile row. A padded tile searches block row 0 alone, whose gate waits
  for lines 0 to 31 of strip ``s(t) + 1``, and its blend then read window lines
  up to 46. With a reference stream that trails the block, pixel rows 16 to 31
  were blended from slots that still held the strip written three strips
  before. ``tnr_seq`` now registers the count of landed lines of strip
  ``s(t) + 1`` (48 once the strip is complete), and each blend run is issued
  only once its window line has landed. Holding a padded tile's search until
  the whole strip has landed would also keep the reads behind the fill, but
  would wait whether or not the lines are missing, where the line gate waits
  only while they are.
* Commit during a core reset. The request to offer the commit set again
  (``reoffer_q``) reset to 1, so the core's reset itself raised it, the
  register side entered a handshake that the core could not answer, and a
  commit written meanwhile was ignored. It now resets to 0 and rises in the
  first ``clk`` cycle after the reset.
* Commit set in a register reset. ``commit_taken`` was not masked by the
  register reset, so a ``COMMIT`` write held across it opened the commit set's
  gate at every edge and loaded the registers' reset values. The register
  reset is now a term of ``commit_taken``.

With every stream ready the block takes the same cycles as before: 1,754
cycles a tile on the workload and 1,295 at 128x16 (frames 2 to 4 of four),
before and after. The model, which now counts the blend's line rule for each
pixel row at its deepest line, shows no wait at 128x16, 128x48, 160x80,
192x48, 224x48, 128x64, 1280x32 and 1280x720 with every stream ready.

Closing 7.24 ns on the repaired RTL
-----------------------------------

The repair adds about 60 cells. With release 2.0's flow, the routed block
then missed setup at 7.24 ns:

======================================  =================  =================  =================  =================
 Stage, worst setup of ``clk``, and     release 2.0's RTL  repaired RTL,      hold judged        lane copies of
 register skew (the flow's figures)     (``release_2_0``)  release 2.0's      without its        the group select
                                                           flow               uncertainty        (release 2.1)
======================================  =================  =================  =================  =================
 legal placement, ideal clock           -0.541             -0.512             -0.512             -0.480
 clock tree, repaired                   +0.017             -0.364             -0.364             +0.064
 global route, repaired                 +0.177             +0.137             +0.137             +0.148
 detailed route (nominal)               +0.182             -0.009             -0.009             +0.193
 routed repair, slow corner's wires     +0.031             -0.228             -0.137             -0.003
 ``clk`` register skew, routed          0.112 ns           0.245 ns           0.163 ns           0.140 ns
 sign-off, ``tnr_138``                  +0.087             not run            not run            +0.075
======================================  =================  =================  =================  =================

The worst paths ran from the chroma blend's ``x1_group_q`` into the lanes'
``strength_q``, the paths that were already the release's tightest. Their
data delay was release 2.0's (6.54 ns in the flow's routed repair in both),
but the launching
registers now sat on the latest branch of the tree, behind the gate of the
blend's mix, 2.51 ns against 2.10 ns at the capturing lanes with the derates.
The routed skew repair had taken back its first round for ``clk``, which would
have brought the skew from 0.246 to 0.200 ns and setup up by 54 ps on its own
reading, because one met hold check fell to -11.7 ps, although the stage's
hold repair follows on the extracted wires::

    [INFO CTS-0905] Round 1 undone: skew of clk 199.9 ps, slew 103.8 ps, setup slack 44.8 ps, hold slack -11.7 ps, ...
    [WARNING CTS-0929] The skew of clk is 245.8 ps (245.8 before), over -max_skew.

Three changes of the flow were tried, each on the same synthesis and
placement:

* The skew repair judges hold without the 0.05 ns uncertainty, and the
  constraints are read again behind it (commit 112b0c9). Two rounds are kept;
  setup -0.137 ns, skew 0.163 ns. This is in the flow.
* Rounds judged by the total slack of failing ends, with the tree tuned on
  timing: setup -0.137 ns, skew 0.206 ns.
* A higher price of area in the routed setup repair, which had stopped on its
  price: setup -0.174 ns. A useful-skew allowance at the tree builder changed
  nothing in its tree.

The first four to six cells of each worst path buffer the fan-out of
``x1_group_q`` to the selections of all eight lanes (0.67 to 0.84 ns of the
path, as run ``grade_trial`` had found in release 2.0). Commit 9bb621e gives
each lane a copy of the group select, loaded under the same gate and enable,
which changes no cycle and no output beat. The lanes' ``strength_q`` paths then
had room, the worst path moved to the luma lanes' ``product_q`` (from
``u_luma_extract.run_tag_q``), and the sign-off read setup +0.075 ns::

    setup/func/slow_1p08V_125C 0.0748 ns (at least 0), u_luma_extract.run_tag_q[1]$_DFF_P_/Q to u_luma_blend.gen_lane[5].u_lane.product_q[17]$_DFF_P_/D

The copies add 32 flops (12,148 in all), and equivalence in CI and the
sign-off's equivalence and RTL checks passed with them.

Figures
-------

============================================  =======================  =======================
 Figure                                        ``release_2_0``          ``release_2_1``
============================================  =======================  =======================
 standard cells after synthesis (sign-off)     49,617                   49,623
 flops / clock gates                           12,109 / 344             12,148 / 344
 placed cells, sign-off count                  62,700                   62,735
 standard-cell area, routed                    1,250,252 um2            1,253,613 um2
 hold cells (target script)                    194                      638
 ties, routed                                  1,655                    1,655
 setup slack, func, slow                       +0.087 ns (7.24 ns),     +0.075 ns (7.24 ns),
                                               +1.357 ns (8.51 ns)      +1.345 ns (8.51 ns)
 hold slack, worst                             +0.053 ns                +0.077 ns
 ``clk`` register skew (target script)         0.112 ns                 0.140 ns
 ``clk`` skew, sign-off                        0.124 ns                 0.148 ns
 SRAM lead, slow, nominal wires                1.03 to 1.16 ns          1.31 to 1.47 ns
 SRAM lead, fast, the fast view's wires        0.40 to 0.51 ns          0.53 to 0.66 ns
 power, workload, typical corner               60.73 mW at 138.1 MHz,   60.34 mW at 138.1 MHz,
                                               51.72 mW at 117.5 MHz    51.39 mW at 117.5 MHz
 static IR drop, ``VDD`` (of 1.08 V)           2.57 mV (0.238%),        2.60 mV (0.241%),
                                               2.19 mV (0.203%)         2.22 mV (0.205%)
 cycles a tile, workload / 128x16              1,754 / 1,295            1,754 / 1,295
 pins                                          placed anew since 1.2    229 of 235 moved since
                                                                        2.0, same edges
============================================  =======================  =======================

The hold cells rose from 194 to 638, 599 of them from the hold repair at global
route (20 ps of margin), 435 of all reaching scan inputs. The worst hold at
sign-off is +0.077 ns in both modes at the fast corner, from a window fill
register into the scan input of a current-tile SRAM's input register. The
SRAM lead is longer because the register tree's insertion delay grew by 0.26
to 0.29 ns; the sign-off's hold at the capture registers passes at both corners.

Not run
-------

* The kit's density rules, and IR drop with the chip's TopMetal2 feed.
* Scan capture patterns; the scan shift simulation checks shift only.
* DRC and LVS of the placement check's top.
* The fallback build at 8.51 ns: the 7.24 ns build met every figure.
