Verification
============

The reference model in model/ computes the output tiles, the vector field and
each tile's cycle count from the specification, and the value of ``FSAD``
after each frame. Its generator writes the testbench's cases to tests/cases.
The top-level testbench checks every output beat bit for bit against them,
and reads ``FSAD`` in every run (see `Frame SAD checks`_). It is written from
the specification alone.

Testbench runs
--------------

Where each frame's reference is the output of the frame before, the testbench
acts as the frame-buffer DMA that the interface describes. It writes every
output frame into one of two buffers and reads the next frame's strips from
the other, 256 beats ahead of the beat that the block takes. It fails on any
pixel that it reads before the block has written it or in the clock cycle in
which the block writes it. Where a core reset cut the frame before short, a
pixel that the cut frame sent must have been written by it, and any other
pixel must have been written last by an earlier frame. Every run except
``test=cfg_reset`` serves its references so. With the prefetch raised by
plusarg, every such run still passed at 1,526 beats and failed first at 1,527,
in the 128x16 frames.

=============================  ==================================================================
 Run                           Checks
=============================  ==================================================================
 ``test=workload``             four 128x64 frames, every stream ready; ``FIGURE tile_cycles``
 ``test=paced``                ISP at 512 beats per 2,000 cycles; each frame ends within 2,000
                               cycles of its last ISP beat
 ``test=backpressure``         random gaps on all three streams (seed 7)
 ``test=registers``            reset values, read-back, SIZE clamp, unmapped addresses, commits
                               while the core is held in reset, a commit ignored during a
                               handshake with an uncommitted write behind it, and a commit during
                               the last tile of frame 1 that must serve frames 2 and 3 wholly and
                               report frame 2 in ``STATUS``
 ``test=core_reset_gap``       core reset between the reference and ISP frame starts, then a
                               second reset that cuts frame 3 after four tiles
 ``test=core_reset_sof``       the same with the first reset just after the ISP frame start, and
                               the second while an output beat is held
 ``test=cfg_reset``            five frames, with register resets in mid-frame during a read,
                               before the core copies a pending commit of set B, so that frame 2
                               must keep set A, and at the start of frame 3 with set B pending
                               again, references streamed from the case
 ``test=ties``                 eight frames, in which every pair of candidate ranks ties at the
                               least score in blocks 1 to 3 with no lower rank tied
 ``test=vx_sweep``             every vx from -16 to +15 scored at each of the four block positions
 ``test=size_128x48``          padded bottom tile row; once frames 0 and 1 have left, the
                               reference stream of frame 2 is valid on about one cycle in 25, so
                               that the blend of the padded tile row meets window lines that have
                               not landed
 ``test=size_wmin``            the smallest legal frame, 128x16
 ``test=size_1280x32``         one full-width tile row, then a core reset after frame 1 in which
                               ``COMMIT`` must read 0, set B with the new size 1280x16 is written
                               and committed, and ``COMMIT`` must read 1; frames 2 and 3 must use
                               set B, and bit 0 must fall only once frame 2's first tile has all
                               its ISP beats
=============================  ==================================================================

Every run asserts the resets 0.1 ns before a rising edge of their clock, and a
monitor fails any change of ``isp_tready``, ``dma_ref_tready``,
``dma_out_tvalid`` or ``reg_ack`` away from a rising edge of its clock. While
a domain is in reset, counted from the second edge after its reset port falls,
its handshake outputs must be low and no beat may be taken. At the first edge
the domain still runs, so a held output beat, a ``tready`` that is high while
no beat is offered, and a ``reg_ack`` whose request is still high must not
change there. The core reset runs stop offering ISP and reference beats before
each reset until both ``tready`` outputs are high, and fail unless each
``tready`` was checked so at least once. The register reset run fails unless
``reg_ack`` was. The reset runs also make an access on every port in the first
cycle after each reset ends.
Assertions in the RTL check the eleven-cycle turnaround of the search, that no
window write reaches a slot that the current tile still reads, that every
field entry is below 3,600, and that the shadow is never copied in the cycle a
tile starts.

The checks of the commit and reset rules were first run on the RTL before
those rules changed, where the registers, both core reset runs and the
register reset run failed (for example ``isp_tready went to 0 at 117654.905
ns, 8.410 ns after the last rising edge of its clock``, and frame 3 taking
the uncommitted ``FLOOR`` write through the recorded commit). The
frame-buffer check, run on that RTL at 64x16, failed with ``reference of frame
1 read pixels (32, 0) at cycle 4432 before frame 0 wrote them``.

The checks added since were each seen to fail on a copy of the RTL or of the
testbench that was broken for the purpose, while the RTL as it stands passes:

==================================  ==============================================  ======================
 Check                              Broken copy                                     Run
==================================  ==============================================  ======================
 ``isp_tready`` at the first edge   ``isp_tready`` gated by a flop of ``rst_n``     ``core_reset_gap``
 ``dma_ref_tready`` likewise        ``dma_ref_tready`` gated the same way           ``core_reset_gap``
 ``reg_ack`` at the first edge      ``reg_ack`` gated by a flop of ``cfg_rst_n``    ``cfg_reset``
 withdrawn commit                   the register reset leaves the request set       ``cfg_reset``
 withdrawn commit                   the shadow's penalties follow the commit set    ``cfg_reset``
 ties of pairs 2-3 to 5-6           the compare gives the pair's ties to the        ``ties``
                                    higher rank
 cut frame, part that it sent       the DMA writes frame 4 into the buffer that     ``core_reset_gap``
                                    frame 4 reads
 cut frame, part that it never      the DMA writes frame 2 into the buffer that     ``core_reset_gap``
 sent                               frame 2 reads
 read in the cycle of the write     prefetch of 1,527 beats                         ``size_wmin``
==================================  ==============================================  ======================

The first failures were, in the same order (the ties line is that of pair 3-6,
and each of the five pairs fails at its own beat):

.. code-block:: text

   isp_tready fell at the first clk edge of the core reset, cycle 14542
   dma_ref_tready fell at the first clk edge of the core reset, cycle 14542
   reg_ack fell at the first cfg_clk edge of the register reset
   output beat 8193 (frame number 2, tile 0, line 0, beat 1): got 87f1d56c1b2 expected 87f9d36bdb2
   output beat 8200 (frame number 2, tile 0, line 0, beat 8): got 876af68f2f7 expected 875ef48daf1
   output beat 22690 (frame number 1, tile 4, line 10, beat 2): got 48035b80293 expected 48035a80293
   reference of frame 4 read pixels (0, 24) at cycle 57161 before frame 3 wrote them (last written by frame 4)
   reference of frame 2 read pixels (0, 24) at cycle 31672 that cut frame 1 never sent, but frame 2 wrote them
   reference of frame 1 read pixels (96, 0) in cycle 7424, in which frame 0 wrote them

The testbench and cases before these checks passed the broken copies of the
first, second, fourth and sixth rows (all five pairs), caught the ``reg_ack``
copy already, and caught the two broken DMA copies only later, as wrong output
beats.

Unit benches (``make unit``) cover the sample extractor over every slot and
offset with writes between runs, the current-tile buffer over all 128 half
rows, and the register port's commit handshake, ignored commits and reset
edges. The register port's bench also commits while the core is held in reset
after earlier commits, and holds a ``COMMIT`` write across a register reset,
during which the commit set must not change.

Coverage and mutants
--------------------

In release 1.1 the testbench and its cases were those of release 1.0, because
release 1.1 changed the RTL for area and power only, and no test was added or
changed. The unit benches of the current-tile buffer and the register port now
build the kit's clock-gate model, give ``scan_en`` a value, lower the
current-tile buffer's reset at 1 ns rather than at time zero, and drive
``copy_allow`` and ``core_busy`` 1 ns after the ``clk`` edge, where they had
raced the gate's latch. The register port's
unit bench was seen to fail with the commit set gated by every commit write,
and with the shadow gated by the synchronized request alone, the two wider
enables of the design review's case V2.

The sign-off command's coverage check passes, with 99.7% of lines (1,301 of
1,305) and 99.1% of branches (690 of 696) in a coverage run on the RTL and
testbench of release 1.1. The lines not reached at the top level are the core's
withdrawal of a copy when a register reset drops the request between the copy
and the first tile, which the register port's unit bench reaches, and two
search lines. In a mutant run on the same RTL and testbench, its mutant check
catches 27 of the 30 mutants drawn over all modules and 15 of the 20 drawn in
control logic, one more proved equivalent and three more set aside by its rules
(they change only an SRAM's idle pins or act only in scan mode). Eight survive.
No check of the specification's behaviour at the ports caught them, and the
testbench could not be extended in release 1.1. The reasons for the last three
come from reading the RTL and were not shown by a run:

=====================================================  ==========================================
 Mutant                                                Why it survives
=====================================================  ==========================================
 request synchronizer's first stage loses its reset    a commit pending at the end of a core reset
                                                       is copied one cycle earlier; the
                                                       specification gives no restart latency
 frame drop after a core reset one state late          the ISP frame is dropped one cycle later;
                                                       output is identical
 search start no longer clears the issue position      the position returns to 0 at every tile end
 bit 2 of the current-row arrival count inverted       the count never matches while data is due
 copy flag kept at the acknowledge                     the flag clears a few cycles later when the
                                                       request falls, before a new request can
                                                       arrive
 core reset bypass takes the inverted reset port       the bypass acts only with ``scan_mode`` at
                                                       1, which no functional run sets, and the
                                                       scan shift simulation resets nothing
 a field entry read no longer waits for a winner       not analysed in full; the read and the
 write                                                 write that meet are of entries the
                                                       forwarding of the last winners serves
 the luma row flag set by the last group alone         the output packer takes a row only when
                                                       both planes offer one, and the chroma row
                                                       is not ready earlier
=====================================================  ==========================================

Release 1.0's survivor in which update 2 of block 2 was written at the
prefetch is no longer drawn, because its line changed. The mutant run first
failed in release 1.1, at 25 of 30 and 13 of 20, while the words of the gated
register arrays were written on several gated clocks of one array. The
command's prover could then not model the design and tried no survivor, and
its RTL check could not read it either. With each such word in a register of
its own the prover ran again, and the figures above followed with the same
testbench.

The project's own checks
------------------------

The sign-off command leaves five checks to the project: the scan shift
simulation, the four-state run, the bit-slice check, the floorplan check and
the target check. The views check and the placement check of the hand-off
views are the project's too. Each has a planted fault in the sign-off
configuration, which the command's faults check plants in a copy of the
project and its build. The check must pass on the clean copy and fail on the
planted one with the stated message. Faults that need the routed build run
only at a release.

==========================  ==============================================  ========  ======================================================
 Check                      Planted fault                                   Release   Message
==========================  ==============================================  ========  ======================================================
 scan shift                 two flops of chain 3 swapped in the chain       yes       ``scan_shift: chain 3 position 200 holds``
                            table
 four-state run             the reset taken off the ``dma_out_tvalid``      no        ``xcheck: dma_out_tvalid unknown``
                            flop
 bit slices                 a SAD lane register moved 10 um from its slot   yes       ``(SAD lanes): moved 10.000 um across``
 floorplan                  a current-tile SRAM turned R180                 no        ``macro u_cur.u_bank0.u_macro is R180``
 floorplan                  ``isp_tvalid`` moved to the south edge          no        ``pin isp_tvalid ... is off its place on the north edge``
 targets                    rows 10% wider, 48.40% utilization              no        ``FAIL utilization: 48.40 % at the floorplan``
 views                      ``isp_tvalid`` of the abstract moved to the     yes       ``isp_tvalid at 0 600.14 ... is not on the north edge``
                            west edge
==========================  ==============================================  ========  ======================================================

The four-state run first passed with its fault planted, because its
testbench drove ``dma_out_tready`` at random during reset and so cleared the
unreset flop before the first sample. The DMA of that testbench now keeps
``dma_out_tready`` low until the streams start, as an idle DMA does, and the
fault is caught. The other checks caught their faults as they stood.

Frame SAD checks
----------------

The reference model gives the expected ``FSAD`` of every frame of each case,
which the generator writes to ``fsad.hex`` beside the case's other files. The
testbench reads ``FSAD`` through the register port and compares it with that
value in these runs:

=====================  ==========================================================================
 Run                   ``FSAD`` checks
=====================  ==========================================================================
 ``workload``,         ``FSAD`` after the last output beat of every frame, against the model;
 ``paced``,            ``size_128x48`` has a padded bottom tile row
 ``backpressure``,
 ``size_128x48``
 ``registers``         reset value 0, a write to ``FSAD`` is ignored, 0x22 among the mapped
                       addresses; at the end a core reset with the request low and the
                       acknowledge high, then ``FSAD`` and ``ID`` read in the first ``cfg_clk``
                       cycle after it
 ``core_reset_gap``    a core reset in frame 0 (``FSAD`` stays 0), and one with the request
                       high before the acknowledge (``FSAD`` keeps the older frame); frames 4 and
                       5 are then reported
 ``core_reset_sof``    a core reset in frame 0, and one with request and acknowledge both high
                       (``FSAD`` holds frame 2 whole); frames 4 and 5 are then reported
 ``cfg_reset``         ``FSAD`` around the three register resets of the run; frames 3 and 4
                       against the register set that the output shows was used
 ``ties``              a register reset at each step of the handshake (frames 1, 3 and 5),
                       each followed by reads of ``FSAD``, ``ID`` and ``FSAD`` from the first
                       ``cfg_clk`` cycle after it; frame 7 ends while frame 6's acknowledge is
                       high and is not reported
 ``vx_sweep``          a register reset held over three frame ends: ``FSAD`` reads 0 until
                       frame 4, which ended after the reset, is reported (design review, W4)
 ``size_wmin``         the smallest frame, 128x16: frame 2 ends while frame 1's request waits,
                       so ``FSAD`` shows frame 1
 ``size_1280x32``      a read of ``FSAD`` in the edge that loads it gives the whole old value,
                       and the next read the new one
=====================  ==========================================================================

To hold the handshake at one step, a run stops ``cfg_clk`` low and restarts it
on chosen edges, and the step follows from counting edges. Each placement was
confirmed once with a probe build that is not part of the testbench. Adding
``fsad.hex`` left the other files of every case byte for byte as they were.
The four-state run also reads ``FSAD`` after each reset.

These checks came with release 1.2. Its ECO left release 1.1's testbench and
cases in the checkout, and make applied the changes of the model and the
testbench to a copy of the checkout together with the RTL change. The ECO's
sign-off configuration ran the copy's testbench on the patched RTL and on the
ECO's netlist. From release 2.0 the checks and ``fsad.hex`` are part of the
testbench and its cases.

In release 1.2 the runs on the patched copy (``--only design,bench`` and
``--only coverage,mutants``) all passed, with ``FIGURE tile_cycles`` 1,754 and
``tile_cycles_wmin`` 1,295, and took 22.2 s of processor time against 20.5 s
before. Coverage was 99.70% of lines and 99.16% of branches, and
``tnr_frame_sad`` was covered in full. The sign-off's draw caught 28 of 30
mutants and 15 of 20 in control logic. Three of its mutants fell in
``tnr_frame_sad``, and none survived there or in the read path. The seven
survivors lay in release 1.1's logic. The whole sign-off and the release run
of release 1.2 (run ``release_1_2``) gave the same coverage and mutant figures.

Copies of the RTL broken by hand were each run once in release 1.2: without
the armed flag (caught in ``ties`` and ``vx_sweep``), with the request not
cleared by a core reset (``core_reset_gap``), with the sum not restarted at a
frame's first block (every run), and with ``FSAD`` not cleared by a register
reset (``cfg_reset``, ``ties`` and ``vx_sweep``). The four-state run failed on
a copy whose ``FSAD`` has no reset. Of 27 such changes to ``tnr_frame_sad``
and the read path, 17 were caught; the ten others are listed below.

Release 2.0
-----------

Release 2.0 builds the block at 7.24 ns from release 1.2's RTL, with the frame
SAD unit in the sources, and changes no RTL: the testbench and its cases are
release 1.2's patched testbench and cases, which are now the checkout's own.
Each configuration runs the testbench at its own ``clk`` period, ``tnr_138``
at 7.24 ns and ``tnr`` at 8.51 ns, and each passes all twelve runs on the RTL
and on the netlists, with the bound assertion of the turnaround loop in place
(run ``release_2_0``). The tile schedule is the same at both periods: 1,754
cycles a tile on the workload and 1,295 at 128x16, as in release 1.2.

Coverage and mutants, in CI on commit 9ef8765 and in run ``release_2_0``, are
release 1.2's: 99.70% of lines (1,333 of 1,337) and 99.16% of branches (706 of
712); 28 of 30 mutants and 15 of 20 in control logic caught. The draw and
every verdict equal release 1.2's: the seven mutants that survive are seven of
the eight in the table in Coverage and mutants (all but the request
synchronizer's lost reset), and the grade brought no new survivor.

Release 2.1
-----------

Release 2.1 repairs three defects of release 2.0's RTL, and each has a test
that was run on release 2.0's RTL and failed there. The sign-off allows the
testbench twelve runs, so the two new sequences extend the runs of the padded
and wide cases, whose cases gain frames at their end (the earlier frames'
files are unchanged, apart from the padded case's counts of tiles 14 and 15,
which now have a following frame's strips to write):

=====================================  ======================================  ==========================================================
 Defect                                Test                                    First failure on release 2.0's RTL
=====================================  ======================================  ==========================================================
 blend of a padded tile row reads      ``test=size_128x48``, frame 2           ``output beat 10680 (frame number 2, tile 4, line 27,
 window lines that have not landed                                             beat 8): got 8a7e2185a2c expected 8a722e83636``
 commit written in a core reset        ``test=size_1280x32``, after frame 1;   ``COMMIT in core reset before the commit: register 0x20
 after earlier commits is ignored      unit bench of the register port         read 00000001, expected 00000000``
 ``COMMIT`` write held across a        unit bench of the register port         ``COMMIT write held across a register reset: commit set
 register reset loads the commit set                                           changed 3 cfg_clk cycles into the reset, width 40``
=====================================  ======================================  ==========================================================

Coverage in CI on commit 9133763 was 99.70% of lines (1,347 of 1,351) and
99.16% of branches (712 of 718). The RTL changed, so the mutant draw is not
release 2.0's: 28 of 30 mutants and 14 of 20 in control logic were caught.
Seven of the eight survivors match rows of the table in Coverage and mutants
by place and kind (all but the request synchronizer's lost reset), as read
from the draw's list. The eighth holds the chroma
sample extractor's read ready at 1. Both extractors take every blend run in
the same cycle, with runs of the same length and the same window writes, so
the chroma one is ready whenever the luma one is; that reason comes from
reading the RTL and was not shown by a run.

Each extended run was also run on release 2.0's RTL with one of the two
repairs: with the register port's alone, ``test=size_128x48`` failed as above
and ``test=size_1280x32`` passed, and with the blend's alone the reverse. On
the repaired RTL all twelve runs and the unit benches pass. In a first form
of the sequence, on a case of its own that went from 128x32 to 128x16, a copy
of the testbench with its register checks taken out read ``COMMIT`` as 3 after
the commit on release 2.0's RTL, and its output check then failed at the first
beat of frame 2 that set A gives differently. In the padded case frame 2 stands still,
so the zero vector wins and the padded tile row reads window lines below 31; a
third pan of (8, 8) had kept those reads within lines 0 to 31 and passed on
release 2.0's RTL. Frame 2 of the wide case takes lines 0 to 15 of frame 1's
output as its reference, as the DMA reads them at the new size.

Known weaknesses
----------------

* In the ties case 10 of the 21 pairs of ranks, 2-3 and 3-4 among them, share
  the least score without a lower rank only where a higher rank shares it too.
* The model was checked only against a second implementation written with it,
  not against an independent one.
* A core reset that meets the few ``cfg_clk`` cycles in which the register
  side takes the frame number of a completed commit can leave a wrong number in
  ``STATUS`` bits 3:2 until the set is offered again and acknowledged. This was
  found by reading the RTL in the review of release 2.1 and holds for release
  2.0 too; no run shows it.
* No run checks the commit that a ``COMMIT`` write still held when a register
  reset ends makes after it (design review, Y1).
* ``test=size_128x48`` shows the blend's line rule with the default seed, at
  tile 4 of frame 2. Another draw of the sparse reference stream may meet the
  rule at other tiles or, in principle, not at all.
* The testbench changes only the height between sizes, so that its frame
  buffer keeps its line stride. Frames 2 and 3 of ``test=size_1280x32``
  (1280x16) are not held to the model's counts: after the core reset they took
  101,054 cycles against the model's 100,908, and a trial check of tiles 81 to
  88 was 18 cycles over the model's sum. The cause was not analysed.
* Frames narrower than 128 are legal in the model but excluded by ``WMIN`` and
  not run on the RTL.
* The frame-buffer checks follow the testbench's own record of the frame that
  wrote each pixel. The older pixels that a cut frame leaves are checked only
  through the output beats.
* A ``tready`` is checked at the first edge of a core reset only while no beat
  is offered, because a port may lower it for flow control at any edge. The
  core reset runs idle their sources for this, which moves the first reset of
  ``test=core_reset_sof`` from 3 to 1,127 cycles after the ISP frame start,
  with the ISP stream paused after the first three beats of the frame.
* In ``test=cfg_reset`` the register reset at the start of frame 3 still lands
  after the copy, so frames 3 and 4 take the new set, and no run takes the
  old-then-new path of its either-or check. The old set is checked in frame 2,
  after the reset that withdraws a commit.
* The reset that withdraws the commit lands about 15 cycles after the output of
  the next-to-last tile of frame 1 ends, which the testbench takes to be ahead
  of the copy at the end of the last tile's blend. The copy itself is not
  visible at the ports.
* The edge monitor compares change times with the clock edge exactly, which
  suits only zero-delay simulation.
* The scan shift simulation checks shift only, not capture.
* That each clock gate's enable equals its group's load condition is shown
  only by the bit-exact output and the unit benches, not by an assertion on
  each gate.
* A clock gate's enable path is timed by static timing alone. No simulation
  has delays.
* The gates of groups whose reset value is read also open in reset. The
  reason is the two-state simulators, which see no reset edge when a run starts
  in reset. Hardware holds those flops by their clear pins.
* No case sums above 4,506,369, so bits 23 to 29 of the accumulator and of
  ``FSAD`` are never above 0 in a run. Frames large enough to reach them do
  not fit the testbench's time.
* The held word's load condition without its term ``~ack_seen`` passes every
  run. The difference shows at the ports only when a frame's last block is
  decided in the one ``clk`` cycle before the synchronized acknowledge falls,
  which the testbench cannot place from the ports.
* Six more hand-made changes to ``tnr_frame_sad`` show nothing at the ports in
  any run that was set up: the sum not cleared by a core reset, the take
  without ``~ack_q``, the acknowledge falling early, the armed flag set at
  all times, ``FSAD``'s gate without its reset term, and the gate keyed on
  the synchronized request alone.
* The core reset with the request low and the acknowledge high ends the
  ``registers`` run, so no later frame is checked after it.
* In both core reset runs the first reset comes while frame 0's seventh tile
  is processed, so the last 1,024 (``core_reset_gap``) and 525
  (``core_reset_sof``) output beats of frame 0 are never compared. The
  testbench checks that this reset comes before frame 0's last tile is
  searched and expects ``FSAD`` 0 there.
* Placing a reset at a step of the ``FSAD`` handshake assumes two-stage
  synchronizers, a 20 ns ``cfg_clk``, and three ``clk`` periods longer than a
  ``cfg_clk`` period by more than 1 ns, which holds at 8.51 ns and, with
  21.72 ns, at 7.24 ns.
