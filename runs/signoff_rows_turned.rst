Rows turned over: sign-off passes
=================================

Run ``signoff_rows_turned``, on the RTL of commit 8f3fd4a and the flow of commit d5cbf18, rebuilt from an empty build folder.

With every row turned over, ``make signoff`` rebuilt the block from synthesis to GDS in four minutes and
the whole run gave::

    PASS  drc          3 of 3 items passed, 2242 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tnr: 30 passed; not applicable: frozen, rebuilt, levels, faults

========================================  ===================  ======================================
Figure                                    signoff_corner_rows  signoff_rows_turned
========================================  ===================  ======================================
KLayout DRC markers                       8 (NW.b1)            0
setup slack, func, slow                   +0.352 ns            +0.162 ns
hold slack, worst (func and shift, fast)  +0.060 ns            +0.068 ns
clk insertion delay (tree builder)        1.54 to 1.60 ns      1.65 to 1.74 ns
hold buffers at the clock tree            1,111                1,308
port skew, clk, slow                      0.095 ns             0.096 ns (limit 0.5)
clock slew at typical                     54.6 ps              66.0 ps (limit 150)
IR drop, worst rail                       0.156%               0.155% (1.86 mV; limit 3%)
power                                     88.0 mW              86.8 mW
cell area                                 1,466,100 um2        1,450,874 um2, 56.2% of the core
wire length, vias                         5.89 m               5.87 m, 685,612 vias, 0 router markers
========================================  ===================  ======================================

Setup lost 0.19 ns with the turned rows (the worst path is still the chroma blend k-table path into
``gen_lane[*].u_lane.strength_q``); the flow's own figures were +0.375 ns at the route and ECO stages.
runs/signoff.csv holds the row that signoff_gap_halo recorded; this run's figures lie within its 2%.

Not checked: the kit's extra DRC rules (``[decks] extra_rules = false``, as a release of this size runs
them) and metal density; IR drop is static with ideal supplies on the 49 TopMetal1 pins of each net, so it
leaves out the chip's TopMetal2 feed. The floorplan check on final.def passed with 0 faults.

The project's own checks (``make signoff-scripts``) on the same routed block:

=====================================  ================================================
 Check                                 Result
=====================================  ================================================
 scan shift, eight chains              8 passed, 0 failed
 four-state run, RTL and netlist       no unknown control output
 bit slices, one row and 5 um          0 faults
 utilization at the floorplan          52.96% (target 53%)
 clk insertion delay, registers        1.630 to 1.788 ns, skew 0.159 ns
 clk insertion delay, SRAM clock pins  0.764 to 0.768 ns, skew 0.004 ns
 cfg_clk insertion delay               0.784 to 0.801 ns, skew 0.016 ns
=====================================  ================================================

The clock figures are at the slow corner with extracted parasitics and no
derate.

A second whole run on the same build, with ``--record``, wrote runs/signoff.csv
from this layout and gave ``SIGNOFF PASS tnr: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record`` (a recording run does not judge the
record).
