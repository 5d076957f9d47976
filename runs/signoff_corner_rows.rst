The first sign-off from a clean build
=====================================

Run ``signoff_corner_rows``, on the RTL of commit 8f3fd4a and the flow of commit 6671e98, rebuilt from an empty build folder.

The rebuild from a clean build folder reproduced every stage figure of the previous build exactly (clock
tree, 1,111 hold buffers, global route +0.563 ns, route +0.539 ns), so the flow is deterministic. Sign-off::

    SIGNOFF FAIL tnr (not signed off): 29 passed; failed: drc
    fail rule/NW.b1: 8 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
    at (3091.48, 1066.76) in tnr, (2297.04, 1066.76) in tnr, (678.04, 1066.76) in tnr and 5 more

structure now passes with the ``[[allow]]`` entry, and record passes against the row that signoff_gap_halo
wrote (17 of 17 figures within 2%). Setup +0.352 ns, hold +0.060 ns, power 88.0 mW, cell area 1,466,100 um2.

Each marker is a polygon along a whole SRAM pin edge, for example
(285.12, 195.345) to (1071.2, 196.17): the macro's n-well reaches 0.225 um past its edge, and the first
channel row, 1.44 um away, was turned with its n-well side towards the macro (the row above the south
macros was FS, the row below the north macros N), so the p-well between them was 0.83 um wide. The split
at the corners changed nothing and was taken out. Fix: every row is turned over right after
``initialize_floorplan``, so both rows beside the macro rows face the SRAMs with their p-well (row 51 is now
N, row 280 FS); the Metal5 straps then start with VDD to stay centred on rails of their own net
(``-starts_with POWER``).
