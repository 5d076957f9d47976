Six router markers at the vector-field SRAM pins
================================================

Run ``route_knots``, on the flow as it stood before commit 6671e98.

The first detailed route ended with six markers in two places, the same after a second call, after 20 and
51 rounds::

    [WARNING DRT-9910] 6 violations are left after 51 rounds; this call does not close the route.
    violation type: Short  srcs: net:net34643 net:net588  (680.67, 1066.70) on Metal2
    violation type: Metal Spacing  srcs: net:net757 net:net760  (682.51, 195.62) on Metal3

The nets are hold buffers on ``A_ADDR[2]`` to ``A_ADDR[5]`` and tie cells on ``A_BIST_ADDR[2]`` to
``A_BIST_ADDR[5]`` of both vector-field SRAMs, whose pins stand 0.51 um apart. A TopMetal1 strap crosses both
pin edges at x = 682.82 um, and its full-width stack down to the first rail of the channel (3 um wide on
Metal2 to Metal4, 1.44 um from the pin edge) closed the way out of those pins. Ripping up the marked nets and
routing them again (three rounds) changed nothing. Because the route never closed, the router's own antenna
cure never ran, and check_antennas found 179 nets over the ratio.

Fix: the core grid's Metal1-to-TopMetal1 connection is limited to two cuts (``-max_columns 2``), which
narrows every stack to about 0.7 um. A first attempt removed the stacks near signal pins on the edge rows
(806 vias), but that left each edge rail fed only from the stream gap and the row ends, about 1.5 mm apart,
so it was dropped before routing.
