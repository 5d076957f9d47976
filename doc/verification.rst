Verification
============

The reference model in model/ computes the output tiles, the vector field and
each tile's cycle count from the specification. Its generator writes the
testbench's cases to tests/cases. The top-level testbench checks every output
beat bit for bit against them and is written from the specification alone.

Testbench runs
--------------

Where each frame's reference is the output of the frame before, the testbench
acts as the frame-buffer DMA that the interface describes. It writes every
output frame into one of two buffers and reads the next frame's strips from
the other, 256 beats ahead of the beat that the block takes, and fails on any
pixel that it reads before the block has written it. Every run except
``test=cfg_reset`` serves its references so. With the prefetch raised by
plusarg, every such run still passed at 1,527 beats and failed first at 1,528,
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
 ``test=cfg_reset``            register resets in mid-frame and with a commit pending at a frame
                               start, references streamed from the case
 ``test=ties``                 every pair of candidate ranks ties at the least score in blocks 1 to 3
 ``test=vx_sweep``             every vx from -16 to +15 scored at each of the four block positions
 ``test=size_128x48``          padded bottom tile row
 ``test=size_wmin``            the smallest legal frame, 128x16
 ``test=size_1280x32``         one full-width tile row
=============================  ==================================================================

Every run asserts the resets 0.1 ns before a rising edge of their clock, and a
monitor fails any change of ``isp_tready``, ``dma_ref_tready``,
``dma_out_tvalid`` or ``reg_ack`` away from a rising edge of its clock. While
a domain is in reset, counted from the second edge after its reset port falls,
its handshake outputs must be low and no beat may be taken. The reset runs
also make an access on every port in the first cycle after each reset ends.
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

Unit benches (``make unit``) cover the sample extractor over every slot and
offset with writes between runs, the current-tile buffer over all 128 half
rows, and the register port's commit handshake, ignored commits and reset
edges.

Coverage and mutants
--------------------

The sign-off command's coverage check passes (99.8% of lines and 99.2% of
branches in run ``signoff_commit_reset``). The lines not reached at the top
level are the core's withdrawal of a copy when a register reset drops the
request between the copy and the first tile, which the register port's unit
bench reaches, and one search branch. Its mutant check catches 29 of the 30
mutants drawn over all modules and 15 of the 20 drawn in control logic. Six
survive, and no check of the specification's behaviour at the ports can catch
them:

=====================================================  ==========================================
 Mutant                                                Why it survives
=====================================================  ==========================================
 request synchronizer's first stage loses its reset    a commit pending at the end of a core reset
                                                       is copied one cycle earlier; the
                                                       specification gives no restart latency
 frame drop after a core reset one state late          the ISP frame is dropped one cycle later;
                                                       output is identical
 update 2 of block 2 written at prefetch               block 1's finish overwrites the entry
                                                       before block 2 may issue it
 search start no longer clears the issue position      the position returns to 0 at every tile end
 bit 2 of the current-row arrival count inverted       the count never matches while data is due
 copy flag kept at the acknowledge                     the flag clears a few cycles later when the
                                                       request falls, before a new request can
                                                       arrive
=====================================================  ==========================================

Known weaknesses
----------------

* In the ties case every pair of ranks ties at the least score, but only 16
  of the 21 pairs tie with no lower rank beside them. Pairs 2-3, 3-4, 3-6, 4-6
  and 5-6 always have a lower-ranked candidate tied too.
* The model was checked only against a second implementation written with it,
  not against an independent one.
* Frames narrower than 128 are legal in the model but excluded by ``WMIN`` and
  not run on the RTL.
* The frame-buffer check skips a frame that a core reset cut short, and lets a
  read see an output beat taken in the same clock cycle.
* Only ``dma_out_tvalid`` is checked to hold through the first clock edge of a
  core reset. An ``isp_tready`` or ``dma_ref_tready`` that fell one edge early
  would not be caught.
* In ``test=cfg_reset`` both frames after the register reset used the new
  set, so the old-set path of its either-or check was not exercised.
* The edge monitor compares change times with the clock edge exactly, which
  suits only zero-delay simulation.
* The scan shift simulation checks shift only, not capture.
