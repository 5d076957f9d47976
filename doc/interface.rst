Maipure-TNR interface
=====================

The block has three AXI4-Stream links and a register port. The core runs on
``clk`` and the registers on ``cfg_clk``, which is asynchronous to it. Each
domain has its own active-low reset, which passes a synchronizer in its own
domain (see `Resets`_).

Ports
-----

=====================  ====  =====  ============  ===========================================
 Port                  Dir   Bits   Clock         Use
=====================  ====  =====  ============  ===========================================
 ``clk``               in    1                    core clock, 117.5 MHz
 ``rst_n``             in    1                    core reset, active low
 ``isp_tdata``         in    40     ``clk``       current-tile beat
 ``isp_tvalid``        in    1      ``clk``
 ``isp_tready``        out   1      ``clk``
 ``isp_tlast``         in    1      ``clk``       last beat of a tile
 ``isp_tuser``         in    3      ``clk``       [0] first beat of a frame, [2:1] frame number
 ``dma_ref_tdata``     in    40     ``clk``       reference window beat
 ``dma_ref_tvalid``    in    1      ``clk``
 ``dma_ref_tready``    out   1      ``clk``
 ``dma_ref_tlast``     in    1      ``clk``       last beat of a strip
 ``dma_ref_tuser``     in    3      ``clk``       [0] first beat of a frame, [2:1] frame served
 ``dma_out_tdata``     out   40     ``clk``       denoised beat
 ``dma_out_tvalid``    out   1      ``clk``
 ``dma_out_tready``    in    1      ``clk``
 ``dma_out_tlast``     out   1      ``clk``       last beat of a tile
 ``dma_out_tuser``     out   3      ``clk``       [0] first beat of a frame, [2:1] frame denoised
 ``cfg_clk``           in    1                    register clock, 50 MHz
 ``cfg_rst_n``         in    1                    register reset, active low
 ``reg_req``           in    1      ``cfg_clk``   request
 ``reg_write``         in    1      ``cfg_clk``   1 for a write
 ``reg_addr``          in    8      ``cfg_clk``   register address
 ``reg_wdata``         in    32     ``cfg_clk``   write data
 ``reg_ack``           out   1      ``cfg_clk``   acknowledge
 ``reg_rdata``         out   32     ``cfg_clk``   read data, valid while ``reg_ack`` is high
 ``scan_mode``         in    1                    0 in functional mode
 ``scan_en``           in    1                    scan shift enable
 ``scan_in``           in    8                    chain inputs
 ``scan_out``          out   8                    chain outputs
=====================  ====  =====  ============  ===========================================

Beats
-----

A beat carries one pixel pair: Y0 in bits 9:0, Cb in 19:10, Y1 in 29:20 and Cr
in 39:30. Y0 is the even column, and Cb and Cr are co-sited with it.

A tile is 512 beats, 32 lines of 16 beats, line by line and left to right.
Tiles follow in raster order, and ``tlast`` marks the last beat of each. The
block counts the beats of tiles and strips and does not read ``tlast``, so a
stream whose ``tlast`` disagrees with the count is taken by the count. The
ISP sends every line of the bottom tile row, padded lines included, and the
block returns them all.

A strip is 768 beats, 48 lines of 16 beats, and ``tlast`` marks its last beat.
For each tile row the DMA sends strips 0 to ``TW``, as the specification
describes them, with the edge pixels of the frame replicated beyond it: a beat
wholly outside the frame repeats the nearest edge pixel in Y0 and Y1 and that
pixel's Cb and Cr.

Frame buffer
~~~~~~~~~~~~

The DMA writes each frame's output tiles into a frame buffer other than the
one that it reads that frame's reference strips from, and reads the next
frame's strips from the buffer just written. It must not hold the reference
stream back to wait for output beats, and it reads the buffer as it stands. After a core reset has cut
a frame short, the part of that frame that was never sent still holds older
pixels, and the next frame is denoised against them.

In normal operation, at every legal frame size, each output beat of frame
``n`` leaves the block before the DMA reads its pixels for frame ``n + 1``, as
long as the DMA reads no more than 256 beats (16 strip lines) ahead of the beat
that the block takes. This sets ``WMIN`` to 128 (see the specification's cycle
budget).

Frame numbers
~~~~~~~~~~~~~

On each stream ``tuser[0]`` is 1 on the first beat of a frame and 0 elsewhere,
and ``tuser[2:1]`` carries the frame number on every beat of the frame. The
reference stream carries the number of the frame that it serves, and the output
echoes the number of the ISP frame that it denoises. In normal operation the
numbers are only passed on and may follow any sequence. The frame match after a
core reset needs each stream's number to count up by one, modulo 4, from frame
to frame.

Register port
-------------

The port is four-phase and timed to ``cfg_clk``. The master sets ``reg_write``,
``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. The block performs the
access, drives ``reg_rdata`` and raises ``reg_ack`` one cycle later, at the
first rising edge of ``cfg_clk`` that sees the request.
The master drops ``reg_req``, and the block then drops ``reg_ack``. The inputs
must stay stable while ``reg_req`` is high. ``reg_ack`` never waits for the
core, so every access ends within three ``cfg_clk`` cycles of the request,
whatever the core's state.

Registers
---------

Addresses not listed read as zero and ignore writes. Fields not listed read as
zero.

=========  ==============  ======  ===========================================  ==================
 Address   Name            Access  Fields                                       Reset
=========  ==============  ======  ===========================================  ==================
 0x00      ``ID``          RO      [31:0] block identity                        0x544E5201
 0x01      ``SIZE``        RW      [10:5] width / 32, [25:20] height / 16       1280 x 720
 0x02      ``PEN_ST``      RW      [11:0] spatial, [27:16] temporal             0, 16
 0x03      ``PEN_UZ``      RW      [11:0] update, [27:16] zero                  64, 32
 0x04      ``FLOOR``       RW      [3:0] floor shift ``FS``                     8
 0x08-0F   ``UPD0``-7      RW      [4:0] vx, [11:8] vy, two's complement        see below
 0x10-13   ``KTAB0``-3     RW      [5:0] ``K[4a]``, [13:8] ``K[4a+1]``,         see below
                                   [21:16] ``K[4a+2]``, [29:24] ``K[4a+3]``
 0x20      ``COMMIT``      RW      write: bit 0 set commits;
                                   read: [0] busy, [1] ignored                  0
 0x21      ``STATUS``      RO      [0] core holds a set, [1] core busy,         0
                                   [3:2] first frame of the set
 0x22      ``FSAD``        RO      from release 1.2: [29:0] sum of the winning  0
                                   SADs of the last complete frame, [31:30]
                                   its frame number
=========  ==============  ======  ===========================================  ==================

``SIZE`` holds the width in units of 32 and the height in units of 16, so that
the low bits of each dimension read as zero. A written width outside ``WMIN``
to 1280 and a height outside 16 to 720 are stored clamped to the nearest legal
value. The reset update table is (1, 0), (0, 1), (3, 0), (0, 2), (-1, 0),
(0, -1), (-3, 0) and (0, -2). The reset strength table ``K[0]`` to ``K[15]`` is
4, 6, 8, 12, 16, 20, 24, 28, 32, 36, 40, 44, 48, 52, 56 and 63.

``FSAD`` is described under `Frame SAD statistic`_. Releases 1.0 and 1.1 read
0 at 0x22, and ``ID`` does not tell the releases apart.

Commit
------

The core uses a shadow copy of the registers, which changes only at a frame
boundary, so every frame is processed with one whole set.

A write of 1 to ``COMMIT`` bit 0 loads every register into the commit set in
one ``cfg_clk`` cycle and raises a request, which crosses into ``clk`` through a
synchronizer. The commit set has no reset and changes only on a commit, so it
stays stable while the core copies it. The core copies the commit set into its
shadow in one cycle between frames, after the last pixel row of a frame's last
tile has left the blend and before the search of the next frame's first tile,
or at once while it has no frame in hand (after a reset, until the streams are
matched). It acknowledges when it takes the first tile processed with the copy
for its search, and keeps that tile's frame number (``tuser[2:1]`` of its ISP
frame). The request falls when the acknowledge is seen, and the acknowledge
falls when the request has.

A commit therefore serves the first frame whose first search starts after the
request reaches the core, which can be a frame whose first ISP beats the block
has already taken. ``COMMIT`` bit 0 reads 1 from the write until the
acknowledge has fallen, and ``STATUS`` bits 3:2 then give the number of the
first frame processed with the set. Bit 0 also reads 1 while the commit set is
offered again once a core reset has ended (see `Core reset alone`_).

A commit written while ``COMMIT`` bit 0 reads 1 is ignored and sets bit 1,
which the next commit that is taken clears. Software reads bit 0 before it
commits and bit 1 after, and commits again once bit 0 reads 0 if bit 1 is set.
Registers written while a commit is in progress reach the core only with a
later commit that is taken. A commit written while the core is held in reset
is acknowledged by the register port at once and completes once the core runs
and starts its first tile.

A commit that changes ``SIZE`` must reach the core after the first search of
the last frame of the old size has started and before the first search of the
first frame of the new size, for example while both streams are held at the
frame boundary.

``STATUS`` bit 1 is 1 while the core clears the field, and from the moment it
takes a tile whose 512 beats are in for its search, waits for the tile's strips
included, to the end of that tile's blend. It is 0 while the core waits for a
tile's ISP beats. Bit 0 is 1 once the core has copied a set since its reset. Bits 1:0 reach ``cfg_clk`` through two-stage synchronizers and lag the
core by up to three ``cfg_clk`` cycles. Bits 3:2 are taken into ``cfg_clk``
when the acknowledge is seen.

Until the first commit after power-up the core keeps ``isp_tready`` and
``dma_ref_tready`` low.

Frame SAD statistic
-------------------

``FSAD`` tells firmware how well the last complete frame matched its
reference. Bits 29:0 hold the sum of the winning SAD ``S(bx, by)`` of every
searched block of the frame, which is the SAD of the winning candidate without
its penalty (see the specification, section Motion estimation). Bits 31:30
hold the frame's number, ``tuser[2:1]`` of its ISP frame. Blocks that lie
wholly in padded lines are not searched and add nothing. The largest sum, 3,600
blocks of 16 x 16 x 1,023, is 942,796,800, which is below 2^30, so the sum
never saturates.

The core adds each block's ``S`` to a 30-bit accumulator (``sum_q``) when the
block's winner is written to the vector field, and starts again from 0 at block
(0, 0). A frame is complete when the winner of its last searched block,
``(BW-1, BH-1)``, is decided. At that block the core loads the new sum and the
frame number into a 32-bit held word (``held_q``) and raises its request
(``request_q``), but only while no handshake runs, that is while the request
and the synchronized acknowledge are both low. The held word changes at no
other time.

The held word reaches ``FSAD`` through a four-phase handshake:

1. The request passes a two-stage synchronizer into ``cfg_clk``.
2. When the register side sees the request high while its acknowledge
   (``ack_q``) is low, it loads all 32 bits of ``FSAD`` from the held word and
   raises the acknowledge, both at the same edge.
3. The acknowledge passes a two-stage synchronizer into ``clk``, and the core
   drops the request when it sees the acknowledge.
4. The register side drops the acknowledge when it sees the request low, and
   the core may raise its next request once it sees the acknowledge low.

``FSAD`` loads at most four ``cfg_clk`` cycles (80 ns) after the request
rises, and the whole handshake ends within about 220 ns. A frame lasts far
longer, so in normal operation every frame is reported, and ``FSAD`` holds
frame ``n`` from well before the last output beat of frame ``n`` until frame
``n + 1`` is reported.

A frame that ends while a handshake still runs is not reported, and ``FSAD``
keeps the older frame, whose number shows it. This happens while a register
reset holds the register side (see `Register reset alone`_). A frame cut short
by a core reset is never reported, because its last block is never decided.

Firmware reads ``FSAD`` once a frame, for example after the last output beat
of each frame, and compares the sums of successive frames. The frame numbers
of two reads that it compares must differ by 1 modulo 4, and both frames must
have the same size. A sharp rise of the sum marks a scene cut. The firmware
then commits a strength table that filters less (larger ``K`` values) and
commits the usual table again once the sums settle.

Resets
------

Each reset port is synchronized in its own domain for both edges: a two-stage
synchronizer samples ``rst_n`` on ``clk`` and ``cfg_rst_n`` on ``cfg_clk``, and
its output resets the domain's registers. A domain therefore enters reset on
the second rising edge of its clock after its reset port falls, and leaves it
on the second rising edge after the port rises. The clock must run for at least
three cycles while the reset is asserted. The handshake outputs ``isp_tready``,
``dma_ref_tready``, ``dma_out_tvalid`` and ``reg_ack`` change only just after a
rising edge of their clock, at a reset too, so a neighbour that stays out of
reset always sees a whole handshake.

No port accepts a transfer while the logic behind it is in reset.
``isp_tready``, ``dma_ref_tready`` and ``dma_out_tvalid`` fall at the edge where
the core enters reset and stay low until it has left it, and ``reg_ack`` does
the same for the register reset. A beat taken at that edge is lost with the
others in flight.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` clears the core: tiles, strips and output beats in flight are lost,
the strip counter restarts at 0 and the vector field is cleared. The registers,
the commit set and a commit in flight on the register side are kept. While the
core is held in reset, ``COMMIT`` reads as it did before the reset, and a
commit written then while bit 0 reads 0 is taken and serves the first frame
after it. After the
reset ends, the core asks the register side to offer the commit set again,
which it does through the same handshake when a commit has been made since the
register reset, and copies it. The field is then cleared (460 cycles) while the
streams stay idle.

The core then takes beats on the ISP and reference streams, discarding them,
until each shows the first beat of a frame. Each stream port is a two-beat
buffer behind a registered ``tready``, so the first beat of the frame and at
most one more are taken into it before the stream is held. When
the two frame numbers are equal, the frame starts. Otherwise the stream that is
behind, the one whose number ``nb`` gives ``(na - nb) mod 4`` of 1 or 2 against
the other's ``na``, discards its whole frame and is compared again at its next
frame start. The reference stream counts as behind when the difference is 2.
Output starts with the first matched frame. Frame numbers are compared only
after a core reset, and in normal operation the streams must stay in step.

For the frame SAD statistic, ``rst_n`` clears the accumulator and the request
and keeps the held word. ``FSAD`` and the register side of the handshake are
not touched. The frame that the reset cuts short is never reported, and the
sum starts again at block (0, 0) of the first matched frame. At each step of
the handshake a core reset alone does the following:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step when the core reset starts
     - Outcome
   * - Idle
     - ``FSAD`` keeps the last frame reported.
   * - Request raised, not yet seen by the register side
     - The request falls. If the register side's synchronizer has already
       caught it, ``FSAD`` loads the whole held word and the handshake ends
       as usual. Otherwise ``FSAD`` keeps the older frame, and the frame that
       raised the request is not reported.
   * - Request seen and acknowledge raised
     - ``FSAD`` already holds the frame. The request falls with the reset, and
       the acknowledge falls when the register side sees it low.
   * - Request dropped, acknowledge still high
     - Nothing changes, and the acknowledge falls as usual.

In every case the core raises no new request until it sees the acknowledge
low, and the held word does not change before then.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

``cfg_rst_n`` returns the registers to their reset values and ends any
handshake on the register side, and clears ``COMMIT`` bit 1. The commit set and
the core's shadow are kept, and the core goes on with its current set. The
commit set loads only on a commit that the port takes, so it does not change
while the register side is in reset. A ``COMMIT`` write whose request is
still high when the reset ends is taken as a new access (see `First access
after a reset`_) and commits the registers' reset values. A frame
that starts during the register reset uses either the whole old set or the
whole new one. The register side raises no request until the core's
acknowledge has fallen. After a register reset, a later core reset leaves the
core idle until the next commit.

For the frame SAD statistic, ``cfg_rst_n`` returns ``FSAD``, the acknowledge
and the register side's armed flag (``armed_q``) to 0, and the core keeps its
accumulator, held word and request. After the reset the register side arms in
the first cycle in which it sees the synchronized request low, and ``FSAD``
loads only while it is armed. A request that it sees high in the first cycle
after the reset ends is acknowledged without loading ``FSAD``, so the first
value after a register reset comes from a frame that ended after it, or in its
last two ``cfg_clk`` cycles, before the request had passed the synchronizer.
An older frame's number could otherwise alias with the frames that follow (see
the design review, W4). At each step of the handshake a register reset alone
does the following:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step when the register reset starts
     - Outcome
   * - Idle
     - ``FSAD`` reads 0 until the next frame is reported.
   * - Request raised, not yet seen by the register side
     - Nothing acknowledges the request during the reset, so it stands, and
       frames that end meanwhile are not reported. After the reset it is
       acknowledged without loading ``FSAD``, which reads 0 until the next
       frame is reported.
   * - Request seen and acknowledge raised
     - ``FSAD`` and the acknowledge return to 0. If the core has seen the
       acknowledge, it drops the request and the handshake ends. Otherwise the
       request stands and is acknowledged after the reset without loading
       ``FSAD``. Either way ``FSAD`` reads 0 until the next frame is
       reported.
   * - Request dropped, acknowledge still high
     - The acknowledge falls with the reset, which ends the handshake.
       ``FSAD`` reads 0 until the next frame is reported.

A register reset held over several frames therefore reports none of them.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A request that is high in the first ``cfg_clk`` cycle after the register reset
ends is taken as a new access. The stream ports accept beats only as described
above, and a beat held valid across the end of a core reset is transferred when
``tready`` rises.

A read of ``FSAD`` in the first ``cfg_clk`` cycle after the register reset
ends returns 0, because ``FSAD`` cannot load before the register side has
armed. A core reset does not reach ``FSAD``, so a read in the first
``cfg_clk`` cycle after a core reset ends returns the whole value that
``FSAD`` holds, as at any other time.

Requests that meet
------------------

=================================================  ===========================================
 Case                                              Outcome
=================================================  ===========================================
 window write and read of the same bank            the write goes first, the read waits a cycle
 field write and read of the same entry            the read returns the new vector
 ISP write and tile read of the same cur bank      cannot meet: the ISP fills the other bank
 commit and frame start in the same ``clk`` cycle  the new set serves the frame
 commit while ``COMMIT`` bit 0 reads 1             the commit is ignored and bit 1 is set
 output and reference read of the same pixel       the output leaves first (see `Frame buffer`_)
 register write and commit load in one cycle       cannot meet: the port serves one access
 register reset during a commit                    the frame uses the whole old or new set
 core reset during a commit                        the set is offered again after the reset
 ``FSAD`` read at the edge where ``FSAD`` loads    the whole old value, never a mix, because
                                                   ``FSAD`` loads its 32 bits at one edge and
                                                   the read data register (``rdata_q``) takes
                                                   them at one edge. A read an edge later
                                                   returns the whole new value.
 frame ends while an ``FSAD`` handshake runs       the frame is not reported, and ``FSAD``
                                                   keeps the older frame and its number
 core reset during an ``FSAD`` request             the request is taken whole or not at all
 register reset during an ``FSAD`` request         the request is acknowledged after the reset
                                                   without loading ``FSAD`` (design review,
                                                   W4)
=================================================  ===========================================
