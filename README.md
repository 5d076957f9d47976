# Maipure-TNR

Maipure-TNR is the motion-compensated temporal noise reducer of a camera
processor, hardened as one block, `tnr`, on IHP SG13G2. One layout serves two
chips: the 720p60 chip at 117.5 MHz and its 720p75 variant at 138.1 MHz. It
takes 10-bit 4:2:2 video in 32x32 tiles, estimates a vector for each 16x16
luma block by 3D recursive search against the previous denoised frame,
predicts every pixel from the four nearest block vectors and mixes prediction
and input with a strength set by their difference. Eight 512x64 SRAMs hold the
reference windows, the current tile and the vector field. Firmware reads the
frame's summed SAD in `FSAD` to detect scene cuts.

![Routed tnr](doc/images/routed.png)

The routed block of release run `release_2_1`: vector field, luma window,
current tile and chroma window from west to east, bank 0 of each pair in the
north row and bank 1 in the south row, the datapath channel between them and
the stream gap between the second and third columns.

## Targets and results

Release 2.1 is one build, made with `clk` at 7.24 ns, and signed off under two
configurations: `tnr_138` at 7.24 ns (138.1 MHz) and `tnr` at the
requirements' 8.51 ns (117.5 MHz). Figures from release run `release_2_1`
(runs/release_2_1.rst): `make signoff` on commit 68da62c in a clean checkout
with an empty build folder, and the release runs of both configurations on the
same build. Release 2.0's figures are those of run `release_2_0` on commit
9ef8765, at 7.24 ns.

| Target | Goal | `tnr_138`, 7.24 ns | `tnr`, 8.51 ns | Release 2.0, 7.24 ns |
|---|---|---|---|---|
| Setup slack, `func`, slow corner, 5% OCV, 0.25 ns uncertainty | at least 0 | +0.075 ns | +1.345 ns | +0.087 ns |
| Hold slack, every mode and corner, with the 0.05 ns hold uncertainty | at least 0 | +0.077 ns (`func` and `shift`, fast corner, a window fill register into a scan input) | +0.077 ns | +0.053 ns |
| Mean cycles a tile, 128x64 workload, frames 2 to 4 of a four-frame run (bench `test=workload`) | at most 2,000 | 1,754 | 1,754 | 1,754 |
| Mean cycles a tile, smallest legal frame 128x16, frames 2 to 4 of a four-frame run (bench `test=size_wmin`) | at most 2,000 | 1,295 | 1,295 | 1,295 |
| Power, workload, typical corner | at most 64.0 mW at 138.1 MHz, 54.5 mW at 117.5 MHz | 60.3 mW | 51.4 mW | 60.7 mW |
| Standard cells after synthesis | at most 60,000 (limit 62,000) | 49,623 | 49,623 | 49,617 |
| Standard-cell area, routed block | at most 1,350,000 um2 | 1,253,613 um2 (62,735 placed cells, sign-off count) | same build | 1,250,252 um2 |
| Hold cells, routed block | at most 2,500 | 638 | same build | 194 |
| Clock skew, registers on `clk` (target script, extracted) | at most 0.15 ns | 0.140 ns | same build | 0.112 ns |
| SRAM clock lead, slow corner | at least 0.81 ns (release 1.1's) | 1.31 to 1.47 ns | same build | 1.03 to 1.16 ns |
| Die area | at most 4,760,000 um2 | 4,415,662 um2 (3,627.84 x 1,217.16 um), release 2.0's outline | same build | 4,415,662 um2 |
| Tie cells, routed block | at most 2,000, eight pins each at most | 1,655 | same build | 1,655 |
| Static IR drop, each rail | at most 3% of 1.08 V (32 mV); the sign-off judges 2.7% of the 1.2 V at which it measures, 32.4 mV | 2.60 mV, 0.241% of 1.08 V (`VDD`) | 2.22 mV, 0.205% of 1.08 V (`VDD`) | 2.57 mV, 0.238% of 1.08 V |
| Port skew on `clk` | at most 0.5 ns | 0.073 ns | 0.073 ns | 0.062 ns |
| DRC (KLayout, the kit's main and extra rules) | no marker | 0 markers, 862 rules | 0 markers, 862 rules | 0 markers, 862 rules |
| LVS, antennas, router markers | clean | clean, 0, 0 | clean, 0, 0 | clean, 0, 0 |
| Bench bit-exact on RTL and netlists (12 runs, random starts), `FSAD` after every frame | pass | pass | pass | pass |
| RTL coverage, lines / branches | 90% / 90% | 99.7% / 99.2% | 99.7% / 99.2% | 99.7% / 99.2% |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 28 of 30, 14 of 20 | 28 of 30, 14 of 20 | 28 of 30, 15 of 20 |
| Planted faults of the project's own checks | each caught | 7 of 7 (10 of 10 at the release run) | 7 of 7 (10 of 10 at the release run) | 7 of 7 (10 of 10 at the release run) |
| Scan shift through all eight chains, four-state run with `FSAD` read after each reset, bit slices, targets | pass | pass | same build | pass |
| Hand-off views against each other and the routed block; placement in an empty top | pass | pass (916 arcs a corner; top: no overflow, no marker) | same build | pass |

## Release 2.1

Release 2.1 repairs three faults of release 2.0's RTL, each with a test that
failed on release 2.0's RTL and passes now (doc/verification.rst):

- A padded tile row was blended from window lines that had not landed when the
  reference stream trailed the block, because a padded tile searches block
  row 0 alone. The sequencer now counts the lines of strip `s(t) + 1` that
  have landed, and each blend run waits for its line. With every stream ready
  it never waits, so the cycles a tile and every output beat of the earlier
  cases are unchanged.
- A commit written while the core was held in reset, once any commit had been
  made, was ignored, and `COMMIT` read 1 through the reset. The request to
  offer the commit set again now rises only in the first cycle after the
  reset.
- A `COMMIT` write held across a register reset loaded the commit set with the
  registers' reset values. The register reset now masks the taken commit.

The repaired RTL missed setup at 7.24 ns on its first layout (-0.228 ns in the
flow), on the blend lanes' strength paths, which lost 0.3 ns to the skew of one
gated branch and began with the fan-out of one group-select register to eight
lanes. The routed skew repair now judges hold without the uncertainty that the
repair after it restores, and each blend lane has a copy of the group select of
its own, which changes no cycle (runs/release_2_1.rst). The build was made
again by the flow, so the pins moved along their edges (see Open).

The sign-off's limits now hold the IR drop to 2.7% of 1.2 V, the
specification's 3% of 1.08 V, and scan chain 7, which runs on `cfg_clk`, to
the register port's 9.0 ns port budget in `func`.

Release 2.1 is commit 68da62c. Its release run, `release_2_1`
(runs/release_2_1.rst), is `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on
that commit in a clean clone with an empty build folder: it rebuilt the block
to GDS and views, gave SIGNOFF PASS tnr_138 and SIGNOFF PASS tnr, both whole
with the kit's extra DRC rules, and passed the views check, the placement
check and the project's own scripts, ending with status 0 after 90 minutes.
`signoff run signoff/tnr_138.toml --release` and `signoff run
signoff/tnr.toml --release` then passed on the same build, each into a folder
of its own and with the locked limits beside the clone (SIGNOFF PASS, 31
items, the lock's 3 and the record's 17 figures equal, 10 planted faults
caught). runs/signoff.csv holds that build's figures under both names. The
commits after 68da62c change only records, documents and the picture.

## Release 2.0

Release 2.0 implements the block again from its RTL, with release 1.2's frame
SAD unit now in the sources, with `clk` at 7.24 ns: 920 tiles of a 720p
frame, 75 frames a second and 2,000 cycles a tile need 138.0 MHz. Function,
cycle timing, ports, pins by edge, modes, the bit slices, the floorplan and
every output beat are release 1.2's. The functional constraints take the `clk`
period from `CLK_PERIOD_NS`, 7.24 ns by default, which the flow uses at every
stage; `signoff/tnr.toml` sets 8.51 ns in its `func` mode and runs its bench
and power workload at 117.5 MHz, and both configurations include one project
part, `signoff/tnr_block.toml`. The specification's section "Release 2.0: the
138 MHz grade" derives the period, the turnaround loop, the SRAM clock lead,
the schedule's room on every case and the hold margins, and the design
review's X1 to X5 give the reasons. Release 2.0 is commit 9ef8765, signed off
by run `release_2_0` (runs/release_2_0.rst), whole and at release, under both
configurations.

The hand-off views serve both clocks: the Liberty models carry the block's
own timing, and the hand-off constraints take the `clk` period from
`CLK_PERIOD_NS` (7.24 ns unless set; 8.51 ns for the 117.5 MHz chip). The
top must route to the new pin places and time every port again with the new
views (doc/integration.rst).

## Earlier releases

Release 1.2 (commit 6c5adc7) added the read-only register `FSAD` at 0x22 as a
functional ECO on release 1.1's routed block, and is signed off by run
`release_1_2`: `make signoff THREADS=8` on that commit in an empty build
folder rebuilds release 1.1, applies the ECO and signs off its configuration
`tnr_frame_sad`. Release 1.1 (commit 7cc168b) recovered area and power with
clock gates for load enables and shared ties (run `release_1_1`), and release
1.0 (commit 3d3a44b) is the first signed-off block (run `release_1_0`). Each is
rebuilt from its own commit: `git checkout COMMIT`, then `make signoff
THREADS=8` in an empty build folder. Their records are in runs/, and
runs/signoff.csv keeps release 1.2's recorded figures under `tnr_frame_sad`
beside release 2.1's under `tnr_138` and `tnr`; release 2.0's are in the file
as committed at 7dfd874. No tag marks a release in this repository.

## Open

- The abstract is not pin-compatible with release 2.0: the outline, each pin's
  edge and its set of layers are release 2.0's, but the flow places the pins
  anew from the netlist, and 229 of the 235 signal pins moved along their edge
  (doc/integration.rst). Release 2.0 had likewise moved them from release
  1.2's places, which three attempts to keep had missed setup at 7.24 ns or the
  clock skew target (runs/release_2_0.rst).
- The kit's density rules were not run: the chip fills the block. The IR drop
  does not include the chip's TopMetal2 feed.
- The placement check's timing of the top shows that the top's wires cost
  little but is not a tight check of the port budgets, which the block's
  sign-off holds (doc/integration.rst).
- Mutants that the testbench does not catch, the hand-made changes to the
  frame SAD unit that no run shows, and the testbench's other weaknesses are
  listed with their reasons in doc/verification.rst.
- The scan shift simulation checks shift only; no capture patterns were made.
- The blend units' power-up unknowns that synthesis reports, and the
  capacitance limit that synthesis does not read, stand with their reasons in
  the specification's section Synthesis warnings.
- Setup at 7.24 ns is met by 0.075 ns, on the blend lanes' product and
  strength paths; a later change of the RTL or flow there should be judged
  against that margin.
- A `COMMIT` write whose request stands across a register reset is taken as a
  new access when the reset ends and commits the registers' reset values, as
  the interface now states (design review, Y1).
- `reg_wdata[8]` reaches an antenna ratio of 195.5 of the 200 allowed within
  the block, so the top needs a diode or a layer change at that pin
  (doc/integration.rst).

No item is pending, so there is no signoff/pending file.

## Using it

The flow needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

- `make ci` is the test command: unit benches, the sign-off command's lock,
  design, bench, coverage and mutant checks of `tnr` at 8.51 ns, the lock and
  design of `tnr_138`, the flow through legal placement at 7.24 ns,
  equivalence of the placed netlist with the RTL, the early sign-off run of
  `tnr_138` on the placed layout, and the floorplan check. `.ci/run` runs it
  after installing what it needs. In a clean clone with an empty home folder
  and no locked copy beside it, with six threads, it passed on commit 68da62c,
  release 2.1, in 7 minutes 39 seconds (and on 9133763 in 7 minutes 18
  seconds).
- `make gds` builds the block to GDS, and `make views` its hand-off views
  (GDS, LEF, Liberty for the slow and fast corners, netlist with the scan
  order, SPEF, SDC) and checks them.
- `make signoff` rebuilds the block from the RTL to GDS and views, runs the
  whole sign-off of `tnr_138` and of `tnr` side by side, then the views check,
  the placement check and the project's own checks (scan shift, four-state
  run, bit slices, and the utilization, clock, tie and hold-cell targets).
  Give every make call the same `THREADS` (8 for the recorded runs): each
  stage's checkpoint records it, and a call with another count rebuilds the
  stages. In run `release_2_1` the flow reached the views in under 5
  minutes, and the slowest deck of the kit's extra DRC rules, which runs on
  one core, took most of the 90 minutes.
- `CLK_PERIOD_NS` builds the same RTL at another period, in a build folder of
  its own (`BUILD=...`), which sign-off judges with `-D flow=FOLDER`: 8.51 ns
  gives the fallback build for `tnr` that the specification names. Releases
  2.0 and 2.1 did not need it, and no such build was run.
- `python3 scripts/tile_schedule.py` runs the bench of a configuration and
  prints every run's tile schedule against the model's count, for comparing
  the schedule before and after an RTL change.
- `python3 model/generate.py` writes the bench's cases in tests/cases from the
  reference model.

The documents are in doc/: the specification with its floorplan, clocking and
size, the interface, the integration notes, the design review and the
verification record. Run records are in runs/.
