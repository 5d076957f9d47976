Trial at 7.24 ns
================

Run ``grade_trial``, on commit a9f5de5: release 1.2's RTL with the frame SAD
unit in its sources, synthesized and laid out with release 1.1's flow at the
grade's 7.24 ns, before any RTL or layout change for the grade.
``make eco THREADS=8``, then ``make gds views``, then ``signoff run
signoff/tnr_138.toml --only size,placement,routing,power,slack,clocks,electrical,sdc,constrained,exceptions,goals``.

Synthesis reported the clock met by its estimate with 0.01 ns to spare::

    Note: [FLOW-040] 49625 cells, 12109 of them registers, area 2153803.8; the clock of 7.24 ns is met with 0.01 ns to spare, by an estimate of the layout
    Note: [FLOW-046] the latest path runs from u_luma_extract.run_tag_q[2]$_DFF_P_/Q to u_luma_blend.gen_lane[1].u_lane.product_q[15]$_DFF_P_/D

Worst paths
-----------

At legal placement, on global-route parasitics with an ideal clock, the block
missed by 0.564 ns (TNS -52.99 ns), and the stage's ten worst endpoints were
all ``strength_q`` registers of the luma blend lanes. The 40 worst paths of
``clk`` were then read path by path for unit, depth and wire, in a session of
their own on the same placed netlist. That session routed globally again and
read every slack about 1.2 ns lower than the stage did, so its slacks are not
quoted; the cell counts are the netlist's.

==========================================  ==========  =========  ============  =====================
 Endpoints                                  Of the 40   Cells on   Wire delay    Cause
                                                        the path   on the path
==========================================  ==========  =========  ============  =====================
 ``u_luma_blend`` lanes, ``strength_q``     25          32 to 41   57 to 126 ps  logic depth
 ``u_chroma_blend`` lanes, ``strength_q``   7           43 to 53   210 to 266    logic depth
                                                                   ps
 ``u_luma_blend`` lanes, ``product_q``      4           38 to 41   49 to 56 ps   logic depth
 ``u_luma_blend`` and ``u_chroma_blend``    4           22 to 25   48 to 163 ps  logic depth (6 x 11
 lanes, ``scaled_q``                                                             multiplier)
==========================================  ==========  =========  ============  =====================

The strength paths start at ``x1_group_q`` (the group select of the mix) and
run through the 4:1 selection of the predicted and current samples, the
subtraction, the magnitude, the saturation of the table index, the 16:1
selection of the 6-bit table entry and the compare with the block floor:
32 to 53 cells in one cycle of the output mix, outside the turnaround loop.
Wire is 1 to 4% of each path's delay, and no endpoint in the list lies in the
turnaround loop. The first four to six cells of each path buffer the fan-out of
``x1_group_q`` to the eight lanes. These are the paths that release 1.1's cone rebuilding had
closed at 8.51 ns (run ``cts_repair``), and it closed them here as well:

===============================  ========  ========  ==========
 Stage                           WNS (ns)  TNS (ns)  Hold (ns)
===============================  ========  ========  ==========
 legal placement, ideal clock    -0.564    -52.99    -0.704
 clock tree, repaired            -0.055    -0.44     +0.100
 global route, repaired          +0.225    0.000     +0.086
 detailed route (nominal)        +0.280    0.000     +0.048
 routed repair (scaled corners)  +0.097    0.000     +0.003
 sign-off (``tnr_138``)          +0.084    0.000     +0.010
===============================  ========  ========  ==========

Since placement, sizing and buffering recovered every path, no RTL change was
made for the grade, and the schedule of every case stays as in release 1.2.

Sign-off of the trial
---------------------

``tnr_138`` passed size, placement, slack, power (61.4 mW), clocks, sdc,
constrained and exceptions. Electrical failed on one item::

    FAIL  electrical   18 of 19 items passed, 364 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_rst_n

Slew repair had split ``cfg_rst_n``'s net and left the port driving the first
stage of its synchronizer beside a buffer. The routed repair now puts a buffer
behind every input port whose net meets anything but one buffer.

The layout's own targets read, on the routed block with the flow's extraction:

===================================  =======================  ================
 Figure                              Trial                    Target
===================================  =======================  ================
 ``clk`` register skew               0.200 ns                 at most 0.15 ns
 SRAM clock lead at the pin          0.76 to 0.97 ns          at least 0.81 ns
 registers                           (registers 1.536 to      (release 1.1's)
                                     1.736 ns, SRAM clock
                                     pins 0.765 to 0.776 ns)
 Hold cells                          2,473 (2,303 on SRAM     at most 2,500
                                     data and mask pins)
===================================  =======================  ================

The register tree is faster at 7.24 ns than in release 1.1, which shortened
the lead below release 1.1's and put most hold cells on the SRAM data and mask
pins. The skew came from a few gated branches that the tree builder left up to
0.1 ns from the rest. Release 2.0's record gives the fixes.
