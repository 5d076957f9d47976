Release 1.0
===========

Run ``release_1_0``, on commit 3d3a44b, in a clean clone with an empty build
folder. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt the block
from the RTL to GDS and the views in 29 minutes, ran the whole sign-off with
the kit's extra DRC rules, and then the views check, the placement check and
the project's own scripts. The make target ended with status 0. The flow gave
the DEF of runs ``signoff_commit_reset`` and ``drc_extra_rules`` byte for
byte. While the whole run was in its DRC, ``signoff run signoff/tnr.toml
--release -j 6`` judged the same build into a folder of its own.

Whole run
---------

The whole run ended::

    PASS  lvs          10 of 10 items passed, 2320 s
    PASS  drc          3 of 3 items passed, 13461 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 74 s
            note: 3 faults are planted only at a release
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tnr: 30 passed; not applicable: frozen, rebuilt, levels, record

Its ``drc`` item reads ``ran 862 KLayout rules``, the main and the extra ones,
with no marker. The slowest extra deck (extra0) took 12,445 s, and the main
rules, in tiles, 1,080 s. With ``--record`` the run compares no figures and
writes runs/signoff.csv instead. The file it wrote equals the committed one.

Release run
-----------

The release run on the same build ended::

    PASS  drc          3 of 3 items passed, 2482 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 476 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tnr: 31 passed; not applicable: frozen, rebuilt, levels

It plants all seven faults and compares the figures with runs/signoff.csv.
The extra rules that it leaves out were checked on the same GDS by the whole
run above.

The project's checks
--------------------

On the same build, run by the make target after the sign-off command:

=====================================  ================================================
 Check                                 Result
=====================================  ================================================
 views, slow and fast                  pass: 67,544 and 67,635 checks, 916 arcs each
                                       within 2% or 10 ps of the block
 placement in an empty top             pass: no overflow, 0 router markers, worst
                                       slack +1.918 / +0.415 ns (slow setup / hold),
                                       +0.128 ns (fast hold)
 scan shift, eight chains              8 passed, 0 failed
 four-state run, RTL and netlist       no unknown control output
 bit slices, one row and 5 um          6,646 scripted cells, 0 faults
 utilization at the floorplan          52.97% (target 53%)
 clk insertion delay, registers        1.295 to 1.434 ns, skew 0.140 ns
 clk insertion delay, SRAM clock pins  0.768 to 0.780 ns, skew 0.012 ns
 cfg_clk insertion delay               0.585 to 0.600 ns, skew 0.015 ns
=====================================  ================================================

The placement check printed::

    place-top: PASS die 3870.24 x 1363.32 um, u_tnr R0 at (50.40, 50.40) um, wire 11781 um, overflow 0, DRC markers 0, slow WNS 1.918 WHS 0.415 ns, fast WNS 3.502 WHS 0.128 ns

Against the run before
----------------------

========================================  =====================  =====================
Figure                                    signoff_commit_reset   release_1_0
========================================  =====================  =====================
cells after synthesis                     71,201                 71,201
setup slack, func, slow                   +0.386 ns              +0.386 ns
hold slack, worst (shift, fast)           +0.060 ns              +0.060 ns
IR drop, worst rail                       0.159% (1.90 mV)       0.159% (1.90 mV)
power                                     86.5 mW                86.5 mW
die area                                  4,758,993 um2          4,758,993 um2
cell area                                 1,472,427 um2          1,472,427 um2
DRC rules run, markers                    590, 0                 862, 0
planted faults caught                     none planted           7 of 7 (release run),
                                                                 4 of 4 (whole run)
coverage, lines / branches                99.8% / 99.2%          99.8% / 99.2%
mutants, all / control                    29 of 30, 15 of 20     29 of 30, 15 of 20
========================================  =====================  =====================

What changed since run ``signoff_commit_reset``: the kit's extra DRC rules
are in every whole run; the faults check runs seven planted faults of the
project's own checks; the views carry the parasitics with which the sign-off
command times the block, the models are written after each corner's
parasitics are read, and the views check and the placement check judge them;
the testbench gained the checks that the verification record lists. The RTL
and the layout did not change.

First attempt
-------------

The same runs were made first on a build of commit 6cfafd8, which has the RTL,
flow, constraints and checks of commit 3d3a44b; the commits between them
changed documents and the pin-list target only. The views of both builds are
equal apart from the date lines of the SPEF and GDS files. The release run
gave ``SIGNOFF PASS tnr: 31 passed`` with 7 of 7 planted faults caught, in
2244 s of DRC, and the project's checks passed with the figures above. The
whole run had passed 27 checks, all but ``drc``, ``goals``, ``faults`` and
``record``, when it was stopped during the extra0 deck, so that attempt has
no verdict. A run of every check but ``drc``, ``faults`` and ``record`` on
that build, with ``--record``, gave ``SIGNOFF PARTIAL tnr: 28 passed`` and
wrote the figures already recorded.

Not run
-------

The kit's density rules (the chip fills the block), the IR drop with the
chip's TopMetal2 feed, DRC and LVS of the placement check's top, and scan
capture patterns.
