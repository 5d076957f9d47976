Clock tree with a root buffer distance
======================================

Run ``cts_first``, on the RTL as it stood before commit 8f3fd4a.

The first tree used ``-sink_clustering_size 8 -distance_between_buffers 160 -max_skew 0.15``, as the
stock IHP flow does. The register tree of ``clk`` came out 26 to 29 levels deep::

    [INFO CTS-0102]  Path depth 26 - 29
    [INFO CTS-0901]  Latency 2598.4 - 2696.9 ps, skew 98.5 ps, largest slew at a register 85.6 ps

Without the buffer distance (the tool picks its own spacing, and IHP's fanout limit of 8 still binds the
leaves through the cluster size) the same netlist gave::

    [INFO CTS-0102]  Path depth 8 - 9
    [INFO CTS-0901]  Latency 1561.0 - 1637.6 ps, skew 76.6 ps, largest slew at a register 86.2 ps

===================  ===============  ===============
Figure               distance 160 um  no distance
===================  ===============  ===============
clk insertion delay  2.60 to 2.70 ns  1.56 to 1.64 ns
clk tree depth       26 to 29         8 to 9
clock buffers (clk)  2,128            2,619
===================  ===============  ===============

The SRAM clock pins are taken off the register tree before it is built and get their own tree from a root
buffer beside the ``clk`` pin (``clk_macro``, eight sinks, four levels, about 0.64 ns). The SRAMs are therefore
clocked about 0.9 ns before the registers, which the read path gains and the SRAM input hold needs.
