Release 1.0
===========

Run ``release_1_0``, on the RTL, flow, constraints and checks of commit
6cfafd8, in a clean clone with an empty build folder. ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt the block from the RTL to GDS and the views
and started the whole sign-off with the kit's extra DRC rules. The flow gave
the same DEF as the build of run ``drc_extra_rules``, byte for byte. Three
more runs of the sign-off command judged that same build, each into a folder
of its own:

* ``signoff run signoff/tnr.toml --release``, the release bars;
* ``--only`` every check but ``drc``, ``faults`` and ``record``, with
  ``--record``, which wrote runs/signoff.csv (``SIGNOFF PARTIAL tnr: 28
  passed``; its 15 figures equal those already recorded);
* the views check, the placement check and the project's own scripts, with
  ``AS_BUILT=1`` so that nothing was rebuilt.

The release run ended::

    PASS  drc          3 of 3 items passed, 2244 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 431 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tnr: 31 passed; not applicable: frozen, rebuilt, levels

A release of over 10,000 cells leaves out the kit's extra rules (``ran 590
KLayout rules``). The extra rules were run on this layout in run
``drc_extra_rules``, which passed all 862 rules with no marker.

The whole run had passed 27 checks when these records were written, every
check but ``drc``, ``goals``, ``faults`` and ``record``. Its ``drc`` had run
the main rules and five of the six extra decks with no marker, and the
slowest deck (extra0, 3.5 hours in run ``drc_extra_rules``) was still
running::

    PASS  gatesim      24 of 24 items passed, 1252 s
    PASS  ir           2 of 2 items passed, 1412 s
    PASS  rtl          7 of 7 items passed, 1675 s
    PASS  mutants      2 of 2 items passed, 1754 s
    PASS  lvs          10 of 10 items passed, 2069 s

Its last line is therefore not part of this record.

The views check, the placement check and the project's scripts on the same
build:

=====================================  ================================================
 Check                                 Result
=====================================  ================================================
 views, slow and fast                  pass: 67,544 and 67,635 checks, 916 arcs each
                                       within 2% or 10 ps of the block
 placement in an empty top             pass: no overflow, 0 router markers, 0 antenna
                                       faults, worst slack +1.918 / +0.415 ns (slow
                                       setup / hold), +0.128 ns (fast hold)
 scan shift, eight chains              8 passed, 0 failed
 four-state run, RTL and netlist       no unknown control output
 bit slices, one row and 5 um          6,646 scripted cells, 0 faults
 utilization at the floorplan          52.97% (target 53%)
 clk insertion delay, registers        1.295 to 1.434 ns, skew 0.140 ns
 clk insertion delay, SRAM clock pins  0.768 to 0.780 ns, skew 0.012 ns
 cfg_clk insertion delay               0.585 to 0.600 ns, skew 0.015 ns
=====================================  ================================================

Against the run before:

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
DRC rules run, markers                    590, 0                 862, 0 (run
                                                                 ``drc_extra_rules``)
planted faults caught                     none planted           7 of 7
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

Not run: the kit's density rules (the chip fills the block), the IR drop with
the chip's TopMetal2 feed, DRC and LVS of the placement check's top, and scan
capture patterns.
