Metal5 straps across the channel
================================

Run ``pdn_channel_straps``, on the flow as it stood before commit 6671e98.

The previous grid had Metal5 straps only over the SRAMs, because a Metal5 strap in the core grid stopped
pdngen (``PDN-0179 Unable to repair all channels``): Metal5 runs parallel to the Metal1 rails, so pdngen
found every band between two straps to be a channel without a connection above it.

Putting the straps in a second core grid of the same domain (``straps``) avoided that, but at the first offset
the grid shorted (``PDN-0252 The grid shorts to 6750 other shapes``): where a strap lay over a rail of the
other net, that rail's via stack to TopMetal1 met it. Centring each strap on a rail of its own net (offset
two rows less half a strap, spacing five rows less a strap) removed every short, and the core straps now
also cross the SRAM pins, so the SRAM grid keeps only its connections.

The first version also connected the straps to the rails below (Metal1 to Metal5). Global routing then
overflowed on 45,568 gcell edges, against 519 before::

    [WARNING GRT-9014] 45568 gcell edges have more wires than free tracks. Detailed routing has to find their way.

Rail and strap are parallel, so pdngen drew the via stack along the whole strap, on Metal2 to Metal4, and
closed every vertical track across it each 18.9 um. The straps now join TopMetal1 alone; the rails stay fed
by their own stacks to TopMetal1.
