Verification
============

The reference model in model/ computes the output tiles, the vector field and
each tile's cycle count from the specification. Its generator writes the
testbench's cases to tests/cases. The top-level testbench checks every output
beat bit for bit against them and is written from the specification alone.

Testbench runs
--------------

=============================  ==================================================================
 Run                           Checks
=============================  ==================================================================
 ``test=workload``             four 128x64 frames, every stream ready; ``FIGURE tile_cycles``
 ``test=paced``                ISP at 512 beats per 2,000 cycles; each frame ends within 2,000
                               cycles of its last ISP beat
 ``test=backpressure``         random gaps on all three streams (seed 7)
 ``test=registers``            reset values, read-back, SIZE clamp, unmapped addresses,
                               accesses while the core is held in reset
 ``test=core_reset_gap``       core reset between the reference and ISP frame starts
 ``test=core_reset_sof``       core reset just after the ISP frame start
 ``test=cfg_reset``            register reset with a commit pending at a frame start
 ``test=ties``                 every pair of candidate ranks ties at the least score in blocks 1 to 3
 ``test=vx_sweep``             every vx from -16 to +15 scored at each of the four block positions
 ``test=size_128x48``          padded bottom tile row
 ``test=size_wmin``            the smallest legal width, 64
 ``test=size_1280x32``         one full-width tile row
=============================  ==================================================================

The reset runs also make an access on every port in the first cycle after
each reset ends. Assertions in the RTL check the eleven-cycle turnaround of
the search, that no window write reaches a slot that the current tile still
reads, and that every field entry is below 3,600.

Unit benches (``make unit``) cover the sample extractor over every slot and
offset with writes between runs, the current-tile buffer over all 128 half
rows, and the register port's commit handshake.

Coverage and mutants
--------------------

The sign-off command's coverage check passes (99.5% of lines and 99.0% of
branches at commit 8f3fd4a's RTL). Its mutant check catches 29 of the 30
mutants drawn over all modules and 16 of the 20 drawn in control logic. Five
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
=====================================================  ==========================================

Known weaknesses
----------------

* In the ties case every pair of ranks ties at the least score, but only 16
  of the 21 pairs tie with no lower rank beside them. Pairs 2-3, 3-4, 3-6, 4-6
  and 5-6 always have a lower-ranked candidate tied too.
* The model was checked only against a second implementation written with it,
  not against an independent one.
* A frame one tile wide is legal in the model but excluded by ``WMIN`` and not
  run on the RTL.
* The scan shift simulation checks shift only, not capture.
