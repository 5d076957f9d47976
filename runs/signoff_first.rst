First routed block and whole sign-off
=====================================

Run ``signoff_first``, on the RTL of commit 8f3fd4a and the flow of commit 6671e98 before its row halo in the stream gap.

With the narrowed stacks the route closed in its first call (11 s of detailed routing, 0 markers) and the
router cured its antenna violations itself (check_antennas: 0 nets). The ECO stage found setup and hold
met and one slew or capacitance violation, which one round mended by routing 2 nets again. The GDS merge
took the kit's SRAM layout and the cells' layouts in KLayout, 993,487 instances.

Flow figures at each stage (slow corner setup, fast corner hold, both corners loaded):

===========================  ========  ========  =========  =================================================================
Stage                        WNS (ns)  TNS (ns)  Hold (ns)  Notes
===========================  ========  ========  =========  =================================================================
clock tree, after repair     +0.025    0.000     +0.100     1,280 hold buffers, margin 0.1 ns
global route, before repair                                 322 gcell edges over the adjusted capacity, none over the raw one
global route, after repair   +0.351    0.000     +0.086     margin 0.05 ns
detailed route, extracted    +0.359    0.000     +0.090     0 markers, 0 antenna nets
===========================  ========  ========  =========  =================================================================

``make signoff`` then ran ``signoff run signoff/tnr.toml`` whole (34 minutes, drc the longest at 2,068 s)::

    SIGNOFF FAIL tnr (not signed off): 27 passed; failed: structure, drc, record

=================================  ====================================================================================
Figure                             Value
=================================  ====================================================================================
setup slack, func, slow            +0.316 ns (``u_chroma_blend.x1_group_q[0]`` to ``gen_lane[7].u_lane.strength_q[1]``)
hold slack, all modes and corners  +0.057 ns (shift, fast)
hold slack, func, fast             +0.073 ns
clock slew at typical              54.6 ps (limit 150)
port skew, clk, slow               0.095 ns (limit 0.5)
IR drop, VDD / VSS                 0.156% / 0.15% (1.87 mV; limit 3%)
power                              88.3 mW
cell area                          1,461,771 um2, utilisation 56.4%
wire length                        5.89 m, 674,241 vias, 0 router violations
LVS                                clean, 253,146 instances compared
KLayout DRC                        105 markers
=================================  ====================================================================================

The failures:

- drc, 105 markers, all in the stream gap along the SRAMs' sides (x = 1862 to 1904 um):
  ``NW.b1`` 26, ``NBL.b`` 4, ``NBL.c`` 12, ``NBL.d`` 63. The rows in the gap ran flush with the macros, and cells
  there came within 1.8 um (n-well) and 2.2 to 3.2 um (buried n-layer) of the SRAMs' own wells. Fix: the
  floorplan cuts the rows 5 um short of every macro side (``cut_rows -halo_width_x 5``); the channel rows
  above and below the macros keep their place.
- structure, ``unread_input``: ``dma_ref_tlast``, ``isp_tlast``, ``reg_wdata[14]``, ``reg_wdata[15]``,
  ``reg_wdata[30]``, ``reg_wdata[31]`` are read by nothing in the RTL. This is for the RTL's owners (an
  ``[[allow]]`` entry with the reason, or logic that reads them); it stays in signoff/pending.
- record: runs/signoff.csv had no row yet.

Not run in this session: the project's own sign-off scripts (scan shift, four-state run, slices, targets).
The floorplan check on final.def passed once it followed chains through hold delay cells and took the
stacks' min-area pads on Metal3 as part of their vias (both were faults of the check, not of the layout).

The test cases were regenerated while this run's mutant check was going, and
four of its mutant runs failed because a case file was missing for a moment.
Its mutant figures are therefore void; ``signoff_gap_halo`` repeated the check
on the regenerated cases.
