Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: once for ordinary operation, once at limits,
errors and mode changes, and once against the area, pin and timing budgets.
Each finding below was fixed in the plan, and each fix is held by a test or a
run. Bench runs are named by their plusargs, as the sign-off command names
them. The plan of release 1.1 (clock gates for load enables, shared ties and
the outline of the new size) was reviewed the same way, by reading, and its
findings are V1 to V3. The plan of release 1.2 (the frame SAD register, added
as an ECO) was reviewed by reading too, against the released interface,
specification and sign-off configuration as well, and its findings are W1 to
W4.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A search row at word offset 0 needs samples from four words, and an
       aligner that keeps only the last 12 samples loses the second half of
       about two thirds of the rows.
     - high
     - The reads of a run are kept until the run is complete, then a word
       select and a 0-to-5 shift load an aligned run register.
     - Unit bench ``tests/unit/extract_tb.sv`` (all offsets, every slot with
       the wrap, runs of 8, 16 and 24 with writes between); bench run
       ``test=vx_sweep``.
   * - R2
     - Block 1 issues its left candidate last, and a running strict compare in
       arrival order keeps above-right where the specification keeps left.
     - high
     - The compare key is ``{score, rank}`` with strict less-than, still one
       cycle.
     - Bench run ``test=ties`` (every pair of candidate types ties in blocks 1
       to 3); the eleven-cycle assertion in the search on every block.
   * - R3
     - With a fixed column-to-slot map, the first strip of a new tile row
       overwrites the reference of the row's last tile.
     - high
     - Strip ``k`` takes slots from ``32 k mod 96``, with one counter that
       restarts only at a core reset.
     - Bench runs ``test=workload`` and ``test=size_1280x32``; the assertion that
       no window write touches a slot in use.
   * - R4
     - A core reset between the reference and ISP frame starts leaves the
       streams a frame apart for good.
     - high
     - Each stream carries a frame number; after a core reset the stream that
       is behind drops whole frames until the numbers match.
     - Bench runs ``test=core_reset_gap`` and ``test=core_reset_sof``.
   * - R5
     - A densely packed tile buffer spreads a 16-sample half row over four
       words, and a three-word fetch drops two samples.
     - medium
     - Each half row takes three words of its own, 384 words a bank.
     - Unit bench ``tests/unit/cur_tb.sv`` (ramp tile, all 128 half rows).
   * - R6
     - Waiting for a whole strip at each tile-row start costs 768 cycles a
       row, more than the slack at small widths.
     - medium
     - The second strip of a row is written line by line behind the last
       tile's blend, and the search starts once its first block row's lines
       have landed. The smallest legal width follows from the model's count.
     - Bench runs ``test=workload`` (``FIGURE tile_cycles``), ``test=paced``
       and ``test=size_wmin``.
   * - R7
     - A commit that waits for a core in reset hangs the register port, and a
       register reset during a pending commit can give a frame mixed settings.
     - medium
     - A commit set without reset, copied by the core under a handshake;
       ``reg_ack`` never waits for the core. A second commit during the
       handshake was recorded, which R11 replaced.
     - Bench runs ``test=registers`` and ``test=cfg_reset``; unit bench
       ``tests/unit/regs_tb.sv``.
   * - R8
     - At 720 lines the bottom tile row writes 80 entries past the cleared
       field, and candidates above or left of the frame read uncleared words.
     - medium
     - Every field address is formed from a block clamped into the frame;
       padded blocks are neither searched nor written.
     - Bench run ``test=size_128x48``; the field assertion that every entry is
       below 3,600.
   * - R9
     - Logic placed in the strips along the north and south edges reaches the
       channel only through narrow gaps and overflows them.
     - medium
     - Macro rows stand flush with the core edges, port registers stand at the
       gap's mouths, and the spaces and row ends get hard blockages.
     - CI floorplan check (no standard cell outside channel and gap); global
       route overflow at the CI placement stage.
   * - R10
     - Four macro columns fit the 53% outline only above 0.62 mm2 of cells.
     - medium
     - The floorplan script derives the outline from the measured cell area
       and stops if the rows do not fit, with smaller spaces and then a moved
       field pair as fallbacks.
     - First synthesis run record; CI floorplan check (fit and utilization).

A second pass over the plan and the interface, made later in the same way,
gave four more cases. Each was turned into a directed test and run on the
design as it then stood. R11, R13 and R14 failed and were fixed. R12 held for
the copy itself, and the frame that a commit reaches is now reported.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - Software commits setup B and, since ``reg_ack`` never waits, commits C
       while B is pending. Loading the commit set at once can fall on the edge
       where the core copies it. Loading it when the first handshake ends, as
       the design did, also takes registers written meanwhile for a setup D
       that was never committed.
     - high
     - A commit written during a handshake is ignored and sets ``COMMIT`` bit
       1. Software reads bit 0 before it commits and bit 1 after.
     - Bench run ``test=registers`` (an ignored commit followed by an
       uncommitted ``FLOOR`` write, frames after it strictly on the committed
       set); unit bench ``tests/unit/regs_tb.sv``.
   * - R12
     - A copy at the ISP's first beat of frame n+1 changes the shadow under
       the last tile of frame n. A copy at the first search of frame n+1
       applies a commit written after that frame's first beat, which a user
       watching the ports would expect in frame n+2.
     - medium
     - The copy already fell between the last blend row of one frame and the
       first search of the next. The acknowledge now waits for that search,
       and ``STATUS`` bits 3:2 give the number of the first frame processed
       with the set.
     - Bench run ``test=registers`` (commit during the last tile of frame 1,
       after the ISP's first beat of frame 2: frame 1 wholly on the old set,
       frames 2 and 3 wholly on the new one, ``STATUS`` bits 3:2 read 2).
   * - R13
     - A core reset at tile 460 leaves the rest of the frame unwritten. A DMA
       that waits for output tiles before it reads them stops partway through
       the next reference, and block and DMA wait for each other. At a width
       of 64 the next frame's second strip carries pixels of the tile still
       being blended, so such a DMA would be needed even without a reset.
     - high
     - The DMA must never hold back the reference stream for output and reads
       the frame buffer as it stands. ``WMIN`` rises from 64 to 128, so the
       output leads a DMA that reads up to 256 beats ahead.
     - Every bench run whose reference is the previous output, through a
       frame-buffer DMA that reads 256 beats ahead and checks each pixel it
       reads, including ``test=size_wmin`` at 128x16. Runs
       ``test=core_reset_gap`` and ``test=core_reset_sof`` cut frame 3 after
       four tiles, and frames 4 and 5 match the model with the mixed
       reference.
   * - R14
     - ``rst_n`` alone is asserted 0.1 ns before a ``clk`` edge. The
       asynchronous reset drops ``dma_out_tvalid``, ``isp_tready`` and
       ``dma_ref_tready`` inside the setup window of running neighbours, so a
       neighbour can see a beat as both taken and not taken. ``reg_ack`` has
       the same fault at ``cfg_rst_n``.
     - high
     - Both edges of each reset pass the domain's two-stage synchronizer, so
       a domain enters reset just after a rising edge of its clock, which must
       run during the reset.
     - A bench monitor that the handshake outputs change only at a rising
       edge of their clock, with each reset asserted 0.1 ns before an edge in
       ``test=core_reset_gap``, ``test=core_reset_sof`` and
       ``test=cfg_reset``.
   * - V1
     - A tie serving 16 reset pins breaks the library's fan-out limit of 8,
       which the sign-off's electrical check holds on every net, and at 8
       loads the tied pins need at least 1,574 ties, more than the 1,500 that
       the plan expected.
     - high
     - At most eight pins a tie, within a 60 um box that the specification
       derives, and a goal of at most 2,000 ties in the routed block.
     - The sign-off's electrical check (no fan-out violation); the target
       script's tie count and fan-out per tie (1,649 ties, none over 8), with
       its planted fault ``tie_overloaded``.
   * - V2
     - A commit set gated by every commit write loads a commit that is
       ignored while another is pending, so the next frame takes the ignored
       set. A shadow gated by the synchronized request loads in mid-tile and
       on every edge while the request stays up, so a tile preloaded with the
       old penalties ends with the new ones.
     - high
     - Every gate's enable is exactly its group's released load condition:
       the taken commit for the commit set, the copy term for the shadow.
     - Bench runs ``test=registers`` and ``test=cfg_reset`` on RTL and
       netlists, bit for bit as in release 1.0; the register port's unit
       bench, which fails with either wider enable.
   * - V3
     - Release 1.0's ``A`` is 1.30 mm2, not 1.28, so the expected ``A`` of
       1.15 mm2 and the core of 3.67 x 1.22 mm follow from neither figure.
     - low
     - The expected ``A`` became about 1.19 mm2 and the core about 3.68 x
       1.23 mm. The floorplan script derives the outline from the measured
       ``A`` in any case.
     - The first synthesis of the release: ``A`` of 1.116 mm2, core
       3,621.12 x 1,209.60 um; the target check's 52.89% at the floorplan.

The review of release 1.2 worked cases through the ECO and the new crossing.
Each fix below is part of the release's plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A new gate hung on the nearest leaf of the clock tree drives all of its
       group's clock pins, 32 for the held word and ``FSAD``. That breaks the
       fan-out limit of 8, and 32 pins alone put about 94 fF on
       sg13g2_slgcp_1, a rise transition near 0.39 ns, against the clock slew
       limit. Every released leaf already drives eight flops, so none has a
       pin to spare. A gate below a leaf also clocks its flops late, and an ECO
       stage that times only ``func`` would leave hold on the new scan
       connections to be found in ``shift`` at sign-off.
     - high
     - Each gate stands with its group and drives a branch of leaf buffers of
       at most eight flops each, hung one level above a leaf of its tree, so
       the branch is balanced like release 1.1's gated branches. About 12
       clock buffers join the cell budget, and the ECO repairs hold in both
       modes.
     - The whole sign-off of the ECO's configuration: electrical, clocks, and
       setup and hold in ``func`` and ``shift`` at both corners. The target
       script's skew at the new flops.
   * - W2
     - A read at 0x22 adds a source to every bit of the read data register, so
       an ECO that replaces each cone ending at a changed register takes the
       whole read cone. The address compares and the update and strength
       selects in that cone are shared with the enables of the size, update
       and strength gates, so removing it leaves those enables undriven. A
       write to ``UPD3`` at 0x0B then never loads, and equivalence and the
       testbench fail. The removed cells have
       generated names, so no exception to the frozen check could list them
       without excusing every logic cell.
     - high
     - The read cone is patched, not replaced. It gives 0 at 0x22, so each
       read data bit takes one added term, the ``FSAD`` bit with a shared
       decode of a read at 0x22, ORed with the old data input or in place of
       its tie. Only the new registers and gates with their data and enable
       cones are added, nothing is removed, and placement is kept with no
       exception.
     - The sign-off's frozen item with no exception. Its equivalence and RTL
       checks against the patched copy. The patched testbench's register runs
       on the ECO's netlist.
   * - W3
     - The deepest path from ``reg_addr`` runs through the read selects into
       the read data register, and the added term lies on it. It adds 0.1 to
       0.3 ns at the slow corner, more than 10 ps and more than 2% of an arc
       of a few nanoseconds. The new decode can also become the shortest path
       and move the hold arcs.
     - medium
     - The target of 2% or 10 ps against release 1.1's views holds for the
       stream ports only. The register port's arcs are held to the port's
       9 ns budget, which the sign-off times, and the integration notes tell
       the top to time that port again with the new views.
     - The views check against release 1.1's views, with the register port's
       arcs reported apart. The sign-off's port budgets.
   * - W4
     - ``cfg_rst_n`` falls just before frame 10 ends and stays low for four
       frame times. Frame 10's word, number 2, waits in the held word while
       frames 11 to 14 are not reported. When the reset ends in frame 15,
       ``FSAD`` takes frame 10 and then frame 15, number 3, and firmware
       compares the sums of frames five apart as if they were successive.
     - low
     - A request that stands across a register reset is acknowledged after the
       reset without loading ``FSAD``, so the first value after a register
       reset comes from a frame that ended after it. The register side arms
       only once it has seen the synchronized request low.
     - A run of the patched testbench with a register reset held over several
       frames, which checks the first ``FSAD`` value after it against the
       model (``test=vx_sweep``).

The same reading also worked through these cases and found no fault: the
width of the 30-bit sum, the last searched block in a padded bottom tile row
and at 128x16, the held word staying stable until ``FSAD`` takes it, a read
meeting the load, a core reset at each step of the handshake, the existing
bounds between the clocks covering the new crossing, and the abstract staying
equal while no port net changes.

The review of release 2.0 worked cases through the grade (the block
implemented again with ``clk`` at 7.24 ns and signed off at 7.24 and 8.51 ns)
by reading its plan against the released specification, constraints, run
records, testbench and SRAM Liberty. Each fix below is part of the release's
plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The plan's first draft took capture, the run shifter and the adder tree
       as free to pipeline, but all three lie in the turnaround loop. In the
       RTL a run reaches the lanes four cycles after its last read, since the
       input registers, the macro and the capture registers each take a
       cycle, and the linked candidate's read already falls in cycle 11, the
       bound. A stage in the 780 um run shifter and one in the adder tree move
       it to cycle 12, and the bound assertion in the search fires on every
       block.
     - high
     - The specification counts the loop from the RTL: 10 cycles of
       dependency, with the read in cycle 11 because the ten reads of the five
       candidates that do not wait for the winner fill cycles 1 to 10. A stage
       is added inside the loop only while the count stays at 11 or less,
       which allows one. The compare of ``{score, rank}`` and the update of
       the best stay one cycle. Other loop paths are closed by placement,
       sizing and retiming.
     - The bound assertion in ``tnr_search`` on every block of every bench
       run: all twelve runs pass at 7.24 ns on the RTL before any change, and
       a probe counted 1,189 turnarounds, none above 11. The specification's
       stage count (Release 2.0, Turnaround loop). The grade needed no RTL
       change, so every bench run of both configurations in run
       ``release_2_0`` runs the same RTL with the assertion in place.
   * - X2
     - The draft bounded the SRAM clock lead by setup at ``A_ADDR``,
       ``A_WEN`` and ``A_MEN`` (0.85 ns). ``A_ADDR``'s setup is negative
       (-0.81 to -0.59 ns at the slow corner) and 0.85 ns is its hold, and
       input setup (at most 0.97 ns) binds only near a lead of 5.4 ns. A lead
       shortened toward the draft's figure puts the 1.06 ns hold of every
       ``A_DIN`` and ``A_BM`` pin on hold cells, about 1,100 of them at the
       clock-tree stage of run ``cts_repair``, and breaks the hold-cell target.
     - medium
     - The lead is bounded below by the hold of the SRAM inputs (0.94 ns at
       the slow corner, 0.39 ns at the fast) and above by the hold of the
       capture registers (about 2.1 ns at the fast corner, where ``A_DOUT``
       can change 2.2 ns after the clock with the early derate). It is never
       shorter than release 1.1's 0.81 to 1.05 ns, and a longer lead is
       preferred where the capture hold allows. The record measures it at
       both corners.
     - The sign-off's hold items at both corners in both modes (worst
       +0.053 ns, run ``release_2_0``). The target script's count of hold
       cells by endpoint kind: 194, of them 5 on SRAM data and mask pins, at
       a lead of 1.03 to 1.16 ns at the slow corner and 0.40 to 0.51 ns at
       the fast.
   * - X3
     - The fallback to ``tnr`` covered only a setup miss. Both power goals are
       the same energy a cycle (64.0 mW at 138.1 MHz and 54.5 mW at 117.5 MHz
       are 0.463 nJ), so a build that draws 65 mW at 138.1 MHz draws about
       55.3 mW at 117.5 MHz and fails ``tnr`` as well. Cells, area and hold
       cells are likewise properties of the one build.
     - medium
     - If setup at 7.24 ns is missed after three well-founded attempts,
       ``tnr_138`` lists its open items and ``tnr`` must pass whole on the
       same build. A miss of any other figure holds for both, and ``tnr`` is
       then signed off on a build made at 8.51 ns from the same RTL with the
       flow's period variable. The README says which build each configuration
       judged.
     - The whole runs of both configurations in run ``release_2_0``, on one
       build made at 7.24 ns; no fallback build was needed.
   * - X4
     - The locked testbench also holds each run, from its first checked tile,
       to the model's sum plus 16. At 128x16 (``test=size_wmin``) the RTL runs
       2 to 6 cycles over the model on 12 of the 15 checked tiles, and the run
       leaves 8 cycles over tiles 1 to 3 and 34 at its end. A stage ahead of
       the compare and one each at the end of the search and in the median
       reads add 3 cycles a tile, and the run fails at tile 3. The workload
       leaves 737 cycles over its run and would not show it.
     - medium
     - A stage outside the loop is added only where it adds no cycle to any
       tile, and a stage ahead of the compare counts one cycle a tile. The
       schedule is compared tile by tile on every case before and after each
       RTL change, with ``scripts/tile_schedule.py``.
     - The locked testbench's schedule check on every case, the 128x16 run
       first. The room of every run on the RTL before any change stands in
       the specification (Release 2.0, Tile schedule and its room). The grade
       needed no RTL change, so the schedule is unchanged: 1,754 and 1,295
       cycles a tile in run ``release_2_0``.
   * - X5
     - With no margin before routing, a stage that stops at the 0.05 ns hold
       uncertainty on its own estimate ends short at sign-off. The flow has
       read hold 43 ps (run ``signoff_first``, clock-tree stage), 17 ps (run
       ``release_1_1``, routed repair) and 9 ps (run ``release_1_2``, the ECO
       stage after its route) above the sign-off's. A margin over the
       uncertainty at the routed repair instead pads every endpoint: release
       1.1's 0.08 ns added 2,068 hold cells.
     - low
     - About 20 ps of margin in the stages before routing. None over the
       specification's 0.05 ns in the final repair on the routed block, which
       reads each corner's parasitics in the form the sign-off uses and
       extracts again after each repair route.
     - The release record's table of hold by stage against the sign-off's
       figure (run ``release_2_0``: the routed repair's last extraction within
       2 ps of the sign-off in both modes), and the sign-off's hold items.

The same reading also worked through these cases and found no fault: the
SRAM read path at 7.24 ns (about 0.5 ns of slack at release 1.1's lead), the
``A_CLK`` pulse width, the DMA and ISP inner budgets of 3.44 and 4.24 ns and
the port skew bar, the crossings (level handshakes whose one-period bound is
shorter than the synchronizer latency), the second configuration at 8.51 ns
relaxing only setup, the frequency and tile arithmetic, IR drop at the higher
clock, and the inclusion rules of the two configurations. It also noted that
the testbench runs at the period of the design description, so each
configuration's testbench and power workload must run at its own clock.

The review of release 2.1 worked cases through the repair of release 2.0's RTL
(the blend's wait for landed window lines, the offer of the commit set again
after a core reset, and the register reset as a term of the taken commit) and
the blend lanes' copies of the group select, by reading the RTL change against
the interface and specification as now written, and with simulations of its
own. It came after the release's build, so its fixes are to the documents.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - A four-phase master that raised a ``COMMIT`` write before a register
       reset keeps its request up through the reset, since ``reg_ack`` stays
       low in it. The commit set no longer changes in the reset, but in the
       first ``cfg_clk`` cycle after it the request is taken as a new access,
       commits the registers' reset values (``SIZE`` 1280x720), and the core
       copies them at its next frame boundary. The interface draft said that
       such a write leaves the commit set as it stands.
     - medium
     - The interface now states that the held write is taken after the reset
       and commits the reset values, as the rule for the first access after a
       reset gives. A write that stood across the reset could instead be
       acknowledged without a commit and flagged in bit 1. That changes the
       first-access rule and the RTL, and is not part of release 2.1.
     - The register port's unit bench holds a ``COMMIT`` write across a
       register reset and checks the commit set in the reset; no run checks
       the commit after it.
   * - Y2
     - A commit made before a core reset and not yet acknowledged keeps
       ``COMMIT`` bit 0 at 1 through the reset, so a second commit written in
       the reset is ignored and sets bit 1. The interface draft said that a
       commit written in a core reset is taken.
     - low
     - The interface says that such a commit is taken while bit 0 reads 0.
     - The register port's unit bench (a commit in a core reset after earlier
       commits) and ``test=size_1280x32``.

The same review found no fault in these cases, several of them simulated on
the repaired and on release 2.0's RTL: 128x16 frames, where every tile is
padded, with the reference trailing from frame 1 and from frame 2 (release
2.0's RTL failed at frame 1, tile 0, line 28) and with all three streams at
random; the landed count's one-cycle lag and its change at a strip boundary;
blend runs never reaching strip ``s(t) + 2``; no wait between the blend, the
fill's line gate and a reference stream that is never held back for output; a
commit in the first and in the last ``cfg_clk`` cycle of a core reset, a
register reset inside a core reset, and both resets released together; the
offer request against a commit already in flight; the register reset's term
against the commit set's clock gate in both modes; and the lane copies of the
group select.
