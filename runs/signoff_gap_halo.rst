Rows cut short of the SRAM sides
================================

Run ``signoff_gap_halo``, on the RTL of commit 8f3fd4a and the flow of commit 6671e98.

Built in a second build folder (``make gds BUILD=FOLDER``) and judged by
``signoff run signoff/tnr.toml -D flow=FOLDER --record``, which wrote runs/signoff.csv.
All the buried-layer markers and 18 of the 26 n-well markers went::

    FAIL  drc  3 of 4 items passed, 1919 s
        fail rule/NW.b1: 8 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
        at (3090.80, 1066.76) in tnr, (677.36, 1066.76) in tnr, (3090.80, 195.76) in tnr and 5 more

==================================================  ===========================================  ================
Figure                                              signoff_first                                signoff_gap_halo
==================================================  ===========================================  ================
drc markers                                         105 (NW.b1 26, NBL.b 4, NBL.c 12, NBL.d 63)  8 (NW.b1)
setup slack (func, slow)                            +0.316 ns                                    +0.272 ns
hold slack (worst)                                  +0.057 ns                                    +0.052 ns
gcell edges over adjusted capacity at global route  322                                          77
power                                               88.3 mW                                      86.6 mW
==================================================  ===========================================  ================

The eight markers stand 0.5 to 2 um west of each SRAM's west corner, between the n-well of a cell or
filler in the first channel row (1.44 um from the macro edge) and the macro's own n-well at its corner;
along the rest of the edge the two wells are on one net and the rule does not apply. Fix: the first
channel row beside each macro row is split at every SRAM's west corner, leaving 4.8 um free west of it
(the lowest slot starts at the corner plus 1.92 um, so no slot moves).

The structure failure is answered in signoff/tnr.toml: an ``[[allow]]`` entry lists the six unread inputs,
with the reason that the interface description gives (the block counts beats without ``tlast``, and no
register has a field in bits 14, 15, 30 or 31).
