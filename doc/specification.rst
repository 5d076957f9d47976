Maipure-TNR specification
=========================

Maipure-TNR is the motion-compensated temporal noise reducer of a 720p60
camera processor. It takes the current frame of 10-bit 4:2:2 video in 32x32
tiles, estimates one integer vector for each 16x16 luma block against the
previous denoised frame by 3D recursive search, predicts every pixel from the
four nearest block vectors, and mixes prediction and input with a strength
that follows their difference. Each denoised tile returns to the frame buffer,
where it becomes the reference of the next frame.

The block is hardened as one level, ``tnr``, on IHP SG13G2 with a core clock
``clk`` of 138.1 MHz (7.24 ns), which also serves the 117.5 MHz (8.51 ns) of the
720p60 chip, and a register clock ``cfg_clk`` of 50 MHz. The
ports, beat formats and registers are given in the interface description. This
document gives the function exactly as the reference model computes it, the
memory organization, the tile schedule with its cycle budget, the floorplan and
the clocking.

Frames, tiles and blocks
------------------------

A frame is ``W`` luma columns by ``H`` lines. ``W`` is a multiple of 32 from
``WMIN`` to 1280 and ``H`` a multiple of 16 from 16 to 720. ``WMIN`` is 128 (see
`Cycle budget`_). The frame is cut into ``TW = W/32`` by ``TH = ceil(H/32)``
tiles, processed in raster order. When ``H`` is an odd multiple of 16, the
bottom tile row holds 16 padded lines, which the ISP sends and the block
returns like any other line.

Chroma is 4:2:2: each line has ``W/2`` Cb and ``W/2`` Cr samples, co-sited with
the even luma columns. Inside the block the two chroma planes are kept
interleaved, Cb at even and Cr at odd positions, so that an interleaved chroma
line has ``W`` samples. The interleaved column of chroma sample ``xc`` of
component ``q`` (0 for Cb, 1 for Cr) is ``2 xc + q``.

The luma frame has ``BW = W/16`` by ``BH = H/16`` blocks of 16x16. Block
``(bx, by)`` covers columns ``16 bx`` to ``16 bx + 15`` and lines ``16 by`` to
``16 by + 15``. Tile ``(tx, ty)`` holds blocks ``(2tx, 2ty)``, ``(2tx+1, 2ty)``,
``(2tx, 2ty+1)`` and ``(2tx+1, 2ty+1)``, numbered 0 to 3 in that order. A block
with ``by >= BH`` lies wholly in padded lines. It is neither searched nor
written.

Throughout, ``clamp(a, lo, hi)`` is ``min(max(a, lo), hi)``, ``>>`` is an
arithmetic shift (rounding toward minus infinity), and the block clamp is

.. code-block:: text

   cb(bx, by) = (clamp(bx, 0, BW-1), clamp(by, 0, BH-1))

Samples
-------

``C(x, y)`` is the luma sample of the current frame and ``CC(xc, y, q)`` its
chroma, for ``0 <= y < 32 TH`` (padded lines included). The reference frame is
the previous denoised frame as the DMA returns it, with its edge pixels
replicated:

.. code-block:: text

   R(x, y)      = Rframe(clamp(x, 0, W-1),   clamp(y, 0, H-1))
   RC(xc, y, q) = RCframe(clamp(xc, 0, W/2-1), clamp(y, 0, H-1), q)

Motion estimation
-----------------

The vector field ``F`` has 3,600 entries, one for each block of the largest
frame. Entry ``by * 80 + bx`` holds the vector ``(vx, vy)`` of block
``(bx, by)``, with ``vx`` from -16 to +15 and ``vy`` from -8 to +7. The field is
cleared to zero vectors after a core reset and is otherwise updated in place, so
a block not yet estimated in the current frame still holds its vector of the
last frame.

Blocks are searched in the tile and block order above. Block ``(bx, by)``
scores seven candidates. Its rank is its position in this list:

======  ============  ===========================================  =========
 Rank   Candidate     Vector                                       Penalty
======  ============  ===========================================  =========
 0      left          ``F[cb(bx-1, by)]``                          spatial
 1      above-right   ``F[cb(bx+1, by-1)]``                        spatial
 2      below         ``F[cb(bx, by+1)]``                          temporal
 3      below-right   ``F[cb(bx+1, by+1)]``                        temporal
 4      update 1      ``cv(left + U[n mod 8])``                    update
 5      update 2      ``cv(above-right + U[(n+4) mod 8])``         update
 6      zero          ``(0, 0)``                                   zero
======  ============  ===========================================  =========

``U`` is the update table of eight register vectors, and ``n`` counts the
blocks searched earlier in the same frame, so the table steps by one entry a
block and restarts at each frame. ``cv`` clamps a vector to the range,
``cv(vx, vy) = (clamp(vx, -16, 15), clamp(vy, -8, 7))``. The field entries read
by ranks 0 to 3 are always in range.

The score of a candidate ``v`` is

.. code-block:: text

   SAD(v)   = sum over i, j in 0..15 of |C(16bx+i, 16by+j) - R(16bx+i+vx, 16by+j+vy)|
   score(v) = SAD(v) + P[penalty type]

with the four 12-bit penalties ``P`` from the registers. The winner has the
least score. Among equal scores the lower rank wins, whatever the order in
which the hardware computes them. The winner's vector is written to
``F[by * 80 + bx]`` before the next block reads the field, and its SAD (not the
score) is kept as the block's winning SAD ``S(bx, by)`` for the tile's blend.
From release 1.2 the winning SADs of each frame are also summed into the
register ``FSAD`` (see the interface, section Frame SAD statistic).

The left neighbour of blocks 1 and 3 and the above-right neighbour of block 2
are the block just searched, so their winners feed the next block directly.
Two cases reach the entry of the block searched just before through the frame
edges: in a padded bottom tile row, where only blocks 0 and 1 are searched, the
left neighbour of block 0 is block 1 of the tile before, and in a frame one tile
wide the above-right neighbour of block 0 is block 3 of the tile above. Both lie
a median and a blend away, so the field holds the winner by then.

Vector median
-------------

After the four blocks of a tile are searched, the median vector ``M`` is formed
for the 4x4 blocks ``(i, j)``, ``i`` from ``2tx-1`` to ``2tx+2`` and ``j`` from
``2ty-1`` to ``2ty+2``, from the field as it then stands. With
``(a, b) = cb(i, j)``:

.. code-block:: text

   M(i, j) = med5(F[cb(a, b)], F[cb(a-1, b)], F[cb(a+1, b)], F[cb(a, b-1)], F[cb(a, b+1)])

``med5`` takes the median of five values separately for ``vx`` and for ``vy``.
Blocks outside the frame and padded blocks thus take the median of the nearest
block inside it.

Prediction
----------

Luma pixel ``(x, y)`` of tile ``(tx, ty)`` is predicted from the four nearest
block centres, which lie at ``16 i + 8``:

.. code-block:: text

   i0 = (x - 8) >> 4        fx = (x - 8) - 16 i0
   j0 = (y - 8) >> 4        fy = (y - 8) - 16 j0
   v_ab = M(i0 + a, j0 + b)     a, b in {0, 1}
   p = ( (16-fx)(16-fy) R(x+v_00) + fx (16-fy) R(x+v_10)
       + (16-fx) fy     R(x+v_01) + fx fy      R(x+v_11) + 128 ) >> 8

where ``R(x+v)`` is ``R(x + vx, y + vy)``. The weights are sixteenths in each
direction, and the sum is rounded half up.

Chroma sample ``(xc, y, q)`` is predicted in the same way at the luma position
``x = 2 xc``, so ``i0``, ``fx`` and the four vectors follow from ``2 xc``. Each
vector's horizontal part is halved toward minus infinity, ``vxc = vx >> 1``,
and the reference sample is ``RC(xc + vxc, y + vy, q)``.

Output mix
----------

With ``c`` the current sample and ``p`` its prediction (luma or chroma alike):

.. code-block:: text

   d     = c - p
   k0    = K[min(|d| >> 2, 15)]
   floor = min(63, S(cb(x >> 4, y >> 4)) >> FS)
   k     = max(k0, floor)
   out   = clamp(p + ((k d + 32) >> 6), 0, 1023)

``K`` is the 16-entry table of 6-bit strengths and ``FS`` the 4-bit floor shift,
both from the registers. ``x`` is the luma column (``2 xc`` for chroma). The
floor comes from the winning SAD of the block that holds the pixel, and a pixel
of a padded block takes that of the block above it in the same tile. A larger
``k`` keeps more of the current frame, so a poorly matched block is filtered
less.

Output pixel ``(x, y)`` is returned at the same place in the same tile.

Memories
--------

All eight memories are RM_IHPSG13_1P_512x64_c2_bm_bist: 512 words of 64 bits,
one port, a write mask per bit and read data one cycle after the address. A
word that is only written keeps its last read data at the output. Each pair is
read together, one word from each bank in the same cycle.

Reference windows
~~~~~~~~~~~~~~~~~

The luma window holds 48 lines of 96 columns, circular in columns. Window line
``l`` of tile row ``ty`` is frame line ``32 ty - 8 + l``. Column slot ``s``
(0 to 95) of line ``l`` is in word ``w = s div 6`` at bits ``10 (s mod 6)``
upward, bits 63 to 60 are zero, and word ``w`` lies in bank ``w mod 2``
(``luma0`` or ``luma1``) at address ``8 l + w div 2``. The chroma window is
organized the same, with interleaved chroma columns in place of luma columns.

The reference stream arrives in strips, each 32 columns by 48 lines. The
strips of tile row ``ty`` are numbered ``j`` from 0 to ``TW``. Strip ``j``
covers luma columns ``32 j - 16`` to ``32 j + 15`` (interleaved chroma alike)
and lines ``32 ty - 8`` to ``32 ty + 39``, with the DMA replicating edge pixels
beyond the frame. One counter ``k`` numbers the strips from a core reset
onward, across rows and frames, and strip ``k`` is written to slots
``(32 k + col) mod 96``, where ``col`` is the column inside the strip.

Tile ``t`` reads strips ``s(t)`` and ``s(t) + 1``. The first tile after a core
reset has ``s = 0``, the next tile of the same row ``s + 1``, and the first
tile of a new row (or frame) ``s + 2``. Frame column ``X`` of tile ``t`` at
``tx`` is in slot ``(32 s(t) + X - 32 tx + 16) mod 96``. A run of consecutive
samples from slot ``S`` starts in word ``S div 6`` at offset ``S mod 6``. Two
reads of both banks give four consecutive words (modulo 16), which hold any 16
consecutive samples, and three reads give six words, which hold any 24.

Window writes are masked to the strip's columns and always write both banks
together: a strip line covers six words, written as three double writes.

Current tile
~~~~~~~~~~~~

One tile fills each of ``cur0`` and ``cur1`` in turn. Each 16-sample half row
takes three words of its own, so that a block row is word-aligned:

============  ========================================  =====================
 Plane        Word address                              Samples
============  ========================================  =====================
 luma         ``(2 r + h) * 3 + j``                     columns ``16 h + 6 j`` upward
 chroma       ``192 + (2 r + h) * 3 + j``               interleaved ``16 h + 6 j`` upward
============  ========================================  =====================

for tile row ``r`` (0 to 31), half ``h`` (0, 1) and word ``j`` (0 to 2), with
sample ``i`` of a word at bits ``10 i`` upward. The third word of each half row
holds four samples.

Vector field
~~~~~~~~~~~~

Entry ``(bx, by)`` is in bank ``by mod 2`` (``field0`` or ``field1``) at address
``(by div 2) * 20 + bx div 4``, bits ``9 (bx mod 4)`` upward, with ``vx`` in the
low five bits and ``vy`` in the next four, both two's complement. Every entry
address ``by * 80 + bx`` is below 3,600, and the highest word address is 459.
After a core reset the 460 words of each bank are written with zeros before the
first tile is accepted.

Tile schedule
-------------

The tile sequencer runs one tile at a time through search, median and blend.
Streams fill the memories in the background.

Search
   For each block row ``j`` (0 to 15) the current block row is read once and
   held, and the row of each candidate is read from the luma window, two read
   cycles a candidate, 14 cycles a row. The candidates that do not depend on
   the block searched just before are issued first in each row, so the window
   stays busy while that winner is decided. With ``LANES`` absolute-difference
   lanes the 16 samples of a row take ``16 / LANES`` cycles, and an adder tree
   and seven accumulators, each preloaded with its candidate's penalty, collect
   the scores. The compare of ``{score, rank}`` against the best, with strict
   less-than, and the update of the best score, vector and rank take one cycle.
   From the last window read of a block to the first window read of a candidate
   that depends on its winner is at most 11 cycles, without contention.

Median
   The field words of the 6x6 blocks around the tile are read, and the 16
   medians formed.

Blend
   Luma and chroma are blended in step, a pixel row at a time. A row of 32
   samples takes its reference samples from block columns ``2tx-1`` to
   ``2tx+2`` in runs of 8, 24, 24 and 8 samples (2, 3, 3 and 2 read cycles), for
   each of the two block rows around it: 20 read cycles a row. ``LANES`` blend
   lanes multiply samples by their weights and accumulate them. The output mix
   follows in its own pipeline stages, and each row goes to the output packer
   as 16 beats. Each lane selects its samples for the mix with a copy of the
   group select of its own, because one register that drove the selections of
   all eight lanes was the longest path at 7.24 ns.

The window fill and the ISP fill obey these rules, which keep every read of
stale data and every overwrite of data in use out:

* Line ``l`` of strip ``k`` may be written once every tile ``t`` with
  ``s(t) <= k - 3`` has blended pixel row ``min(l, 31)``.
* The search of tile ``t``'s block row 0 starts once lines 0 to 31 of strip
  ``s(t) + 1`` have landed, its block row 1 once that strip is complete.
* A blend run that reads window line ``l`` is issued once line ``l`` of strip
  ``s(t) + 1`` has landed. Pixel row ``r`` reads lines up to ``r + 15``, so only
  the blend of a padded tile, whose search covers block row 0 alone, can wait
  here, and only while the reference stream trails the block.
* A window write takes both banks of its plane for one cycle and goes ahead of
  a read, which waits one cycle.
* The ISP fills the bank that the previous tile used, once that tile's blend has
  read it. A tile is processed once all its 512 beats are in its bank.

Cycle budget
------------

The budget for one tile at ``LANES = 8``, with every stream ready, is:

=========================================================  ==========
 Step                                                      Cycles
=========================================================  ==========
 Search: 4 blocks x 16 rows x 7 candidates x 2 reads         896
 Block turnarounds, 4 x 11                                    44
 Field reads and median                                       24
 Blend: 32 rows x 2 block rows x (2 + 3 + 3 + 2) reads       640
 Luma window writes, 48 lines x 3                            144
 Total                                                     1,748
=========================================================  ==========

The reference model counts the cycles of each tile under the rules above, and
the block takes no more. The goal is a mean of at most 2,000 cycles a tile
(58,750 tiles/s, against the 55,200 of 720p60).

The first tile of a row costs more. Its first strip lands during the last tile
of the row before, and its second strip trails that tile's blend line by line,
so the search waits only for line 31 of the second strip, and the window writes
that could not find an idle bank add to it. With every stream ready, the model
counts these means over frames 2 to 4 of 64-line frames:

=======  ============================  ========================
 Width   Cycles a tile, first of row   Mean, frames 2 to 4
=======  ============================  ========================
 32      1,907                         1,868
 64      1,907                         1,808
 128     1,907                         1,778
=======  ============================  ========================

Every width keeps the rate in the model, and the frame buffer sets the
smallest width. Strip ``s0 + j`` of a frame's first tile row, where ``s0`` is
its first tile's ``s``, carries pixels of the previous frame's tile column
``min(j, TW - 1)`` down to the last tile row that its 48 lines reach. The block
takes it once every tile with ``s <= s0 + j - 3`` has blended its rows, and for
``j = 2`` that tile is the previous frame's last tile, in column ``TW - 1``. At
``TW = 3`` the strip then carries pixels of the tile that is being blended, and
a DMA that reads ahead of the block reads them before they leave. From
``TW = 4`` every tile that such a strip needs was blended at least a whole
tile before the one that gates it, so a DMA that reads 256 beats ahead still
trails the output. ``WMIN`` is therefore 128, and the testbench runs the
smallest legal frame, 128x16 (``test=size_wmin``).

Units
-----

=====================  ====================  ==========================================================
 Instance              Module                Job
=====================  ====================  ==========================================================
 ``u_regs``            ``tnr_regs``          register port, commit set and handshake, core shadow, status
 ``u_seq``             ``tnr_seq``           frame, tile and strip counters, phases, gating, frame matching
 ``u_cur``             ``tnr_cur``           ISP stream into ``cur0`` and ``cur1``, block and pixel rows out
 ``u_fill``            ``tnr_fill``          reference strips into both windows, two words a write cycle
 ``u_luma_extract``    ``tnr_extract``       ``luma0`` and ``luma1``, kept reads, word select, shift, run register
 ``u_chroma_extract``  ``tnr_extract``       the same for ``chroma0`` and ``chroma1``
 ``u_search``          ``tnr_search``        candidates, ``LANES`` SAD lanes, adder tree, accumulators, compare
 ``u_field``           ``tnr_field``         ``field0`` and ``field1``, clear, in-place writes, forwarding
 ``u_median``          ``tnr_median``        the 16 medians around the tile
 ``u_luma_blend``      ``tnr_blend``         ``LANES`` blend lanes, accumulation, k table, output mix
 ``u_chroma_blend``    ``tnr_blend``         the same for interleaved chroma
 ``u_out``             ``tnr_out``           pixel pairs to ``dma_out``
 ``u_frame_sad``       ``tnr_frame_sad``     frame SAD statistic and ``FSAD`` (from release 1.2)
=====================  ====================  ==========================================================

Memories, clock gates (sg13g2_slgcp_1), synchronizers and reset synchronizers
sit behind the wrappers ``tnr_sram``, ``tnr_clock_gate``, ``tnr_sync`` and
``tnr_reset_sync``. ``tnr_sram`` holds the registers at the macro pins: every
macro input comes from a register and every output bit drives only a capture
register, because the macro's clock-to-output (6.4 to 6.6 ns at the slow
corner) leaves little of the 7.24 ns period.

``u_frame_sad`` sums the winning SADs of each frame in ``clk`` and carries
the sum into ``cfg_clk``. It takes the search's field write strobe and block
coordinates, the four winning SADs of the tile, the frame size in blocks and
the frame number of the tile. A 30-bit accumulator adds the winning SAD of
each block, selected from the four by the block's position in the tile, when
the block's winner is written to the field, and block (0, 0) starts a new sum.
When the winner of block ``(BW-1, BH-1)`` is written, the new sum and the
frame number load a 32-bit held word, which has no reset, and the request
rises. Both happen only while the request and the synchronized acknowledge
are low, so the held word stays stable for as long as a handshake runs.

The request and the acknowledge form a four-phase handshake like the commit's,
and each crosses through a two-stage synchronizer without reset. In
``cfg_clk``, a synchronized request that meets a low acknowledge raises the
acknowledge, and at the same edge ``FSAD`` loads all 32 bits of the held word
if the armed flag is set. The acknowledge falls once the synchronized request
is low. A register reset clears the armed flag, which is set again in the
first cycle that sees the synchronized request low, so a request that stands
across a register reset is acknowledged without a load. ``FSAD`` goes to the
read selection of ``u_regs`` at 0x22. The accumulator, the held word and
``FSAD`` each have a clock gate of their own (see `Clocking`_). The interface,
section Frame SAD statistic, gives the behaviour at the ports and at each
reset.

Load enables are clock gates. No flop of the kit has an enable pin, so every
group of eight or more flops of one clock domain that loads under one enable is
clocked through its own ``tnr_clock_gate``, whose enable is exactly the group's
load condition and whose test enable is ``scan_en``. The group's flops then load
on every edge of the gated clock, and no selection holds their value. A register
array written by index has one gate a word. Each SAD lane and each blend lane
holds one gate for each of its groups, all on the root clock. Groups of fewer
than eight flops keep their selections, and so do the best score and rank of the
one-cycle compare and the table entries that take the winning vector, because a
gate's enable must be ready before its clock, which arrives earlier than the
flops' clock. The block holds 344 gates, 341 of them since release 1.1.

Some rules follow from the exact enables:

* The commit set in ``cfg_clk`` loads only on a taken commit (a commit write
  while no handshake runs and the register side is out of reset), and the core's shadow only on the copy term (the
  synchronized request, not yet copied, with the copy allowed). An ignored
  commit therefore changes nothing, and the shadow loads once for each commit.
* The gate of a group whose reset value is read also opens while its domain's
  reset is asserted (the size, penalty, update and strength registers, the
  sequencer's tile counters, the strip counter of the window fill, the beat
  counters of the current-tile buffer and the output packer, the blend request
  and the SAD lanes' sample select). The clear pins hold these flops in reset,
  so nothing loads, but a two-state simulation that starts in reset sees no
  reset edge and takes the reset value only at a clock edge.

The lane count ``LANES`` is a parameter of the top. At 8, the SAD lanes take a
16-sample row in two cycles, the same two cycles that the two window reads of
the row take. A wider setting therefore adds no throughput, and 8 is the
setting of the block.

Size
----

At ``LANES`` = 8 the synthesized block of release 1.1 held 49,091 cells: the
eight SRAM macros and 49,083 standard cells, of which 12,008 are flops and 341
clock gates. The first estimate of the plan was about 31,000 cells (about 7,000
scan flops and 24,000 other cells) and a cell area ``A`` of about 0.69 mm2
after scan. Release 1.0 held 71,201 standard cells. Release 1.1 took out the two
causes that the table of causes below names first, the selections that kept
flops' values and the tie cell of every tied pin, and the floorplan derived
the new outline from the new ``A``.

====================================  ================  ================  ================
 Figure                               First estimate    Release 1.0       Release 1.1
====================================  ================  ================  ================
 Standard cells after synthesis       about 31,000      71,201            49,083
 Flops                                about 7,000       12,030            12,008
 Clock gates                                            24                341
 Other standard cells                 about 24,000      59,147            36,734
 ``A``, cell area with scan flops     about 0.69 mm2    1.30 mm2          1.116 mm2
 Core                                 3.27 x 1.09 mm    3,762.72 x        3,621.12 x
                                                        1,254.96 um       1,209.60 um
 Cells besides fill, routed block                       91,094            63,307
 Standard-cell area, routed block                       1,472,428 um2     1,245,413 um2
====================================  ================  ================  ================

Each unit's share of the synthesized netlist of release 1.1, which predates
``u_frame_sad``, is:

====================  ======  ======  ====  ==========
Unit                   Cells   Flops  Ties  Area (um2)
====================  ======  ======  ====  ==========
``u_regs``             1,565     754     0      43,907
``u_seq``                271      44     0       4,082
``u_cur``              1,518     804     0      45,735
``u_fill``             1,476     577     0      36,223
``u_luma_extract``     3,762     979     0      72,878
``u_chroma_extract``   3,718     979     0      72,649
``u_search``           5,310   1,171     0      96,523
``u_field``            1,039     461     0      27,927
``u_median``           3,515     719     0      60,305
``u_luma_blend``      12,531   2,094     0     204,465
``u_chroma_blend``    11,803   2,081     0     197,778
``u_out``              2,475   1,341     0      77,855
top level                 14       4     0         290
between units             86       0     2         736
SRAM macros                8       0     0   1,200,819
Total                 49,091  12,008     2   2,142,174
====================  ======  ======  ====  ==========

The table is printed by ``scripts/size_by_unit.py`` from the synthesized
netlist, with the slow-corner Liberty files for the areas:

.. code-block:: text

   scripts/size_by_unit.py build/flow/synth/tnr.v \
       $PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
       build/flow/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

Its totals are those of the synthesis report. The netlist is flat. Flops,
clock gates and macros keep their RTL instance names (for example
``u_chroma_blend.gen_lane[3].u_lane.product_q[17]``) and count to the unit that
begins the name. Logic cells have generated names. Each counts to the one unit
whose registers its outputs reach, or else to the one unit whose registers
drive its inputs. Logic that reaches several units both ways is listed between
units. The top level holds the two reset synchronizers with their bypass
multiplexers and eight buffers that hold ``scan_out`` low until the chains are
stitched. With a placed or routed DEF and the LEF files in place of the netlist
and the Liberty files, the script counts the layout in the same way, leaving
out fill cells. The script stops with an error when a cell or pin of the design
is missing from the libraries.

The causes of the size, before and after release 1.1, are given below. Release
1.0's figures are those of its own build. The figures of release 1.1 come from
the synthesized netlist and the legalized and routed DEFs of one build of the
release. ``scripts/hold_selections.py`` counts the a22oi cells that keep a
flop's value, by tracing each flop's data pin, through at most one inverter, to
an a22oi that takes the flop's own output. It gives 7,613 on release 1.0's
netlist, where the first count by hand was 7,619. The size script counts the
ties, and the buffers are counted by their instance names.

==============================================================  ===============  ===============
 Cause                                                           Release 1.0      Release 1.1
==============================================================  ===============  ===============
 a22oi cells after synthesis                                    16,324           8,543
 a22oi cells that keep a flop's value under its load enable      7,619            48
 Clock gates                                                    24               341
 Tie cells after legalization                                   12,517           1,649
 Tie cells in the routed block                                   8,658            1,649
 Clock tree buffers and inverters, routed                        2,028            2,477
 Repair buffers and inverters (setup, slew, fan-out), routed     9,855            6,823
 Hold buffers, routed                                            1,239            4,320
 Port buffers, routed                                            223              222
==============================================================  ===============  ===============

Selections. No flop of the library has an enable pin. In release 1.0, 10,474
of the 12,030 flops loaded under an enable through an a22oi selection, most
with an inverter behind it. Release 1.1 clocks every group of eight or more
such flops through its own clock gate (see `Units`_), so the group loads on
every edge of its gated clock and needs no selection. The 48 that remain keep
groups of fewer than eight flops and the registers of the one-cycle compare.
The other a22oi cells are the wide read selections of the register arrays and
the blend lanes.

Clock gates. Each of the 341 gates (sg13g2_slgcp_1, 30.8 um2) replaces the
selections of 8 to 644 flops. The gates add 10,518 um2 and remove about
123,000 um2 of selections and inverters.

Ties. Every flop of the library has a reset pin. The flops without a reset have
it tied high, the SRAMs' BIST pins are tied low and ``A_DLY`` high, and 266
flops at the SRAM pins hold constant write data and mask bits. Release 1.0 gave
each of these 12,517 pins a tie cell of its own. Release 1.1 shares them in a
stage of its own after stitching (``flow/ties.tcl``). A tie serves at most
eight pins, the library's default fan-out limit, which the sign-off's
electrical check holds for every net, so the 12,537 tied pins need at least
1,568 ties. The tied pins of each SRAM share ties along its pin edge, eight
pins in order, with the tie in the channel row beside the edge. The other pins
are taken in strips one box high, swept along ``x`` in alternating directions,
and a group closes at eight pins or when the next pin would take it out of a
box of 60 x 60 um. The box follows from the density of tied pins: the channel
of about 3.0 mm2 holds about 4.2 tied pins per 1,000 um2, so eight pins cover
about 1,900 um2, a square of about 44 um, and a box a third wider lets most
groups fill. The stage gives 1,650 ties, 1,500 of them with eight pins, and 1,649 remain
after legalization. A net
in such a box carries at most a few hundred micrometres of wire, well within
the tie's load limit. The tree step's repair would give each pin of a block a
tie of its own, so the SRAMs' ties are kept under dont_touch from that step on.

Scan. Every flop is replaced by its scan twin after the floorplan.
sg13g2_sdfrbpq_1 takes 63.50 um2 against 48.99 um2 for sg13g2_dfrbpq_1, so the
12,008 flops grow by 174,236 um2 and ``A`` comes to 1.116 mm2 from 0.941 mm2
after synthesis.

Buffers. Release 1.1's routed block holds 2,477 clock tree buffers and
inverters, more than release 1.0's 2,028 because every gate drives a small
branch of its own, 6,823 buffers and inverters of setup, slew and fan-out
repair, 4,320 hold cells and 222 port buffers. Of the hold cells, 2,068 come
from the routed ECO, which pads hold to 0.08 ns in the flow's extraction so
that the sign-off's fast corner, with its minimum RC, keeps the 0.05 ns that
the release asks for. The count before the ECO follows the placement more
than the netlist: a build of the same netlist on an outline one row lower
had 917. It holds 63,307 cells besides fill, the macros among them, with
1,245,413 um2 of standard cells.

In release 1.2 the cells of ``u_frame_sad`` and one term on each bit of the
read data register were added to release 1.1's routed block by an ECO (see
`Release 1.2`_). Synthesis of the RTL with ``u_frame_sad``, with release 1.1's
settings, gave 49,525 standard cells against 49,083, and the ECO took from
that netlist only the new registers and gates with their cones. It added:

==============================================  ==============================================
 Cells                                          Added
==============================================  ==============================================
 Scan flops                                     101: accumulator 30, held word 32, ``FSAD`` 32,
                                                handshake 7
 Clock gates                                    3
 Logic                                          298 (30-bit adder,
                                                frame-end compare, handshake, decode of
                                                0x22 and 32 read terms)
 Ties                                           6
 Clock buffers of the new branches              19: 14 leaf buffers and 5 feed buffers (about 12 planned)
 Repair buffers and inverters                   372: 89 that join new loads to released nets, 278 of setup
                                                repair and 5 that split fanout
 Hold cells                                     0
 Total                                          799 (at most 1,000)
==============================================  ==============================================

The seven flops of the handshake are the request, the acknowledge, the armed
flag and the two stages of each synchronizer. The held word and the
synchronizers have no reset, so their 36 reset pins are tied high and share
ties as the other tied pins do. Release 1.2's block held 12,109 flops and 344
clock gates, and its routed block 64,106 cells besides fill with 1,258,983 um2
of standard cells.

Synthesis warnings
------------------

Synthesis of release 1.0 warned of eight causes. Release 1.1 removed six of
them and keeps two, each for the reason given here. The messages themselves
are kept with the tool notes.

* Reads past the end of the search accumulators and of the median filter's row
  pairs. The accumulator read now selects ranks 0 to 6 and gives 0 for rank 7,
  which never occurs. The row-pair index reached 3 only after the last read,
  when nothing uses the data, and now stays at pair 2.
* Never-written words of the search's vector table that could decide a
  compare. The table is read through the ranks 0 to 5 only, and the unused
  words are constant 0.
* An unknown ``reg_rdata`` from power-up, through the hold selection of the
  read data register. That register is now gated, so the selection is gone.
* A choice built of gates ahead of a clear pin. This is the ``scan_mode``
  bypass of each reset synchronizer. Its select is constant in each mode, so it
  cannot turn twice in use, and it is now the library's multiplexer cell placed
  in ``tnr_reset_sync``, which neither synthesis nor repair rebuilds from gates.
* The clock-gate cell on the don't-use list. The library bars it so that
  nothing infers a gate, and the RTL's wrapper places it on purpose, so the
  synthesis script frees the cell.
* Kept: the capacitance limit on the SRAMs' ``A_DOUT`` pins in the functional
  constraints, which synthesis does not read on pins. Layout and sign-off read
  it (see the macro's Liberty note in the constraints), and each of these pins
  drives one capture register placed beside it, so synthesis loses nothing.
* Kept: unknown values at the SRAM pins in a power-up run without reset, from
  the blend units' ``done_q`` and 40 more registers. All of them have a reset,
  which reaches them through the ``scan_mode`` bypass, and synthesis does not
  follow a reset through that multiplexer. The unknowns exist only before the
  first core reset, and the block must be reset before use.

Floorplan
---------

The die is 3:1 with the long edges north and south. The eight macros (784.48 x
191.34 um each, pins along one long edge in bit order) stand in two rows of
four, flush with the north and south core edges. Their columns are, from west
to east, vector field, luma window, current tile and chroma window. Bank 0 of
each pair is in the north row, placed R0 with its pins facing south, and bank 1
in the south row, placed MX with its pins facing north, so that bit ``i`` of
both banks lies at the same ``x``. The datapath channel runs between the rows.

Macros in a row stand 10 um apart, except for a 40 um gap between the
luma-window and current-tile columns. No vertical signal layer is free over the
macros, so the gap carries the ISP stream down from the north edge and the DMA
streams up from the south edge. The ISP pins stand above the gap, the DMA pins
and ``clk`` below it, and the register port and scan pins on the west edge at
the channel's height. The 10 um spaces and the slivers at the row ends get hard
placement blockages.

The core area follows from the cell area ``A`` after synthesis and scan at the
starting utilization of 53%:

.. code-block:: text

   core area   = (A + 8 x 0.150102 mm2) / 0.53
   core width  = sqrt(3 x core area)
   core height = core width / 3
   channel     = core height - 2 x 191.34 um

A row of four macros with its spaces and gap is 3,197.9 um, so the rows fit
when ``A`` is at least about 0.62 mm2. Below that, the spaces shrink to 5 um
and the gap to 30 um (down to about 0.59 mm2), and below that again the field
pair moves to the west end of the channel, placed R90 back to back. The
floorplan script derives the outline from the measured ``A`` and stops if the
rows do not fit. Inside the channel, the pin registers of each macro stand in
bit order along its pin edge, and the lanes of each window in lane order
beneath it. This placement is scripted, and each scripted register ends within
one row height (3.78 um) and 5 um of its slot.

Power
-----

Metal1 carries the cell rails. TopMetal1 straps run north to south and are the
block's supply pins, which the chip feeds from TopMetal2. Metal5 straps run
east to west across the core and over the macros, where they cross the
macros' Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``. The Metal5 pitch leaves
tracks for the horizontal buses over the macros. Signals use Metal1 to Metal5
only. The static IR drop on each rail must stay within 3% of 1.08 V (32 mV).

Clocking
--------

``clk`` enters at the south-centre pin. The macro clock pins have their own
balanced branch ahead of the register tree, which gives the read path time and
helps the macros' input hold. The clock gates are sinks of the register trees
of ``clk`` and ``cfg_clk``, each with a small branch of its own to its group, and
the trees are balanced to the flops behind the gates. The gates of the lanes and
of the registers at the macro pins stand in the slice bands beside their groups,
the others where placement puts them, beside their loads. ``cfg_clk`` has a
small tree on the west. ``cfg_clk`` and ``clk`` are
asynchronous: every crossing goes through a two-stage synchronizer or is held
stable and qualified by a synchronized handshake (the commit set), and each
crossing path is bounded to one ``clk`` period in the constraints.

``u_frame_sad`` has a crossing in each direction. The request passes a
two-stage synchronizer into ``cfg_clk`` and the acknowledge one into ``clk``.
Neither synchronizer has a reset, so each side sees the other's level as soon
as its own reset ends. The held word is a qualified crossing like the
commit set. It loads only at the edge that raises the request, while the
request and the synchronized acknowledge are both low, and ``FSAD`` takes it
only once the synchronized request is high, two ``cfg_clk`` periods or more
after the held word was launched. The bound of one ``clk`` period that the
constraints set between the two clocks in both directions covers these paths,
so they need no constraint of their own.

The gate of ``FSAD`` also opens while the register reset is asserted, like the
gates of the other registers whose reset value is read (see `Units`_). The
gates of the accumulator and the held word are exact: the accumulator's opens
on the field write strobe, and the held word's only for the last block of a
frame while no handshake runs.

In scan shift (mode ``shift``) both clock ports run at 25 MHz from the tester,
``scan_mode`` bypasses the reset synchronizers and ``scan_en`` opens every
clock gate. There are eight chains, stitched by location after global
placement. The ``cfg_clk`` registers form a chain of their own, and no chain
ends on a synchronizer's first stage.

Release 1.2
-----------

Release 1.2 added ``FSAD`` as a functional ECO on release 1.1's routed block,
because the camera top was closed around release 1.1's views. Release 1.1's
RTL and scripts stayed as they were, the RTL change was a patch applied to a
copy of the checkout, and a scripted stage placed the new cells on the routed
block with every existing cell locked, under a sign-off configuration of its
own (``tnr_frame_sad``). Release 1.2 is rebuilt from its own commit, 6c5adc7,
on which ``make signoff`` in an empty build folder rebuilds release 1.1,
applies the ECO and signs off the result, as run ``release_1_2`` did.

From release 2.0 the frame SAD unit (``u_frame_sad``, rtl/tnr_frame_sad.v) is
part of the block's RTL, and it is synthesized, placed and routed with the
rest of the block.

Release 2.0: the 138 MHz grade
------------------------------

Release 2.0 implements the block again from release 1.2's RTL, with the frame
SAD unit as part of the sources, and a core clock of 7.24 ns. One routed block
serves both the 720p60 camera processor and a 720p75 variant. The same build is
signed off twice: at 7.24 ns under the configuration ``tnr_138``, and at the
requirements' 8.51 ns under ``tnr``. Function, cycle timing, every output beat,
ports, pins by edge, modes, the bit slices and the floorplan rules stay as in
release 1.2.

Period
~~~~~~

At 720p75 the block must take 920 tiles x 75 frames = 69,000 tiles a second.
At the budget of 2,000 cycles a tile that is 138.0 MHz, a period of 7.246 ns.
The period is set to 7.24 ns (138.1 MHz, 69,061 tiles a second), the longest
in steps of 0.01 ns that keeps the rate, since 7.25 ns gives only 137.9 MHz.

The neighbours do not get faster, so everything else that the constraints set
stays in nanoseconds: ``cfg_clk`` at 20 ns, ``shift`` at 40 ns on both clock
ports, the setup and hold uncertainties of 0.25 and 0.05 ns, 5% early and late
derates on cells and nets, and the port delays. The functional constraints take
the ``clk`` period from one variable, 7.24 ns unless the flow or the sign-off
configuration sets another, and use the same variable for the one-period bound
on the crossings between the clocks and on the reset inputs. Port budgets still
count from the mean register arrival, so each inner budget on ``clk`` shrinks by
the full 1.27 ns:

================================  ================  ==========  ==========  ========================
 Ports                            External delay    At 8.51 ns  At 7.24 ns  At 7.24 ns, less 0.25 ns
================================  ================  ==========  ==========  ========================
 ISP stream, scan chains 0 to 6   3.0 ns            5.51 ns     4.24 ns     3.99 ns
 DMA streams                      3.8 ns            4.71 ns     3.44 ns     3.19 ns
 Register port, scan chain 7      9.0 ns            11.0 ns     11.0 ns     10.75 ns
                                  (``cfg_clk``)
 Crossings, reset inputs          one ``clk``       8.51 ns     7.24 ns
                                  period
================================  ================  ==========  ==========  ========================

Turnaround loop
~~~~~~~~~~~~~~~

A block's winner is a candidate of the next block, so the search holds one
loop that no stage may lengthen beyond the bound of 11 cycles. The table counts
the loop in the RTL as built (``tnr_extract``, ``tnr_sram``, ``tnr_sad_lane``
and ``tnr_search``), with cycle 0 as the cycle in which the extractor takes the
block's last window read. Each row names the register that ends the cycle.

======  ============================================  ============================================
 Cycle  Step                                          Register at the end of the cycle
======  ============================================  ============================================
 0      last read of the block: request taken, bank   SRAM input registers (``addr_q``,
        address formed                                ``enable_q``, ``write_q`` of ``tnr_sram``)
 1      address at the macro pins                     the macro, at its clock edge
 2      macro clock-to-output                         capture registers (``rdata_q``)
 3      word select and 0-to-5 sample shift           run register (``run_data_q``)
 4      absolute differences of samples 0 to 7        lane registers (``difference_q``)
 5      absolute differences of samples 8 to 15,      ``difference_q``, ``half_sum_q``
        adder tree of samples 0 to 7
 6      adder tree of samples 8 to 15, penalty or     ``run_sum_q``, ``operand_q``
        accumulator selected
 7      accumulation, which gives the score           ``score_q`` with its rank and vector
 8      compare of ``{score, rank}`` and update of    ``best_score_q``, ``best_rank_q``, the
        the best                                      linked candidate's table entry,
                                                      ``plain_ready_q``
 9      linked candidate's window slot and line       window request register (``request_line_q``,
                                                      ``request_slot_q``, ``request_valid_q``)
 10     request waits while the window takes its
        tenth read
 11     first read of the linked candidate            SRAM input registers
======  ============================================  ============================================

The run reaches the lanes in cycle 4, four cycles after its last read, since
the input registers, the macro and the capture registers each take a cycle
ahead of the word select. The dependency chain has 10
cycles, so the linked read could be taken in cycle 10. Cycles 1 to 10 carry
the ten reads of the five candidates that do not depend on the winner, which
are issued first, so the linked read is taken in cycle 11 and the window never
idles. The update candidate of the next block, which adds a table step to the
winner, is loaded in cycle 9 (``finish_q``) and is read after the linked one,
from cycle 13, so it does not bind.

The bound is asserted in ``tnr_search`` on every block but a tile's last. The
assertion loads a counter with 5 in the cycle after the block's last run has
reached the lanes, which places the last read four cycles before that run, and
counts up by one a cycle. When row 0 of the next block's linked candidate (left
for blocks 1 and 3, above-right for block 2) is taken by the extractor, the
count, less the cycles that window writes and closed issue gates took since the
last read, must be 11 or less, or the simulation stops with ``tnr_search:
linked candidate read N cycles after the last read of its block``. All twelve
testbench runs at 7.24 ns pass with the assertion in place. A probe bound to
``tnr_search`` outside the repository counted 1,189 turnarounds in those runs:
917 without a lost cycle, each at exactly 11 with the compare in cycle 8, and
the rest at 10 or 11 after their lost cycles.

The loop therefore has one spare cycle. A stage may be added between cycle 0
and cycle 9 only while the count stays at 11 or less, which allows one stage in
all: the request then waits for its data instead of for the window, and the
read stays in cycle 11. A second stage moves the read to cycle 12 and fails
the assertion on every block. A stage ahead of the compare also delays the
compare of each tile's last block, which ends the tile's search, so it adds a
cycle to every tile's search and counts against the schedule's room below. The compare of
``{score, rank}`` with the update of the best score, rank and linked entry
stays one cycle. Paths in the loop are otherwise closed by placement, sizing
and retiming within their cycles. The field write and the field prefetch
follow the compare and lie outside the loop.

SRAM clock lead
~~~~~~~~~~~~~~~

The SRAM clock pins have a branch of their own, which reaches them ahead of
the registers. The lead is the clock arrival at a macro's pin registers less
the arrival at its ``A_CLK``. It acts only on the paths between the macros and
their pin registers, since every macro input comes from a register at its pins
and ``A_DOUT`` drives only a capture register. A longer lead helps the read
path and the hold of the macro inputs, and costs hold at the capture registers
and setup at the macro inputs.

The macro's Liberty gives these constraints in nanoseconds, at a clock slew of
0.06 to 0.11 ns and a data slew of 0.03 to 0.06 ns:

====================  ==============  ============  ==============  ============
 Pin                  Setup, slow     Hold, slow    Setup, fast     Hold, fast
====================  ==============  ============  ==============  ============
 ``A_DIN``, ``A_BM``  -0.95 to -0.79  0.90 to 1.06  -0.30 to -0.24  0.35 to 0.41
 ``A_ADDR``           -0.81 to -0.59  0.70 to 0.92  -0.27 to -0.18  0.28 to 0.38
 ``A_WEN``            0.24 to 0.45    0.37 to 0.45  0.10 to 0.20    0.16 to 0.22
 ``A_MEN``            0.25 to 0.45    0.37 to 0.45  0.10 to 0.20    0.17 to 0.22
====================  ==============  ============  ==============  ============

Over its whole tables, setup reaches 0.97 ns on ``A_WEN`` and ``A_MEN`` at the
slow corner. ``A_DOUT`` follows the clock by 6.33 to 6.48 ns at the slow corner
(6.31 to 6.73 ns over the table) and by 2.33 to 2.37 ns at the fast corner
(2.32 ns at least). The pin registers (sg13g2_sdfrbpq_1) have a clock-to-output
of 0.31 to 0.36 ns slow and 0.14 to 0.17 ns fast, setup of 0.31 to 0.35 ns slow,
and hold of -0.25 to -0.21 ns slow and -0.11 to -0.08 ns fast.

Each bound below takes the worst of these values, the 5% derates on data and
clock paths and the clock uncertainty. The derates on the two clock paths cost
0.05 times the sum of their insertion delays: about 0.12 ns at the slow corner
with release 1.1's 1.59 ns to the registers and 0.78 ns to the macros, and
about 0.06 ns at the fast corner, where the tree's cells take 0.45 to 0.5
times their delay at the slow corner.

=================================  ======  ===============================================  ========================
 Bound                             Corner  Arithmetic (ns)                                  Lead
=================================  ======  ===============================================  ========================
 Hold at the macro inputs          slow    1.06 + 0.05 - 0.95 x 0.31 + 0.12                 at least 0.94 ns
 Hold at the macro inputs          fast    0.41 + 0.05 - 0.95 x 0.14 + 0.06                 at least 0.39 ns, about
                                                                                            0.8 to 0.9 ns at the
                                                                                            slow corner
 Read path at 7.24 ns              slow    1.05 x 6.48 + 0.35 + 0.25 - 7.24 + 0.12          at least 0.28 ns (0.42
                                                                                            ns at 6.61 ns)
 Hold at the capture registers     fast    0.95 x 2.32 - 0.05 - 0 - 0.06                    at most 2.1 ns, about 4
                                                                                            ns at the slow corner
 Setup at ``A_WEN`` and ``A_MEN``  slow    7.24 - 0.25 - 1.05 x (0.36 + 0.15) - 0.97 -      at most 5.4 ns
                                           0.12
=================================  ======  ===============================================  ========================

The 0.15 ns in the last row is the AND gate in front of ``A_WEN``. The capture
register's hold is taken as 0 where the Liberty gives -0.08 ns, so the upper
bound keeps that much in hand. Leads at the fast corner are converted to the
slow corner's by the cells' delay ratio, which is an estimate: the record must
measure the lead at both corners.

Release 1.1 built a lead of 0.81 to 1.05 ns at the slow corner (registers at
1.588 to 1.807 ns, macro clock pins at 0.753 to 0.776 ns, run ``release_1_1``,
target script on the extracted block without derates), and release 1.2 kept
it. That lies below the 0.94 ns that the macro inputs' hold asks for without
added delay. At a similar lead of about 0.9 ns the clock-tree stage of run
``cts_repair`` needed about 1,100 hold buffers, nearly all on ``A_DIN`` and
``A_BM``, and release 1.1's routed block holds 4,320 hold cells. The read path
needs only 0.28 to 0.42 ns at 7.24 ns, so it is not the limit.

The lead must therefore never be shorter than release 1.1's, 0.81 ns at the
earliest pin register, and a longer lead is preferred up to where the capture
registers' hold allows. A lead of 0.95 ns or more at every pin register meets
the slow corner's input hold without hold cells, and up to about 2 ns at the
slow corner (about 1 ns at the fast) leaves the capture hold more than 1 ns in
hand.

The clock-tree stage takes the eight ``A_CLK`` pins off the register net before
the register trees are built, and drives them from a root buffer
(sg13g2_buf_16) beside the ``clk`` pin through a tree of their own balanced to
0.05 ns. At 7.24 ns the register tree alone reached the pin registers only 0.76
to 0.97 ns after the macro clock pins, so two buffers (sg13g2_buf_8) stand
between the port buffer and the register tree's root, which the macro branch
does not pass. In the routed block the lead is 1.03 to 1.16 ns at the slow
corner with nominal wires (1.06 to 1.21 ns with the slow corner's) and 0.40 to
0.51 ns at the fast corner, within the window at both.

Tile schedule and its room
~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench holds each tile to the model's count in the case's
``tiles.hex`` plus 16 cycles, and each run, from its first checked tile, to the
model's sum plus 16, and the workload's mean to 2,000. A stage outside the
turnaround loop is therefore free only where it adds no cycle to any tile.
``scripts/tile_schedule.py`` runs the testbench of a sign-off configuration
with its tile messages on and prints the room that every run leaves, and
``--tiles`` lists every tile, so the schedule can be compared tile by tile
before and after an RTL change.

On the RTL of release 1.2 with the frame SAD unit in its sources, the twelve
runs of the testbench under Verilator, at 7.24 ns and again at 8.51 ns, give
the figures below (the same at both periods). The workload's mean over frames
2 to 4 is 1,754 cycles a tile and the 128x16 run's is 1,295, as in release
1.2. Room is the model's count plus 16 less the RTL's cycles. The testbench
holds only the runs marked as checked to the model. The others pace or stall
the streams, reset a domain or access registers in mid-run. Between their
resets the ``test=core_reset_*`` runs take 1,588 to 1,872 cycles a tile, and
the paced run follows the ISP at 1,870 to 2,131.

=============================  =========  ==========  =======  ==============  ==============  ================  =========
 Run                           Case       Frame,      Checked  RTL - model, a  Least room, a   Least room, run   Room over
                                          frames               tile            tile            so far            the run
=============================  =========  ==========  =======  ==============  ==============  ================  =========
 ``test=size_wmin``            narrow     128x16, 4   yes      -17 to +6       10 (tile 15)    8 (tiles 1 to 3)  34
 ``test=size_128x48``          padded     128x48, 2   yes      -35 to +6       10 (tile 15)    36 (tile 1)       187
 ``test=workload``             workload   128x64, 4   yes      -35 to -16      32 (tile 31)    36 (tile 1)       737
 ``test=ties``                 ties       128x64, 8   yes      -35 to -16      32 (tile 63)    36 (tile 1)       1,497
 ``test=vx_sweep``             vx_sweep   128x64, 5   yes      -35 to -16      32 (tile 39)    36 (tile 1)       927
 ``test=size_1280x32``         wide       1280x32, 2  yes      -35 to -16      32 (tile 79)    36 (tile 1)       1,607
 ``test=registers``            narrow     128x16, 4   no       -17 to +6       10 (tile 15)    8 (tiles 1 to 3)  33
 ``test=cfg_reset``            cfg_reset  128x64, 5   no       -35 to -16      32 (tile 39)    36 (tile 1)       925
 ``test=paced``                workload   128x64, 4   no       +122 to +396    not held (ISP
                                                                               paced)
 ``test=backpressure,seed=7``  workload   128x64, 2   no       +53 to +472     not held
                                                                               (random ready)
 ``test=core_reset_gap``       reset      128x64, 6   no       no model count  not held (cut
                                                                               frames)
 ``test=core_reset_sof``       reset      128x64, 6   no       no model count  not held (cut
                                                                               frames)
=============================  =========  ==========  =======  ==============  ==============  ================  =========

At 128x16 the RTL is 2 to 6 cycles over the model on every tile but the first
of each frame, which gives back 16:

======  =====  =====  =====  =====  =====  =====  =========  =====  =====
 Tile   1      2, 3   4      5      6, 7   8      9 to 13    14     15
======  =====  =====  =====  =====  =====  =====  =========  =====  =====
 RTL    1,309  1,280  1,391  1,307  1,280  1,390  as 5 to 8  1,187  1,140
 Model  1,305  1,278  1,407  1,305  1,278  1,407  as 5 to 8  1,185  1,134
======  =====  =====  =====  =====  =====  =====  =========  =====  =====

The tightest figure is the 8 cycles left over tiles 1 to 3 of
``test=size_wmin``, not the 34 at the end of the run. A change that adds
2 cycles to every tile leaves 2 of them, and one that adds 3 fails the run at
tile 3. Every RTL change is therefore judged by the tile schedule of every
case, the 128x16 run first, and is taken only if no checked run loses its
room.

From release 2.1 ``test=size_128x48`` and ``test=size_1280x32`` go on after
the frames in the table: the first with a third frame whose reference trails
the block, the second with a core reset and two frames at 1280x16. The
testbench holds only the frames in the table to the model, and the padded
case's counts of tiles 14 and 15 now include the following frame's strips
(1,278 cycles each). On release 2.1's RTL the workload and the 128x16 run give
1,754 and 1,295 cycles a tile, as before.

Hold margins by stage
~~~~~~~~~~~~~~~~~~~~~

Before routing the flow sees only estimated wires, and its hold figures have
read above the sign-off's in every release:

==============  ==============================  ================  ================  =====
 Run            Stage                           Flow's hold       Sign-off's hold   Gap
==============  ==============================  ================  ================  =====
 signoff_first  clock tree, placement wires,    +0.100 ns         +0.057 ns         43 ps
                before release 1.0              (margin 0.1 ns)   (``shift``,
                                                                  fast)
 release_1_1    routed repair, nominal          +0.060 ns         +0.043 ns (SRAM   17 ps
                extraction (attempt on commit                     ``A_BM``, fast)
                531f39c)
 release_1_2    ECO stage, its own extraction   +0.062 ns         +0.053 ns         9 ps
                after its route                 (``shift``,
                                                fast)
==============  ==============================  ================  ================  =====

Release 1.2's ECO stage also shows the other side: reading each corner's
parasitics from release 1.1's views, it read the released block's hold within
1 ps of the sign-off's (+0.055 against +0.054 ns) and added no hold cell.
Release 1.1's flow instead repaired every endpoint to 0.08 ns in its nominal
extraction to cover the 17 ps on one mask input, and added 2,068 hold cells.

The flow of releases 1.1 and 1.2 repairs hold with the margins below, on top
of the 0.05 ns hold uncertainty in the constraints. Release 1.2's ECO stage
repaired its new cells to 0.08 ns before its own route. Release 2.0 takes the
policy in the last column:

===============  ============================  ====================  ========================================
 Stage           Wires                         Releases 1.1 and 1.2  Release 2.0
===============  ============================  ====================  ========================================
 Clock tree      estimated from placement      0.1 ns                0.02 ns
 Global route    estimated from global routes  0.05 ns               0.02 ns
 Detailed route  extracted, nominal            no repair             no repair
 Routed repair   extracted                     0.08 ns, nominal      none, on each corner's own parasitics in
                                               extraction at both    both modes, extracted again after every
                                               corners, func only    repair route
===============  ============================  ====================  ========================================

The stages before routing keep about 20 ps, because their estimates have read
up to 43 ps high and a repair that stops at the uncertainty on its own estimate
would end short after routing. The final repair on the routed block adds no
margin over the specification's 0.05 ns. It reads the parasitics of each corner
in the form that the block's views carry, the nominal extraction with its
capacitance scaled by 1.12 for the slow corner and 0.88 for the fast, which on
release 1.1's block read within 1 ps of the sign-off. It extracts again after
each route of its repairs, so each round is judged on the wires it leaves.
Release 1.2's stage still read 9 ps high after its own route, so the release
record compares the final repair's hold with the sign-off's, and a gap that
recurs there is the case for a margin, not a figure chosen ahead of it. The
hold-cell target is at most 2,500 in the routed block, against release 1.1's
4,320.

Before its hold repair the routed repair evens out the clock trees on the
extracted wires. The tree builder balances on its own estimates, and its
gated branches ended up to 0.1 ns from the rest, 0.197 ns of skew among the
registers of ``clk``, against the specification's 0.15 ns; after the repair it
is 0.112 ns. The repair holds the macro branch and takes the SRAM clock pins
off the tree meanwhile, so that the lead is not taken for skew, and joins them
again in its first round.

Every stage's estimates and the routed stages' extraction take the vias'
resistance from the technology LEF, as the sign-off's extraction does. The
platform's RC settings give each cut a tenth of it, and with them the routed
stages read a fifth of the sign-off's wire resistance, which left their skew
and hold figures off the sign-off's.

Outline and pins
~~~~~~~~~~~~~~~~

The floorplan script derives the outline from the new cell area at 53% as
before, and keeps release 1.2's core of 3,621.12 x 1,209.60 um while the cells
fill it within the floorplan check's half point. Release 2.0's 1.129 mm2 of
cells with scan fill it to 53.19%, so the die, the columns, the spaces, the gap
and the rows are release 1.2's. The pins are placed on their released edge
segments by the placer of the floorplan stage, in an order that follows the
netlist, so the abstract is not pin-compatible with release 1.2. A build that
placed every pin at its release 1.2 place closed setup and skew worse (run
``release_2_0``, Attempts that failed).

Configurations and fallback
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tnr_138`` judges the build at 7.24 ns with the grade's locked limits, and
``tnr`` judges the same build at 8.51 ns, with a design description whose
period is 8.51 ns, so that its testbench and power workload also run at
117.5 MHz. Each configuration's power is measured at its own clock.

Both configurations judge one build, so a miss splits in two ways:

* If setup at 7.24 ns is still missed after three well-founded attempts,
  ``tnr_138`` lists its open items with the best figures and their causes, and
  ``tnr`` must still pass whole on the same build, since 8.51 ns only relaxes
  setup.
* A miss of any other figure (power, cells, area or hold cells) is a property
  of the build and holds for both configurations. The power goals of
  64.0 mW at 138.1 MHz and 54.5 mW at 117.5 MHz are the same 0.463 nJ a cycle,
  release 1.2's 0.4415 nJ plus 5%, so a build that draws 65 mW at 138.1 MHz
  draws about 55.3 mW at 117.5 MHz and fails both. ``tnr`` is then signed off on
  a build made at 8.51 ns from the same RTL with the flow's period variable,
  and the README says which build each configuration judged.

Targets
~~~~~~~

Each figure comes from a whole run of both configurations on a clean checkout.

=====================================  ========================================  ======================
 Figure                                Release 2.0 target                        Release 1.2
=====================================  ========================================  ======================
 Setup, ``func``, slow corner, 5% OCV  met at 7.24 ns (``tnr_138``) and at 8.51  +0.352 ns at 8.51 ns
                                       ns (``tnr``)
 Hold, every mode, both corners        met with the 0.05 ns hold uncertainty     +0.053 ns
 Workload power, typical corner        at most 64.0 mW at 138.1 MHz and 54.5 mW  51.88 mW at 117.5 MHz
                                       at 117.5 MHz
 Standard cells after synthesis        at most 60,000                            49,525
 Standard-cell area, routed            at most 1,350,000 um2                     1,258,983 um2
 Hold cells, routed                    at most 2,500                             4,320
 ``clk`` register skew                 at most 0.15 ns                           0.219 ns
 Cycles a tile, ``workload``           reported against release 1.2              1,754
 Cycles a tile, 128x16                 reported against release 1.2              1,295
=====================================  ========================================  ======================

The RTL before any change for the grade gives 1,754 and 1,295 cycles a tile in
the testbench at both periods.
