# Maipure-TNR

Maipure-TNR is the motion-compensated temporal noise reducer of a 720p60
camera processor, hardened as one block, `tnr`, on IHP SG13G2 at 117.5 MHz.
It takes 10-bit 4:2:2 video in 32x32 tiles, estimates a vector for each 16x16
luma block by 3D recursive search against the previous denoised frame,
predicts every pixel from the four nearest block vectors and mixes prediction
and input with a strength set by their difference. Eight 512x64 SRAMs hold the
reference windows, the current tile and the vector field.

![Routed tnr](doc/images/routed.png)

The routed block of release run `release_1_2`: vector field, luma window,
current tile and chroma window from west to east, bank 0 of each pair in the
north row and bank 1 in the south row, the datapath channel between them and
the stream gap between the second and third columns. Release 1.2 is release
1.1's routed block with 799 cells added by an ECO, which do not show at this
scale.

## Targets and results

Figures from release run `release_1_2` (runs/release_1_2.rst): `make
signoff` on commit 6c5adc7, which rebuilt release 1.1 and applied the ECO
in a clean checkout with an empty build folder, and the release run on the
same build. Release 1.1's figures are those of run `release_1_1` on commit
7cc168b.

| Target | Goal | Release 1.2 | Release 1.1 |
|---|---|---|---|
| Setup slack, `func`, slow corner, 5% OCV, 0.25 ns uncertainty | at least 0 at 8.51 ns | +0.352 ns | +0.363 ns |
| Hold slack, every mode and corner | at least +0.05 ns | +0.053 ns (`shift`, fast corner, `cfg_rst_n` into its synchronizer) | +0.054 ns |
| Mean cycles a tile, 128x64 workload (bench `test=workload`) | at most 2,000, and as released | 1,754 | 1,754 |
| Mean cycles a tile, smallest legal frame 128x16 (bench `test=size_wmin`) | at most 2,000, and as released | 1,295 | 1,295 |
| Static IR drop, each rail | at most 3% | 0.150% (1.80 mV), supplies ideal at the TopMetal1 pins | 0.150% (1.80 mV) |
| Power, workload at 117.5 MHz, typical corner | at most 52.8 mW (release 1.1 and 1 mW) | 51.9 mW | 51.8 mW |
| Standard cells after synthesis | at most 60,000 (limit 93,000) | 49,525 | 49,083 |
| Cells added by the ECO | at most 1,000 | 799, none of release 1.1's moved, resized or removed | |
| Standard-cell area, routed block | at most 1,350,000 um2 | 1,258,983 um2 (64,106 cells besides fill) | 1,245,413 um2 (63,307 cells besides fill) |
| Tie cells, routed block | at most 2,000, eight pins each at most | 1,655 | 1,649 |
| Die area | at most 4,760,000 um2 | 4,415,662 um2 (3,627.84 x 1,217.16 um), as released | 4,415,662 um2 |
| LEF abstract | equal to release 1.1's | equal, line for line | |
| Stream ports' timing arcs, slow and fast views | within 2% or 10 ps of release 1.1's | 0.4 ps at most | |
| Register port's timing arcs | within the 9 ns port budget | changed by up to 0.70 ns; longest 4.21 ns of 10.75 | |
| Clock skew, registers on `clk` / `cfg_clk` | reported; new registers within the released spread | 0.219 / 0.043 ns; new registers inside | 0.218 / 0.038 ns |
| Port skew on `clk` | at most 0.5 ns | 0.124 ns | 0.122 ns |
| DRC (KLayout, the kit's main and extra rules) | no marker | 0 markers, 862 rules | 0 markers, 862 rules |
| LVS, antennas, router markers | clean | clean, 0, 0 | clean, 0, 0 |
| Bench bit-exact on RTL and netlists (12 runs, random starts), `FSAD` after every frame | pass | pass | pass |
| RTL coverage, lines / branches | 90% / 90% | 99.7% / 99.2% | 99.7% / 99.1% |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 | 27 of 30, 15 of 20 |
| Planted faults of the project's own checks | each caught | 9 of 9 (release run) | 8 of 8 (release run) |
| Scan shift through all eight chains, four-state run with `FSAD` read after each reset, bit slices, targets | pass | pass (project scripts) | pass |
| Hand-off views against each other and the routed block; placement in an empty top | pass | pass (project scripts) | pass |

## Release 1.2

Release 1.2 adds the read-only register `FSAD` at 0x22: the sum of the
winning SADs of the last complete frame and that frame's number, which
firmware reads once a frame to detect scene cuts (doc/interface.rst, section
Frame SAD statistic). Ports, pins, outline, the LEF abstract, clocks, modes,
cycle timing and every output beat stay as in release 1.1, because the camera
top is closed around release 1.1's views. The change is therefore a functional
ECO on release 1.1's routed block, and release 1.1's RTL, constraints, flow
scripts, testbench and cases stay exactly as they are.

The RTL change, and the model's, the testbench's and the four-state run's, are
patches in eco/frame_sad/ that make applies to a copy of the checkout in
build/frame_sad/src. The copy is synthesized with release 1.1's settings. The
ECO stage (flow/frame_sad.tcl) adds the new registers, gates and their cones
to release 1.1's routed block by register name, removes nothing, gives each
read data bit one added term, hangs each new gate's leaves of at most eight
flops on the released tree, stitches the new flops into the chains of their
domain, repairs both modes at both corners on each corner's parasitics, and
routes only the touched nets again. signoff/tnr_frame_sad.toml signs off the
result against the patched copy, with a `[frozen]` table whose start is
release 1.1's routed DEF. The specification's section "Release 1.2: the frame
SAD register as an ECO" and the design review's W1 to W4 give the reasons.

Release 1.2 is commit 6c5adc7, and it is signed off. On that commit, from a
clean checkout and an empty build folder, `make signoff THREADS=8
SIGNOFF_FLAGS=--record` gave `SIGNOFF PASS tnr_frame_sad: 31 passed` with
the kit's extra DRC rules in (862 rules, no marker) and wrote
runs/signoff.csv, and the views check, the placement check, the project's own
scripts and the ECO's target check passed; make ended with status 0 after 2
hours 29 minutes. `signoff run signoff/tnr_frame_sad.toml --release` on the
same build gave `SIGNOFF PASS tnr_frame_sad: 32 passed`, with all nine planted
faults caught and the 17 recorded figures matched (runs/release_1_2.rst). The
commits after 6c5adc7 change documents, the tools' notes, the picture and
runs/ only.

The register port's timing arcs changed, since the added read term lies on its
read path, so the top must time that port again with the new views; the
stream ports' arcs and the abstract are as released (doc/integration.rst).

## Release 1.1

Release 1.1 recovers area and power with the function, cycle timing, ports,
pins by edge, clocks, modes and every target of release 1.0 unchanged. Every
group of eight or more flops that loads under one enable is clocked through
its own clock gate, so the selections that kept those flops' values are gone,
and tie cells are shared, at most eight pins a tie. The floorplan derived the
smaller outline from the new cell area. The specification's Size section
accounts for both causes before and after, and doc/design_review.rst gives the
review of the release (V1 to V3). The testbench and its cases are those of
release 1.0.

Release 1.1 is commit 7cc168b, and it is signed off. On that commit, from a
clean checkout and an empty build folder, `make signoff THREADS=8
SIGNOFF_FLAGS=--record` gave `SIGNOFF PASS tnr: 29 passed` with the kit's
extra DRC rules in (862 rules, no marker), and the views check, the placement
check and the project's own scripts passed. `signoff run signoff/tnr.toml
--release` on the same build gave `SIGNOFF PASS tnr: 30 passed`
(runs/release_1_1.rst). Its recorded figures stand in runs/signoff.csv under
the name `tnr`, as written at 7cc168b.
Release 1.2 leaves its RTL, constraints, stage scripts, testbench and cases as
they are, so every later commit rebuilds the same routed block, and `make
signoff-base` signs it off with its own configuration.

## Release 1.0

Release 1.0 is commit 3d3a44b. It is signed off by run `release_1_0`
(runs/release_1_0.rst): `make signoff` on that commit, from a clean checkout
and an empty build folder, gave `SIGNOFF PASS tnr: 30 passed` with the kit's
extra DRC rules, and `signoff run signoff/tnr.toml --release` on the same
build gave `SIGNOFF PASS tnr: 31 passed`. It is rebuilt from its own checkout
(see Using it). No tag marks it in this repository.

## Open

- Release 1.1's routed ECO repairs hold to 0.08 ns in the flow's nominal
  extraction on every endpoint, to cover a 17 ps gap between that extraction
  and the sign-off's fast corner on one SRAM mask input. That added 2,068 hold
  cells, 4,320 in all, which release 1.2 keeps, since its layout is frozen.
  The top inherits them in area and power (doc/integration.rst). Release 1.2's
  ECO reads each corner's parasitics instead, and its stage read the release's
  hold within 1 ps of the sign-off's.
- The register port's timing arcs changed in release 1.2 (the read term lies
  on its read path): the top must time that port again with the new views.
- The kit's density rules were not run: the chip fills the block. The IR drop
  does not include the chip's TopMetal2 feed.
- The placement check's timing of the top shows that the top's wires cost
  little but is not a tight check of the port budgets, which the block's
  sign-off holds (doc/integration.rst).
- Mutants that the testbench does not catch, and the hand-made changes to the
  frame SAD unit that no run shows (among them the held word's load without
  `~ack_seen`, and the accumulator's bits 23 to 29, which no case reaches), are
  listed with their reasons in doc/verification.rst.
- The scan shift simulation checks shift only; no capture patterns were made.
- The testbench's weaknesses are listed in doc/verification.rst, among them
  that rank pairs 2-3 and 3-4 never tie without a higher rank tied too, and
  that each clock gate's enable is checked only through the bit-exact output.
- Clock skew on `clk` rose from 0.140 ns in release 1.0 to 0.218 ns in
  release 1.1 and 0.219 ns in release 1.2, because each gate adds a stage and
  a branch of its own. Hold at the fast corner in `shift` is +0.053 ns in
  release 1.2, on a reset input port, above the 0.05 ns target by a few
  picoseconds.
- The blend units' power-up unknowns that synthesis reports, and the
  capacitance limit that synthesis does not read, stand with their reasons in
  the specification's section Synthesis warnings.

No item is pending, so there is no signoff/pending file.

## Using it

The flow needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

- `make ci` is the test command: unit benches, the sign-off command's lock,
  design, bench, coverage and mutant checks, the same lock, design and bench
  checks of release 1.2's configuration on the patched copy, the flow through
  legal placement, equivalence of the placed netlist with the RTL, the early
  sign-off run on the placed layout, and the floorplan check (584 s in a
  clean clone on commit af2010c).
- `make gds` builds release 1.1's block to GDS, and `make views` its hand-off
  views (GDS, LEF, Liberty for the slow and fast corners, netlist with the
  scan order, SPEF, SDC) and checks them; `make frame-sad-views` does the same
  for the delivered block, release 1.2, in build/frame_sad/flow.
- `make signoff` signs off the delivered block, release 1.2: it rebuilds
  release 1.1 from the RTL to its routed block and views, makes the patched
  copy (`make frame-sad-src`) and its synthesis, runs the ECO stage (`make
  frame-sad`) and the ECO's GDS and views (`make frame-sad-views`), runs the
  whole sign-off of signoff/tnr_frame_sad.toml, then the views check, the
  placement check and the project's own checks on the ECO's build (scan shift,
  four-state run, bit slices, and the utilization, clock and tie targets) and
  the ECO's own targets (`make check-frame-sad`: the abstract and arcs against
  release 1.1's views, and the clock at the new registers). `make frame-sad-X`
  runs any check X of the project on the ECO's build. Give every make call
  the same `THREADS` (8 for the recorded runs): each stage's checkpoint
  records it, and a call with another count rebuilds the stages. The flow
  reaches the ECO's views in about 15 minutes, and the slowest deck of the
  kit's extra DRC rules, which runs on one core, takes most of the time.
- Release 1.1 is signed off on the same build with `make signoff-base`
  (signoff/tnr.toml), or from its own commit: `git checkout 7cc168b`, then
  `make signoff THREADS=8` in an empty build folder.
- Release 1.0 is rebuilt from its own commit: `git checkout 3d3a44b`, then
  `make signoff THREADS=8` in an empty build folder.
- `python3 model/generate.py` writes the bench's cases in tests/cases from the
  reference model.

The documents are in doc/: the specification with its floorplan, clocking and
size, the interface, the integration notes, the design review and the
verification record. Run records are in runs/.
