The kit's extra DRC rules
=========================

Run ``drc_extra_rules``: the sign-off command's DRC group alone
(``signoff run signoff/tnr.toml --only drc``, 4 jobs), on the routed block of
commit c4a7c66, the first configuration without ``[decks] extra_rules =
false``. The layout is the one of run ``signoff_commit_reset``: the flow
rebuilt the same DEF from an empty build folder.

Until this run no whole sign-off had checked the kit's extra rules, which the
configuration had left out to save time. The command splits them into six
decks that run flat on one core each, beside the main rules, which run in
tiles:

==========  ===================================================  =========  =======
 Deck       Rules                                                Time (s)   Markers
==========  ===================================================  =========  =======
 extra0     NW, PWB, NBL, Act, AFil, TGO, Gat, GFil, pSD, nSDB,  12,725     0
            EXTB, Sal, Cnt, CntB, npn, Rsil, Rppd, Rhi, nmosi,
            Sdiod, Pad, Seal, MIM and LBE
 extra1     LU.a                                                 1,097      0
 extra2     LU.d                                                 2,226      0
 extra3     LU.d1                                                2,093      0
 extra4     LU.c, LU.c1                                          6,822      0
 extra5     M1.c to M5.d, metal and via fill rules, slits        1,330      0
 main       the front-end, back-end and well rules, in tiles     2,695      0
            (590 rules)
==========  ===================================================  =========  =======

The group passed in 13,352 s::

    PASS  drc          3 of 3 items passed, 13352 s

with the deck item ``ran 862 KLayout rules``, 272 more than the 590 of a run
without the extra rules (a release run leaves them out), and 0 markers in
every report. No rule is broken, so nothing in the flow changed and the GDS
was not streamed again. Most of the extra rules concern devices and structures that a
block of standard cells and SRAMs does not draw (bipolar transistors,
resistors, MIM capacitors, pads and the seal ring), and their counts are zero
because nothing matches them. The latch-up rules LU.a to LU.d1 hold the
distance from diffusion to its well or substrate tie across the whole block.

The decks ran on a machine that carried three other runs at the time, so the
times are long. The slowest deck, extra0, sets the length of a whole sign-off
with the extra rules, about three and a half hours here, and the
configuration gives the command ``patience = 4`` for it.

Not run: the kit's density rules, since the chip fills the block (the
integration notes name them).
