First synthesis and placement
=============================

Run ``synthesis_first``, on the RTL as it stood just before commit c11c50b
(the top-level wiring was still being edited) and the flow of commit f1c699b.

The first synthesis of the whole RTL gave the cell area from which the
floorplan derives the outline, and its placement gave the first slack and
congestion at the slow corner.

Synthesis
---------

================================  ============  ============
 Figure                            Plan          Measured
================================  ============  ============
 cells (macros included)           about 31,000  70,004
 registers (scan flops)            about 7,000   11,815
 cell area after scan, A           0.69 mm2      1.2777 mm2
 core, (A + 1.2008) / 0.53         3.57 mm2      4.672 mm2
 core (3:1)                        3.27 x 1.09   3.745 x 1.247 mm
 channel between the macro rows    700 um        864.7 um
 spaces and gap                    10, 40, 10    10, 40, 10 um
 row ends                                        273.6 um each
================================  ============  ============

The synthesized area is 2,306,462 um2 with the eight macros (1,200,819 um2),
so the cells take 1,105,643 um2, and 1,277,750 um2 once every flop has its
scan twin. That is 1.85 times the plan's estimate, mostly in the blend lanes
(3,840 registers and gates in slots) and in 16,127 a22oi cells of wide selections.
The logic cells (buffers and ties aside, 65,102) stay under 1.5 times
the limit of 62,000. The rows of four macros fit with the planned spaces, so
neither fallback of the floorplan was needed.

Placement
---------

At the slow corner (1.08 V, 125 C) with 5% OCV, 0.25 ns of setup
uncertainty, ideal clocks and global-route parasitics, the worst setup slack
in func is +0.060 ns and no endpoint fails. The worst paths end at the
``strength_q`` registers of the luma blend lanes: from ``x1_group_q``
through a ripple carry of eight a21o cells, the k table and the floor compare,
about 40 cells and 7.8 ns. Hold (-0.705 ns) is not repaired before the clock
tree.

================================  ============  ============
 Figure                            Before        After
================================  ============  ============
 worst setup slack                 -3.990 ns     +0.060 ns
 SRAM read path, A_DOUT[52]        -0.214 ns     met
 gcell edges over adjusted cap.    8,275         519
 tracks over adjusted capacity     15,640        743
 utilization                       53.0%         55.8%
================================  ============  ============

Three changes took the figures from the first to the second column. The
placement had no timing repair, and ``repair_timing -setup`` closed the logic
paths. The SRAM Liberty gives ``A_DOUT`` a maximum capacitance of 6.4e-14 pF
(a value in farads), so every read pin was buffered and one read path missed
by 0.214 ns; the flow now reads a copy with 0.064 pF, and the constraints set
the same limit on those pins. The lane registers first filled their slots
row after row, and the lanes' logic had to stand outside them; with the
registers on every other row and a free row after each band of pin
registers, the congestion fell by a factor of twenty. No gcell edge is over
its raw capacity.

Legalization added 12,317 tie cells (one per tied pin: 11,100 reset pins of
flops without a reset and the 1,216 SRAM test pins) and 6,000 buffers,
which took the utilization from 53.0% to 55.8%.

Lane count
----------

``LANES`` stays at 8. Each 16-sample candidate row takes two window reads
whatever the lane count, so 16 lanes would finish a row's differences in one
cycle and then wait for the second read: the search stays at 896 read cycles a
tile and the blend at 640, and no throughput is gained. The cell count is
already above the plan's 31,000 at 8 lanes, so a wider setting would only move
it further away.

Scan and slices
---------------

The 11,815 flops form seven chains of 1,614 to 1,616 on ``clk`` and one of
513 on ``cfg_clk``; each synchronizer's two stages are stitched together.
6,638 cells stand in their scripted slots: 1,552 SRAM pin registers, 1,158
extractor registers, 88 in the SAD lanes and 3,840 in the blend lanes.

Checks
------

The equivalence checker proved the placed netlist equal to the RTL in functional mode
(``scan_en`` at 0) in 20 s; the reference holds x where reads can pass the
end of an array (tnr_search.v:510, tnr_median.v:228 and 229), so any value
is accepted there. ``signoff run --early`` on the placed DEF passed lock,
sdc, constrained and exceptions in both modes. The floorplan check passed
with no fault.

Not run: the clock tree, routing, hold repair, the fast corner and the shift
mode's timing, IR drop and everything after placement.
