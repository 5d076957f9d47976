# Maipure-TNR

Maipure-TNR is the motion-compensated temporal noise reducer of a 720p60
camera processor, hardened as one block, `tnr`, on IHP SG13G2 at 117.5 MHz.
It takes 10-bit 4:2:2 video in 32x32 tiles, estimates a vector for each 16x16
luma block by 3D recursive search against the previous denoised frame,
predicts every pixel from the four nearest block vectors and mixes prediction
and input with a strength set by their difference. Eight 512x64 SRAMs hold the
reference windows, the current tile and the vector field.

![Routed tnr](doc/images/routed.png)

The routed block of release run `release_1_1`: vector field, luma window,
current tile and chroma window from west to east, bank 0 of each pair in the
north row and bank 1 in the south row, the datapath channel between them and
the stream gap between the second and third columns.

## Targets and results

Figures from release run `release_1_1` (runs/release_1_1.rst): `make
signoff` on commit 7cc168b, rebuilt from a clean checkout and an empty build
folder, and the release run on the same build. Release 1.0's figures are those
of run `release_1_0` on commit 3d3a44b.

| Target | Goal | Release 1.1 | Release 1.0 |
|---|---|---|---|
| Setup slack, `func`, slow corner, 5% OCV, 0.25 ns uncertainty | at least 0 at 8.51 ns | +0.363 ns | +0.386 ns |
| Hold slack, every mode and corner | at least +0.05 ns | +0.054 ns (`shift`, fast corner, `cfg_rst_n` into its synchronizer) | +0.060 ns |
| Mean cycles a tile, 128x64 workload (bench `test=workload`) | at most 2,000, and as released | 1,754 | 1,754 |
| Mean cycles a tile, smallest legal frame 128x16 (bench `test=size_wmin`) | at most 2,000, and as released | 1,295 | 1,295 |
| Static IR drop, each rail | at most 3% | 0.150% (1.80 mV), supplies ideal at the TopMetal1 pins | 0.159% |
| Power, workload at 117.5 MHz, typical corner | at most 73.5 mW (release 1.0 less 15%) | 51.8 mW | 86.5 mW |
| Standard cells after synthesis | at most 60,000 (limit 93,000) | 49,083 | 71,201 |
| Standard-cell area, routed block | at most 1,350,000 um2 | 1,245,413 um2 (63,307 cells besides fill) | 1,472,427 um2 (91,094 cells besides fill) |
| Tie cells, routed block | at most 2,000, eight pins each at most | 1,649 | 8,658 |
| Die area | at most 4,760,000 um2 | 4,415,662 um2 (3,627.84 x 1,217.16 um) | 4,758,993 um2 |
| Utilization | 53% at the floorplan | 52.89% at the floorplan, 55.8% routed | 52.97%, 56.6% |
| Clock skew, registers on `clk` / insertion delay | reported | 0.218 ns / 1.59 to 1.81 ns; SRAM clock pins 0.75 to 0.78 ns | 0.140 ns / 1.30 to 1.43 ns |
| Port skew on `clk` | at most 0.5 ns | 0.122 ns | 0.080 ns |
| DRC (KLayout, the kit's main and extra rules) | no marker | 0 markers, 862 rules | 0 markers, 862 rules |
| LVS, antennas, router markers | clean | clean, 0, 0 | clean, 0, 0 |
| Bench bit-exact on RTL and netlists (12 runs, random starts) | pass | pass | pass |
| RTL coverage, lines / branches | 90% / 90% | 99.7% / 99.1% | 99.8% / 99.2% |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | 29 of 30, 15 of 20 |
| Planted faults of the project's own checks | each caught | 8 of 8 (release run) | 7 of 7 |
| Scan shift through all eight chains, four-state run, bit slices, targets | pass | pass (project scripts) | pass |
| Hand-off views against each other and the routed block; placement in an empty top | pass | pass (project scripts) | pass |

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
clean checkout and an empty build folder, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` gave `SIGNOFF
PASS tnr: 29 passed` with the kit's extra DRC rules in (862 rules, no marker)
and wrote runs/signoff.csv, and the views check, the placement check and the
project's own scripts passed; make ended with status 0 after 2 hours 47
minutes. `signoff run signoff/tnr.toml --release` on the same build gave
`SIGNOFF PASS tnr: 30 passed`, with all eight planted faults caught and the
17 recorded figures matched (runs/release_1_1.rst). The commits after 7cc168b
change documents and runs/ only.

## Release 1.0

Release 1.0 is commit 3d3a44b. It is signed off by run `release_1_0`
(runs/release_1_0.rst): `make signoff` on that commit, from a clean checkout
and an empty build folder, gave `SIGNOFF PASS tnr: 30 passed` with the kit's
extra DRC rules, and `signoff run signoff/tnr.toml --release` on the same
build gave `SIGNOFF PASS tnr: 31 passed`. It is rebuilt from its own checkout
(see Using it). No tag marks it in this repository.

## Open

- The kit's density rules were not run: the chip fills the block. The IR drop
  does not include the chip's TopMetal2 feed.
- The placement check's timing of the top shows that the top's wires cost
  little but is not a tight check of the port budgets, which the block's
  sign-off holds (doc/integration.rst).
- Eight mutants survive that the locked testbench does not catch
  (doc/verification.rst lists them with the reason; three of the reasons come
  from reading the RTL alone).
- The scan shift simulation checks shift only; no capture patterns were made.
- The testbench's weaknesses are listed in doc/verification.rst, among them
  that rank pairs 2-3 and 3-4 never tie without a higher rank tied too, and
  that each clock gate's enable is checked only through the bit-exact output.
- Clock skew on `clk` rose from 0.140 to 0.218 ns and the insertion delay by
  about 0.3 ns, because each gate adds a stage and a branch of its own
  (runs/release_1_1.rst). Hold at the fast corner in `shift` is +0.054 ns,
  4 ps above the release's 0.05 ns, on a reset input port.
- The blend units' power-up unknowns that synthesis reports, and the
  capacitance limit that synthesis does not read, stand with their reasons in
  the specification's section Synthesis warnings.

No item is pending, so there is no signoff/pending file.

## Using it

The flow needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

- `make ci` is the test command: unit benches, the sign-off command's lock,
  design, bench, coverage and mutant checks, the flow through legal placement,
  equivalence of the placed netlist with the RTL, the early sign-off run on the
  placed layout, and the floorplan check (about 12 minutes on 6 cores).
- `make gds` builds the block to GDS, and `make views` the hand-off views (GDS,
  LEF, Liberty for the slow and fast corners, netlist with the scan order,
  SPEF, SDC) and checks them.
- `make signoff` rebuilds everything from the RTL, runs the whole sign-off,
  then the views check, the placement check and the project's own checks
  (`make signoff-scripts`: scan shift, four-state run, bit slices, and the
  utilization, clock and tie targets). Give every make call the same
  `THREADS` (8 for the recorded runs): each stage's checkpoint records it, and
  a call with another count rebuilds the stages. The flow reaches the views in
  about 8 minutes, and the slowest deck of the kit's extra DRC rules, which runs
  on one core, takes most of the time: 2 hours 24 minutes of the 2 hours 47
  minutes of run `release_1_1`.
- Release 1.0 is rebuilt from its own commit: `git checkout 3d3a44b`, then
  `make signoff THREADS=8` in an empty build folder.
- `python3 model/generate.py` writes the bench's cases in tests/cases from the
  reference model.

The documents are in doc/: the specification with its floorplan, clocking and
size, the interface, the integration notes, the design review and the
verification record. Run records are in runs/.
