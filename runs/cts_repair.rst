Setup repair behind the tree
============================

Run ``cts_repair``, on the RTL as it stood before commit 8f3fd4a.

With logic kept as synthesized (``repair_timing -setup -skip_pin_swap``), setup after the tree missed on the
chroma blend lanes' k-table paths, from ``u_chroma_blend.x1_group_q[1]`` to
``u_chroma_blend.gen_lane[7].u_lane.strength_q[*]`` (about 45 cells, and a string of inverter pairs that the
repair laid along the 780 um lane row). Three variants on the same placed database:

================================  ========  ========  ============
Variant                           WNS (ns)  TNS (ns)  failing ends
================================  ========  ========  ============
``-skip_pin_swap`` (logic kept)   -0.563    -25.0     83
``-skip_remap`` (pin swaps only)  -0.443    -11.7     80
area per period raised to 10      -0.467    -15.7
pin swaps and cone rebuilding     +0.069    0.000     0
================================  ========  ========  ============

Useful skew (``-useful_skew 0.4``) changed nothing: the tree builder refused it, because moving the lane
registers by the 494 ps needed would also move registers that must keep their time. The stage now repairs
setup with pin swaps and rebuilt cones. The placed netlist that CI proves equal to the RTL is unaffected;
the routed netlist is compared with the synthesized one by sign-off's equiv check.

Hold at the fast corner with a margin of 0.1 ns took about 1,100 buffers, nearly all on SRAM ``A_DIN`` and
``A_BM`` pins (before repair: -0.082 ns, TNS -22.1 ns, 1,089 ends).
