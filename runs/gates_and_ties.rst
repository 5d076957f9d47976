Clock gates and shared ties: first layouts
==========================================

Run ``gates_and_ties``, on the gated RTL of commit 583d5d6 and the tie stage
of commit 5c5b248, built from an empty build folder with ``THREADS=8``. It
took the gated netlist to GDS and judged it with every check of the sign-off
command but ``drc``, ``lvs``, ``faults`` and ``record``, and with the coverage
and mutant checks alone.

Ties at the clock tree
----------------------

The tie stage gave 1,647 ties for 12,537 tied pins after stitching, and the
legalized block kept them. The clock tree step then added 992::

    [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 992, moved 0, removed 0 buffers behind them.

All 992 were named after the SRAM macros: the tree step's repair gives every
pin of a block a tie of its own, 124 for each SRAM, and undid the shared ties
along the pin edges. The stage before it had left them so only because the
macros were under dont_touch there. The fix sets the SRAMs' ties and their
nets dont_touch ahead of the tree. The first version marked every net of those
ties, the supplies too, and the tree step then stopped with ``2 supply pin(s)
are on no net``, since global_connect skips a supply under dont_touch
(``ODB-0379``). Only the ties' output nets are marked now. The tie count then
stayed at 1,649 from legalization to the routed block.

Mutants
-------

The mutant check failed::

    FAIL  mutants      0 of 2 items passed, 139 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
            note: survivors were not tried for differences that no output uses: the design has a cell that cannot be modelled, $mem_v2

and the RTL check stopped for the same reason (``these cells are in no
Liberty file and no [[macro]]: $mem_v2``). Register arrays whose words load on
their own gated clocks (the blend lanes' accumulators, current samples and
outputs, the search's vector table, row queue, accumulators and winning SADs,
the median's grid and vectors, the output packer's rows) were read as one
memory with write ports on several clocks, which the prover cannot model, so
it tried no survivor. Commit 667b2bd keeps each such word in a register of its
own and reads the words through a wire array. With the same testbench the
mutant check then passed with 27 of 30 and 15 of 20, one proved equivalent and
three set aside by its rules.

Figures
-------

On the first layout of the gated netlist, before the arrays were split:

==============================  ==================  ==================
 Figure                          release_1_0         gates_and_ties
==============================  ==================  ==================
 standard cells after synthesis  71,201              49,083
 routed cells besides fill       91,094              59,652
 standard-cell area, routed      1,472,427 um2       1,224,379 um2
 die area                        4,758,993 um2       4,401,948 um2
 setup slack, func, slow         +0.386 ns           +0.588 ns
 hold slack, worst               +0.060 ns           +0.063 ns
 power, workload, typical        86.5 mW             51.9 mW
 IR drop, worst rail             0.159%              0.166%
==============================  ==================  ==================

All other checks that ran passed: size, structure, placement, grid,
crossings, antenna, equivalence, parasitics, electrical, corners, slack,
macros, power, exceptions, clocks, constrained, sdc, gatesim, ir and routing.
The goals check failed only because that run did not run the testbench, whose
figure one goal needs. DRC and LVS were not run on this layout.
