Integration notes
=================

The block ``tnr`` is delivered as a hard macro for the camera processor's top
level. ``make views`` writes the hand-off views to ``build/flow/views``.

Views
-----

=====================  ====================================================================
 File                  Content
=====================  ====================================================================
 ``tnr.gds``           layout, with the kit's cell and SRAM layouts merged in
 ``tnr.lef``           abstract: outline, pins, obstructions on Metal1 to Metal5 and
                       TopMetal1
 ``tnr.v``             routed netlist, scan chains stitched
 ``tnr_scan.tsv``      scan order: chain, position, flop, clock
 ``tnr_slow.lib``      timing model at 1.08 V, 125 C
 ``tnr_fast.lib``      timing model at 1.32 V, -40 C
 ``tnr_slow.spef``,    parasitics of the routed block
 ``tnr_fast.spef``
 ``tnr_func.sdc``,     the block's constraints in functional and scan-shift mode
 ``tnr_shift.sdc``
=====================  ====================================================================

Each timing model is written in a session of its own, from constraints without
a driving cell on the clock ports, so that the fast model carries the fast
corner's clock-to-output. The models leave out the one-period bounds on the
crossings between ``clk`` and ``cfg_clk``, which the top must keep as the
block's constraints state them. The slow and fast parasitics come from one
nominal extraction, scaled by 1.12 and 0.88 for the slow and fast corners.

Placement at the top
--------------------

The block is 3,769.44 x 1,262.52 um with its long edges north and south.
The ISP stream pins stand on the north edge above the stream gap, the DMA
stream pins and ``clk`` on the south edge below it, and the register port and
scan pins on the west edge. The ISP front end's output flops should abut the
north pins, since the ISP budget is 3.0 ns of the 8.51 ns period. The DMA
streams allow 3.8 ns for a fabric channel.

Power
-----

``VDD`` and ``VSS`` are TopMetal1 straps running north to south over the whole
block, 49 pin shapes each. The top feeds them from TopMetal2, which the block
leaves free. The block's own static drop is 0.16% of 1.08 V on the worse rail
with every TopMetal1 pin held at the supply, which leaves the rest of the 3%
budget for the chip's grid above. The block draws about 86 mW on the workload
at 117.5 MHz (typical corner).

Clocks and resets
-----------------

``clk`` drives a tree with about 1.4 ns of insertion delay at the slow corner
to the registers. The SRAM clock pins have their own branch and are clocked
about 0.6 ns earlier, which the read path needs. ``cfg_clk`` has about 0.6 ns
of insertion delay. The port budgets count from the mean clock arrival at the
registers, so the top's timing of the stream ports should use the timing
models, which include it.

``rst_n`` and ``cfg_rst_n`` may come from any source, since both edges of
each pass a two-stage synchronizer in its own domain. Each clock must
therefore run while its reset is asserted, for at least three cycles, and a
domain enters and leaves reset on the second rising edge of its clock after
the reset port changes. In scan shift, ``scan_mode`` bypasses those
synchronizers and ``scan_en`` opens every clock gate. Both are 0 in
functional mode.

Frame-buffer DMA
----------------

The DMA must serve the reference stream from the frame buffer as it stands
and never hold it back to wait for output tiles, or the block and the DMA can
wait for each other after a core reset. Reading at most 256 beats ahead of the
beat that the block takes keeps every read behind the output of the previous
frame at every legal frame size. The interface description gives the rule.

Scan
----

There are eight chains. Chains 0 to 6 (1,644 to 1,647 flops) run on ``clk``,
chain 7 (513 flops) on ``cfg_clk``. Each shifts from ``scan_in[i]`` to
``scan_out[i]`` at 25 MHz with ``scan_mode`` and ``scan_en`` at 1. The scan
order is in ``tnr_scan.tsv``. Capture patterns were not generated.

Caveats
-------

* The kit's extra DRC rules and its density rules were not run on the block.
* The IR drop assumes ideal supplies on the TopMetal1 pins.
* The equivalence of the routed netlist with the RTL rests, for 433 of 38,448
  compare points in the chroma blend lanes' products, on 20,000 random cycles
  rather than a proof.
