Commit and reset rules: sign-off passes
=======================================

Run ``signoff_commit_reset``, on the RTL and flow of commit e0ac97d, rebuilt
from an empty build folder.

Four cases of the design review (R11 to R14) were first written as bench
checks and run on the RTL of commit 8f3fd4a, where they failed::

    BENCH FAIL core_reset_gap: isp_tready went to 0 at 117654.905 ns, 8.410 ns after the last rising edge of its clock
    BENCH FAIL cfg_reset: reg_ack went to 0 at 190133.200 ns, 19.900 ns after the last rising edge of its clock
    output beat 6144 (frame number 3 ...) got e7c60d889eb expected e7b62d84a12 with the new set
    reference of frame 1 read pixels (32, 0) at cycle 4432 before frame 0 wrote them

The first two come from the asynchronous assertion of each reset, which
dropped the handshake outputs between clock edges. The third is a commit
written during a handshake: it was recorded and reloaded the commit set when
the handshake ended, so a ``FLOOR`` write made afterwards without a commit
reached frame 3. The fourth is the frame-buffer DMA of the bench at a width of
64, where the second strip of a frame's first tile carries pixels of the tile
that the block is still blending.

The fixes: both edges of each reset now pass the domain's two-stage
synchronizer, a commit written during a handshake is ignored and sets
``COMMIT`` bit 1, the core acknowledges at the first search with the new set
and reports that frame's number in ``STATUS`` bits 3:2, and ``WMIN`` rose from
64 to 128. The register port gained two flops for the frame number and lost
the recorded-commit logic. The crossing of the frame number is listed as
qualified by the synchronized acknowledge. The four-state run now judges the
control outputs from the eighth clock edge, since a domain enters reset only
on the second edge of its clock.

A first whole run on a build from an empty folder, with ``--record``, gave
``SIGNOFF PASS tnr: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record`` and wrote runs/signoff.csv. A second whole run, ``make
signoff`` from another empty build folder, gave::

    PASS  drc          3 of 3 items passed, 1971 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tnr: 30 passed; not applicable: frozen, rebuilt, levels, faults

========================================  ===================  =====================
Figure                                    signoff_rows_turned  signoff_commit_reset
========================================  ===================  =====================
cells after synthesis                     70,888               71,201
setup slack, func, slow                   +0.162 ns            +0.386 ns
hold slack, worst (shift, fast)           +0.068 ns            +0.060 ns
port skew, clk, slow                      0.096 ns             0.080 ns
clock slew at typical                     66.0 ps              55.8 ps
IR drop, worst rail                       0.155%               0.159% (1.90 mV)
power                                     86.8 mW              86.5 mW
cell area                                 1,450,874 um2        1,472,427 um2
wire length                               5.87 m               5.88 m, 0 router markers
tile_cycles, workload / smallest frame    1,754 / 1,781        1,754 / 1,295
coverage, lines / branches                99.5% / 99.0%        99.8% / 99.2%
mutants, all / control                    29 of 30, 16 of 20   29 of 30, 15 of 20
========================================  ===================  =====================

The smallest frame's figure is now measured on 128x16 frames, whose one tile
row is half padding, where it was measured on 64x64 frames before. The new
surviving mutant keeps the copy flag set at the acknowledge, and the flag then
clears when the request falls, before any new request can arrive.

Not checked: the kit's extra DRC rules and metal density, and the chip's
TopMetal2 feed in the IR drop, as in the earlier runs.

The project's own checks (``make signoff-scripts``) on the same routed block:

=====================================  ================================================
 Check                                 Result
=====================================  ================================================
 scan shift, eight chains              8 passed, 0 failed
 four-state run, RTL and netlist       no unknown control output
 bit slices, one row and 5 um          0 faults
 utilization at the floorplan          52.97% (target 53%)
 clk insertion delay, registers        1.295 to 1.434 ns, skew 0.140 ns
 clk insertion delay, SRAM clock pins  0.768 to 0.780 ns, skew 0.012 ns
 cfg_clk insertion delay               0.585 to 0.600 ns, skew 0.015 ns
=====================================  ================================================
