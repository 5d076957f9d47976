Integration notes
=================

The block ``tnr`` is delivered as a hard macro for the camera processor's top
level. ``make views`` writes its views to ``build/flow/views`` and checks them
against each other and against the routed block. These notes describe release
2.1 (commit 68da62c), the block as now delivered. Its measured figures come
from run ``release_2_1``, ``make signoff`` on that commit in a clean clone
with an empty build folder. Where release 2.1's figure is not given, the older
one still stands and is marked with its release and run, as for the
TopMetal2 feed of the placement check.

Changes by release
------------------

Release 2.1
~~~~~~~~~~~

Release 2.1 repairs three faults of release 2.0's RTL: the blend of a padded
tile row now waits for the window lines that it reads when the reference
stream trails the block, a commit written while the core is held in reset is
taken, and a ``COMMIT`` write held across a register reset no longer loads the
commit set. The interface, sections Commit, Core reset alone and Register
reset alone, and the specification, section Tile schedule, give the rules.
With every stream ready the block takes the same cycles as before, and every
output beat of release 2.0's cases is unchanged. Each blend lane also takes a
copy of the mix's group select, which changes no cycle.

The block was built again by the flow, at 7.24 ns, and is signed off under
``tnr_138`` and ``tnr`` on one build as before. Outline, supplies, clocks,
modes, constraints and port budgets are release 2.0's. Every pin keeps its
edge and its set of layers, but the abstract is not pin-compatible with
release 2.0: 229 of the 235 signal pins moved along their edge and 57 changed
between Metal2 and Metal4 or back. The top must route to the pins again from
the new abstract and time every port again with the new models.

==========================================  ========================  ========================
 Figure                                     Release 2.0               Release 2.1
==========================================  ========================  ========================
 Utilization at the floorplan               53.19%                    53.24%
 Flops / clock gates                        12,109 / 344              12,148 / 344
 Placed cells, sign-off count               62,700                    62,735
 Standard-cell area, routed                 1,250,252 um2             1,253,613 um2
 Hold cells, routed                         194                       638
 Power, workload, typical corner            60.7 mW at 138.1 MHz,     60.3 mW at 138.1 MHz,
                                            51.7 mW at 117.5 MHz      51.4 mW at 117.5 MHz
 ``clk`` insertion delay, registers         1.857 to 1.969 ns         2.121 to 2.261 ns
 ``clk`` skew, registers                    0.112 ns                  0.140 ns
 ``clk`` insertion delay, SRAM clock pins   0.812 to 0.831 ns         0.787 to 0.809 ns
 ``cfg_clk`` insertion delay, registers     1.003 to 1.044 ns         1.081 to 1.118 ns
 ``cfg_clk`` skew, registers                0.040 ns                  0.037 ns
 ``clk`` mean register arrival, sign-off    1.988 ns                  2.288 ns
 ``clk`` port skew, sign-off                0.062 ns                  0.073 ns
 ``scan_en`` setup in the models, slow /    12.76 / 5.03 ns           10.65 / 3.99 ns
 fast
 Highest input antenna ratio of the         163.9 (``reg_wdata[4]``)  195.5 (``reg_wdata[8]``)
 block's own wiring
==========================================  ========================  ========================

Release 2.0
~~~~~~~~~~~

Release 2.0 implements the block again from its RTL, which now holds the frame
SAD unit, with ``clk`` at 7.24 ns. One layout serves two chips: the 720p75
chip with ``clk`` at 138.1 MHz (7.24 ns) and the 720p60 chip at 117.5 MHz
(8.51 ns). The same build is judged by the sign-off twice, at 7.24 ns under
the configuration ``tnr_138`` and at 8.51 ns under the configuration ``tnr``.
Function, cycle timing, ports and modes are release 1.2's. The register port
and the ``cfg_clk`` domain keep their period of 20 ns.

One set of views serves both chips. The Liberty models carry the block's own
timing and hold no period. The hand-off constraints ``tnr_func.sdc`` take the
``clk`` period from ``CLK_PERIOD_NS`` in the environment, which is 7.24 ns
when it is not set. A top that builds the 117.5 MHz chip sets it to 8.51.

The external delays of the ports stay as released in nanoseconds. Because
the port budgets count from the mean register arrival, the inner budget of
each port on ``clk`` shrinks by the full 1.27 ns at 7.24 ns, and at 8.51 ns it
is as released. The budgets below are given before the 0.25 ns setup
uncertainty:

================================  ==============  =============  =============
 Ports                            External delay  Inner budget,  Inner budget,
                                                  8.51 ns        7.24 ns
================================  ==============  =============  =============
 ISP stream                       3.0 ns          5.51 ns        4.24 ns
 DMA streams                      3.8 ns          4.71 ns        3.44 ns
 Register port (``cfg_clk``)      9.0 ns          11.0 ns        11.0 ns
================================  ==============  =============  =============

The outline is release 1.2's (die 3,627.84 x 1,217.16 um, core 3,621.12 x
1,209.60 um). The new netlist fills the core to 53.19% at the floorplan,
within the floorplan check's half point of the starting utilization, so the
outline was kept. Every pin keeps its edge and its set of layers, but the
abstract is not pin-compatible with release 1.2. The pins are placed anew
along the same edge segments (the ISP pins north above the stream gap, the DMA
pins with ``clk`` and ``rst_n`` south below it, and the register port and scan
pins west at the channel's height), in an order that follows the new
netlist. Of the 235 signal pins, 219 moved along their edge, and 62 stream
pins changed between Metal2 and Metal4. The top must route to the block's
pins again from the new abstract. Release 2.0's pin list is doc/tnr_pins.rst
as committed at 9ef8765. A build that
kept release 1.2's pin places missed setup at 7.24 ns and the clock skew
target, so the pins were not kept (run ``release_2_0``, Attempts that failed).

For the top, the figures change as follows. The insertion delays and the
register skews are the target script's, at the slow corner with nominal
extraction and no derate.

==========================================  ========================  ========================
 Figure                                     Release 1.2               Release 2.0
==========================================  ========================  ========================
 ``clk`` period                             8.51 ns                   7.24 ns and 8.51 ns
 Utilization at the floorplan               52.89%                    53.19%
 Flops / clock gates                        12,109 / 344              12,109 / 344
 Scan chains                                eight, 12,109 flops       eight, 12,109 flops
 Placed cells, sign-off count               64,098                    62,700
 Standard-cell area, routed                 1,258,983 um2             1,250,252 um2
 Hold cells, routed                         4,320                     194
 Power, workload, typical corner            51.9 mW at 117.5 MHz      60.7 mW at 138.1 MHz,
                                                                      51.7 mW at 117.5 MHz
 ``clk`` insertion delay, registers         1.588 to 1.807 ns         1.857 to 1.969 ns
 ``clk`` skew, registers                    0.219 ns                  0.112 ns
 ``clk`` insertion delay, SRAM clock pins   0.753 to 0.776 ns         0.812 to 0.831 ns
                                            (release 1.1)
 ``cfg_clk`` insertion delay, registers     1.067 to 1.110 ns         1.003 to 1.044 ns
 ``cfg_clk`` skew, registers                0.043 ns                  0.040 ns
 ``clk`` mean register arrival, sign-off    1.821 ns (release 1.1)    1.988 ns
 ``clk`` port skew, sign-off                0.124 ns                  0.062 ns
==========================================  ========================  ========================

The hold cells fell because hold is now repaired on each corner's own
parasitics without a margin over the 0.05 ns uncertainty, and because the
longer SRAM clock lead (see `Clocks`_) meets the hold of the SRAM inputs.

Release 1.2
~~~~~~~~~~~

Release 1.2 added the read-only register ``FSAD`` at 0x22, the sum of the
winning SADs of the last complete frame (see the interface, section Frame SAD
statistic). It was made as an ECO on release 1.1's routed block and moved,
resized or removed no existing cell (see the specification, section Release
1.2). Pins, outline, the abstract, clocks, supplies and the timing of the
stream ports did not change. The constraints did not change either, because
the new crossing between ``clk`` and ``cfg_clk`` fell under the bounds that
they already set.

The top had to take the new views and time the register port again with them.
The added read term lay on the path from ``reg_addr`` through the read
selection into the read data register, so the register port's arcs changed.
The block's sign-off held them to the port's 9 ns budget, but not to release
1.1's figures (see the design review, W3). The stream ports' arcs stayed
within 2% or 10 ps of release 1.1's, which the ECO's own target check
compared in run ``release_1_2``, with the register port's arcs reported apart
and held to the port's budget.

=============================================  ========================  ==================================
 Figure                                        Release 1.1               Release 1.2
=============================================  ========================  ==================================
 Flops / clock gates                           12,008 / 341              12,109 / 344
 Cells besides fill, routed                    63,307                    64,106
 Standard-cell area, routed                    1,245,413 um2             1,258,983 um2
 Power, workload, typical corner               51.8 mW                   51.9 mW
 Stream ports' arcs, widest change                                       0.4 ps slow,
                                                                         0.1 ps fast
 Register port's arcs, widest change                                     0.70 ns slow,
                                                                         0.22 ns fast
 Scan chain lengths, chains 0 to 6 / chain 7   1,641 to 1,643 / 514      1,642 to 1,666 / 550
=============================================  ========================  ==================================

Release 1.1
~~~~~~~~~~~

Release 1.1 has the same ports as release 1.0, and every pin keeps its name,
direction and edge. The block is smaller because groups of flops that load
under one enable are now clocked through clock gates inside the block, and
tied pins share their tie cells. For the top, the changes are:

=======================================  ========================  ========================
 Figure                                  Release 1.0               Release 1.1
=======================================  ========================  ========================
 Outline                                 3,769.44 x 1,262.52 um    3,627.84 x 1,217.16 um
 Supply pins, ``VDD`` and ``VSS``        49 and 49                 47 and 48
 Power, workload, typical corner         86.5 mW                   51.8 mW
 Clock gates inside the block            24                        341
 ``clk`` insertion delay, slow model     0.792 to 1.518 ns         0.782 to 1.893 ns
 ``clk`` insertion delay, fast model     0.361 to 0.677 ns         0.364 to 0.828 ns
 ``clk`` mean arrival, slow corner       about 1.37 ns             1.821 ns
 ``scan_en`` setup to ``clk``, slow      19.0 ns                   10.0 ns
=======================================  ========================  ========================

The pins moved with the outline. The stream pins now lie between x 1,793.76
and 1,833.12 um. Sixty-eight of them changed between Metal2 and Metal4, so a
top that reuses its release 1.0 wiring must take the pin list of this release.

The test enable of every clock gate is ``scan_en``, so ``scan_en`` at 1 opens
them all. In functional mode ``scan_en`` is 0 and each gate follows its own
enable, which needs nothing from the top. The registers behind the gates have
a longer insertion delay than in release 1.0, and the top's flops at the
stream ports must be balanced against the new arrival (see `Clocks`_).

Release 1.1's routed ECO repairs hold to 0.08 ns on every endpoint in the
flow's nominal extraction. The margin covers a gap of 17 ps that was seen on
one SRAM mask input (``A_BM[23]`` of a current-tile SRAM), where the sign-off's
fast corner, with its minimum RC, read +0.043 ns and the flow's extraction
+0.060 ns. The repair added 2,068 hold cells, 4,320 in all, and the top
inherits them in the block's area and power. Release 1.2 kept them, because
its ECO did not change the frozen layout.

Views
-----

=====================  ====================================================================
 File                  Content
=====================  ====================================================================
 ``tnr.gds``           layout, with the kit's cell and SRAM layouts merged in
 ``tnr.lef``           abstract: outline, pins with their antenna figures, obstructions on
                       Metal1 to Metal5 and TopMetal1 over the whole outline
 ``tnr.v``             routed netlist, scan chains stitched
 ``tnr_scan.tsv``      scan order: chain, position, flop, clock
 ``tnr_slow.lib``      timing model at 1.08 V, 125 C
 ``tnr_fast.lib``      timing model at 1.32 V, -40 C
 ``tnr_slow.spef``,    parasitics of the routed block at the slow and fast corners
 ``tnr_fast.spef``
 ``tnr_func.sdc``,     the block's constraints in functional and scan-shift mode, with the
 ``tnr_shift.sdc``     ``clk`` period of ``tnr_func.sdc`` taken from ``CLK_PERIOD_NS``
=====================  ====================================================================

Each timing model is written in a session of its own, with that corner's
parasitics loaded, so that the fast model carries the fast corner's
clock-to-output. A model holds the block's own timing at its corner without
a clock period, derates, clock uncertainty or driving cells, which the top
adds with its own constraints, so the same models serve the 138.1 MHz and the
117.5 MHz chip. Each model covers both modes: ``scan_en``, ``scan_mode``,
``rst_n`` and ``cfg_rst_n`` have setup and hold arcs, and the top's case
analysis switches off those that a mode does not use. The area of each model
is the outline.

Both parasitics files come from one extraction with the kit's rules and the
technology LEF's via resistance. The slow file states its capacitance in units
of 1.12 pF and the fast file in units of 0.88 pF, with resistance nominal.
These are the parasitics with which the sign-off command times the block. Its
own extraction uses the same rules and via resistance and writes the same
capacitance units for the two corners, and its log says why::

    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

The views check (``make check-views``, run by ``make views`` and ``make
signoff``) holds the views to each other and to the routed block: the same
pin names and directions in the netlist, the abstract, both models and the GDS
labels; one outline in the abstract, the GDS and the models' area; every pin
on its planned edge and layer; obstructions on Metal1 to Metal5 and nothing on
TopMetal2; every pin's antenna figures recomputed from the routed nets; each
model's setup, hold and clock-to-output arcs within 2% or 10 ps of the routed
block's own timing at that corner; and the scan order traced through the
delivered netlist. In run ``release_2_1`` it passed at both corners, with
916 arcs compared at each (68,131 checks in all at the slow corner and
68,222 at the fast).

Outline and placement
---------------------

The block is 3,627.84 x 1,217.16 um, release 1.2's outline, with its long
edges north and south, and is placed R0. The ISP stream pins then face north,
the DMA stream pins and ``clk`` south, and the register port and scan pins
west. The core stands 3.36 um inside the outline on the west and east and
3.78 um on the north and south. The ISP front end's output flops should abut
the north pins, since the ISP budget is 3.0 ns of the ``clk`` period and the
block's share of the period shrank at 7.24 ns. The DMA streams allow 3.8 ns
for a fabric channel.

The placement check (``make place-top``) places the block as delivered in an
empty top, 3,728.64 x 1,317.96 um, with its origin at (50.40, 50.40) um, and
routes each signal pin to a top pin on the facing die edge. The origin is a
multiple of the 0.48 um and 0.42 um track pitches, so the block's pins fall on
the top's Metal1 to Metal5 tracks. Any placement on those tracks keeps that
property. The block's abstract obstructs Metal1 to Metal5 and TopMetal1 over
its whole outline, so the top may route only TopMetal2 over it.

The check then times the top at each corner, a corner a session, from the
models and the block's own constraints on the top's pins, with ideal clocks
at the top. In run ``release_2_1``, with release 2.1's views and pins, a
channel of 50.4 um on every side was enough, with no global-route overflow, no
router marker and no antenna violation, and the 235 nets took 11,694 um of
wire, the longest 50.7 um. At 7.24 ns the worst slacks were +1.298 ns for
setup and +0.402 ns for hold at the slow corner, and +2.567 ns for setup and
+0.170 ns for hold at the fast corner, with no buffer in the top. With release
2.0's models they had been +1.469 ns, +0.409 ns, +2.597 ns and +0.147 ns (run
``release_2_0``).
These figures show that the wires from the die edge to the block's pins cost
little. They are not a tight check of the port budgets, because the top's
timer takes the models' clock-tree delay at the block's clock pin rather than
the arrival at each port register. The block's sign-off holds the port
budgets.

Pins
----

All 235 signal pins are 0.2 x 0.72 um (0.72 x 0.2 um on the west edge) and
stand on the outline. Their places are release 2.1's, placed anew since
release 2.0 (see `Release 2.1`_).

==========================  ======  ================  ==============================
 Interface                  Edge    Layers            Position (um)
==========================  ======  ================  ==============================
 current-tile stream        north   Metal2, Metal4    x 1,793.76 to 1,833.12
 reference window stream    south   Metal2, Metal4    x 1,793.76 to 1,823.04
 denoised tile stream       south   Metal2, Metal4    x 1,811.52 to 1,833.12
 ``clk``, ``rst_n``         south   Metal4            x 1,794.72 and 1,794.24
 register port              west    Metal3            y 218.82 to 1,001.70
 scan                       west    Metal3            y 215.46 to 644.28
==========================  ======  ================  ==============================

The pin list gives every pin's edge, layer and centre. It is generated from
the abstract of run ``release_2_1`` by ``scripts/pin_list.py`` (``make
pin-list``):

.. include:: tnr_pins.rst

Supplies
--------

``VDD`` and ``VSS`` are TopMetal1 straps running north to south over the
whole core, 3.0 um wide and 75.6 um apart within a net. ``VDD`` has 47 pin
shapes and ``VSS`` 48. Each ``VDD`` strap has a ``VSS`` strap 12 um to its
west, and the extra ``VSS`` strap stands near the east edge, at x 3,622.28 um.
The grid is release 1.2's, on the same outline. The top feeds it from
TopMetal2, which the block leaves free. The placement check of run
``release_1_1`` did so with east-west TopMetal2 straps 5.0 um wide, ``VDD``
and ``VSS`` alternating every 37.8 um, each crossing joined by two TopVia2
cuts of 0.9 um at a 1.96 um pitch (752 vias on ``VDD`` and 768 on ``VSS``),
and fed every pin of both nets.

On the workload at the typical corner the block draws 60.34 mW at 138.1 MHz
and 51.39 mW at 117.5 MHz (run ``release_2_1``), in the sign-off's grouping:

========================  ====================  ====================
 Group                    138.1 MHz             117.5 MHz
========================  ====================  ====================
 clock network            9.97 mW               8.51 mW
 sequential               21.27 mW              18.11 mW
 combinational            7.94 mW               6.76 mW
 SRAMs                    21.15 mW              18.01 mW
 leakage                  0.02 mW               0.02 mW
 total                    60.34 mW              51.39 mW
========================  ====================  ====================

At 138.1 MHz that is about 51 mA on each rail at 1.2 V, or about 1.1 mA for
each TopMetal1 pin. The activity comes from a simulation without cell delays,
so glitch power is not included. The specification limits the static drop to
3% of 1.08 V (32 mV) on each rail. The block's own drop, with every TopMetal1
pin held at the supply, is 2.60 mV on ``VDD`` at 138.1 MHz and 2.22 mV at
117.5 MHz, 0.241% and 0.205% of 1.08 V (run ``release_2_1``). Release 2.0's
was 2.57 mV (0.238%) and 2.19 mV (0.203%), and release 1.2's 1.80 mV (0.167%)
at 117.5 MHz. The sign-off measures the drop at the typical corner and holds it
to 2.7% of that corner's 1.2 V, which is the same 32.4 mV. The rest of the
32 mV is the chip's, for its grid down to the TopMetal1 pins.

Clocks
------

The ``clk`` tree starts at the port buffer. Two lead buffers (sg13g2_buf_8)
follow it ahead of the register tree's root. The SRAM clock pins have a
branch of their own, which starts at a root buffer (sg13g2_buf_16) beside the
``clk`` pin and does not pass the lead buffers. The SRAM clock therefore
reaches the macros 1.31 to 1.47 ns ahead of their pin registers at the slow
corner with nominal wires (1.37 to 1.55 ns on the slow view's parasitics, and
0.53 to 0.66 ns at the fast corner). The read path and the hold at the SRAM
inputs need that lead. ``cfg_clk`` has a small tree on the west.

The block holds 344 clock gates (sg13g2_slgcp_1), one for each group of eight
or more flops of one domain that loads under one enable. Each gate is a sink
of its clock's tree and drives a small branch of its own, and the trees are
balanced to the flops behind the gates. The routed clock trees are evened out
on the extracted wires before the last hold repair. At the slow corner, with
nominal extraction and no derate, the trees give (run ``release_2_1``):

=============  ===================  ========================  ===========
 Clock         Sinks                Insertion delay (ns)      Skew (ns)
=============  ===================  ========================  ===========
 ``clk``       registers            2.121 to 2.261            0.140
 ``clk``       SRAM clock pins (8)  0.787 to 0.809
 ``cfg_clk``   registers            1.081 to 1.118            0.037
=============  ===================  ========================  ===========

The top sees the block's clock arrival through the Liberty models, as
before. They give the insertion delay of each clock (rising edge, with an
ideal edge at the clock pin) on the delivered parasitics, whose slow
capacitance is 1.12 times the nominal, so their slow figures lie above those
of the table.

The block's port budgets count from the mean clock arrival at its registers,
which the sign-off command puts at 2.288 ns on ``clk`` (its figure
``clock_latency_ns``), with a port skew of 0.073 ns. The top should balance
its own flops at the stream ports against that arrival. ``clk`` and
``cfg_clk`` are asynchronous, and neither tree needs balancing against the
other.

Resets
------

``rst_n`` and ``cfg_rst_n`` may come from any source, since both edges of
each pass a two-stage synchronizer in its own domain. Each clock must
therefore run while its reset is asserted, for at least three cycles, and a
domain enters and leaves reset on the second rising edge of its clock after
the reset port changes. In scan shift, ``scan_mode`` bypasses those
synchronizers and ``scan_en`` opens every clock gate. Both are 0 in
functional mode.

Constraints and exceptions
--------------------------

``tnr_func.sdc`` and ``tnr_shift.sdc`` are the block's constraints. They set
the port delays from the mean clock arrival at the block's registers with the
sign-off command's helper ``at_mean_arrival``, so a top that reads them flat
needs the same helper. The models leave out the bounds on the crossings
between ``clk`` and ``cfg_clk``, because those paths start and end inside the
block. The top must keep them as the block's constraints state them:

* in functional mode every path from one clock's registers to the other's is
  bounded to one ``clk`` period (``CLK_PERIOD_NS``) with clock latency ignored
  (``set_max_delay -ignore_clock_latency``) and has no hold check;
* in scan shift the same paths are bounded to the 40 ns period;
* the same bound of one ``clk`` period, with no hold check, applies from
  ``rst_n`` and ``cfg_rst_n`` to their synchronizers.

The block's sign-off holds these bounds. A flat run of the top must read the
block's constraints for these paths and must not put the two clocks in one
clock group.

The block's own worst slacks at sign-off, with its extracted parasitics and
5% OCV, are given in ns. Release 2.1's come from run ``release_2_1``, at
7.24 ns under ``tnr_138`` unless marked; the hold slacks under ``tnr`` at
8.51 ns are the same:

===================  ======================================  ==========================================
 Slack               Release 2.0                             Release 2.1
===================  ======================================  ==========================================
 setup, func, slow   +0.087 at 7.24 ns, +1.357 at 8.51 ns    +0.075 at 7.24 ns, +1.345 at 8.51 ns
 setup, func, fast   +2.257 at 7.24 ns                       +2.075 at 7.24 ns
 setup, shift, slow  +24.039                                 +23.792
 setup, shift, fast  +27.577                                 +27.495
 hold, func, slow    +0.219                                  +0.200
 hold, func, fast    +0.064                                  +0.077
 hold, shift, slow   +0.178                                  +0.171
 hold, shift, fast   +0.053 (``cfg_rst_n`` into its          +0.077 (a window fill register into the
                     synchronizer)                           scan input of a current-tile SRAM's input
                                                             register)
===================  ======================================  ==========================================

The worst setup path at 7.24 ns runs from the luma extractor's run tag
(``u_luma_extract.run_tag_q``) into a luma blend lane's ``product_q``
register.

Frame-buffer DMA
----------------

The DMA writes each frame's output into a buffer other than the one that it
reads that frame's reference from. It must serve the reference stream from the
frame buffer as it stands and never hold it back to wait for output tiles, or the block and the DMA can
wait for each other after a core reset. Reading at most 256 beats ahead of the
beat that the block takes keeps every read behind the output of the previous
frame at every legal frame size. The interface description gives the rule.

Scan
----

There are eight chains with 12,148 flops in all. Chains 0 to 6 run on ``clk``
and chain 7 on ``cfg_clk``. Each shifts from ``scan_in[i]`` to
``scan_out[i]`` at 25 MHz with ``scan_mode`` and ``scan_en`` at 1, one bit a
rising edge of the chain's clock. ``scan_en`` is the test enable of all 344
clock gates as well as the shift select of the scan flops, so at 1 it opens
every gate and each flop shifts on every edge. In release 2.1's models
``scan_en`` has the largest setup, 10.65 ns before ``clk`` at the slow corner
and 3.99 ns at the fast corner (run ``release_2_1``; release 2.0's models gave
12.76 and 5.03 ns). ``scan_en`` should change only in shift-speed cycles. The scan order is in ``tnr_scan.tsv``. The views check traces every
chain through the delivered netlist, and ``make signoff`` runs a shift
simulation through all eight, which passed in run ``release_2_1``. Capture
patterns were not generated.

Antennas
--------

The abstract gives every input the gate area behind it and every output its
driver's diffusion area. It also gives the block's own metal on each pin's
layers and the cumulative ratio that the block's wiring already reaches. The
top's router must read the abstract as delivered and repair antennas on every
net into the block. Outputs are protected by their drivers. The kit's antenna
deck passes some faults that cross a block edge, so the top's GDS should also
go through a stricter check.

In release 2.1's abstract (run ``release_2_1``, read from the LEF of that
build) the 147 inputs have 0.18 to 0.73 um2 of gate area, and the six that
nothing reads (``isp_tlast``, ``dma_ref_tlast``, ``reg_wdata[14]``,
``reg_wdata[15]``, ``reg_wdata[30]`` and ``reg_wdata[31]``) carry none. The
88 outputs have 0.7086 um2 of diffusion area each. No input has a diode inside
the block. The block's own wiring brings ``reg_wdata[8]`` to a cumulative
ratio of 195.5 of the 200 allowed, and no other input above 70 (``rst_n``
69.8, ``dma_ref_tdata[17]`` 68.6). ``reg_wdata[8]`` needs a diode beside the
pin on the top's side, or a change to a higher layer right at the pin. In
release 2.0 the highest was ``reg_wdata[4]`` at 163.9, with eight inputs
above 100.

Density
-------

The block carries no fill. The chip fills the block's area with its own, so
the kit's density rules are checked on the chip and were not run on the
block: AFil.g to AFil.g3 (Activ), GFil.g (GatPoly), M1.j and M1.k and their
counterparts on Metal2 to Metal5, TM1.c and TM1.d, TM2.c and TM2.d, LBE.i and
the slit rules (Slt.i).

Not run
-------

* The kit's density rules on the block, as above.
* The IR drop with the chip's TopMetal2 feed: the block's figure holds every
  TopMetal1 pin at the supply, and the placement check builds the TopMetal2
  straps but does not analyse their drop.
* DRC and LVS of the placement check's top: only the router's markers were
  read there.
* The sign-off command's equivalence of the routed netlist with the
  synthesized one is proved with ``scan_en`` at 0 only, and leaves out the
  eight ``scan_out`` ports. The views check and the shift simulation cover
  the chains.
