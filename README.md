# Maipure-TNR

Maipure-TNR is the motion-compensated temporal noise reducer of a 720p60
camera processor, hardened as one block, `tnr`, on IHP SG13G2 at 117.5 MHz.
It takes 10-bit 4:2:2 video in 32x32 tiles, estimates a vector for each 16x16
luma block by 3D recursive search against the previous denoised frame,
predicts every pixel from the four nearest block vectors and mixes prediction
and input with a strength set by their difference. Eight 512x64 SRAMs hold the
reference windows, the current tile and the vector field.

![Routed tnr](doc/images/routed.png)

The routed block of release run `release_1_0`: vector field, luma window,
current tile and chroma window from west to east, bank 0 of each pair in the
north row and bank 1 in the south row, the datapath channel between them and
the stream gap between the second and third columns.

## Targets and results

Figures from release run `release_1_0` (runs/release_1_0.rst): `make
signoff` on commit 3d3a44b, rebuilt from a clean checkout and an empty build
folder, and the release run on the same build.

| Target | Goal | Measured |
|---|---|---|
| Setup slack, `func`, slow corner, 5% OCV, 0.25 ns uncertainty | at least 0 at 8.51 ns | +0.386 ns |
| Hold slack, every mode and corner | at least 0 | +0.060 ns (`shift`, fast corner) |
| Mean cycles a tile, 128x64 workload (bench `test=workload`) | at most 2,000 | 1,754 |
| Mean cycles a tile, smallest legal frame 128x16 (bench `test=size_wmin`) | at most 2,000 | 1,295 |
| Static IR drop, each rail | at most 3% | 0.159% (1.90 mV), supplies ideal at the TopMetal1 pins |
| Power, workload at 117.5 MHz | reported | 86.5 mW (typical corner) |
| Standard cells after synthesis | about 31,000 (limit 93,000) | 71,201 (66,150 logic); the specification's Size section accounts for them |
| Die area | at most 4,760,000 um2 | 4,758,993 um2 (3,769.44 x 1,262.52 um) |
| Cell area, utilization | 53% at the floorplan | 52.97% at the floorplan, 56.6% routed; 1.472 mm2 of cells |
| Clock skew, registers on `clk` / insertion delay | reported | 0.140 ns / 1.30 to 1.43 ns; SRAM clock pins 0.77 ns |
| Port skew on `clk` | at most 0.5 ns (3% of the period or 500 ps) | 0.080 ns |
| DRC (KLayout, the kit's main and extra rules) | no marker | 0 markers, 862 rules |
| LVS, antennas, router markers | clean | clean, 0, 0 |
| Bench bit-exact on RTL and netlists (12 runs, random starts) | pass | pass |
| RTL coverage, lines / branches | 90% / 90% | 99.8% / 99.2% |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 |
| Planted faults of the project's own checks | each caught | 7 of 7 (release run) |
| Scan shift through all eight chains, four-state run, bit slices, targets | pass | pass (project scripts) |
| Hand-off views against each other and the routed block; placement in an empty top | pass | pass (project scripts) |

## Release 1.0

Release 1.0 is the block as handed to chip integration: the GDS, the LEF
abstract with its antenna figures, the routed netlist with its scan order,
the constraints of both modes, and the timing models and parasitics of the
slow and fast corners, all written by `make views` and checked against each
other and against the routed block. doc/integration.rst is written for the
team that places the block. The commit that carries this README is tagged
`v1.0`.

It is signed off. On commit 3d3a44b, from a clean checkout and an empty
build folder, `make signoff` gave `SIGNOFF PASS tnr: 30 passed` with the
kit's extra DRC rules in (862 rules, no marker) and wrote runs/signoff.csv,
and the views check, the placement check and the project's own scripts
passed. `signoff run signoff/tnr.toml --release` on the same build gave
`SIGNOFF PASS tnr: 31 passed`, with all seven planted faults caught. The
commits after 3d3a44b change runs/ and this README only.

Closed in this release: the kit's extra DRC rules, planted faults for every
check that the project writes, the testbench gaps that the verification
record listed (the handshake outputs at the first edge of each reset, a
register reset that withdraws a commit, ties of every rank pair with no lower
rank, reads of a frame that a core reset cut short), the size accounted for
by unit, and the hand-off views with their checks.

Open:

- The block holds 71,201 cells after synthesis, 2.3 times the plan's first
  estimate of 31,000 and within the limit of 93,000. The specification's Size
  section gives the causes: selections that keep flops' values, a tie cell for
  each flop without a reset, scan flops and repair buffers. Recovering that
  area is later work.
- The kit's density rules were not run: the chip fills the block. The IR drop
  does not include the chip's TopMetal2 feed.
- The placement check's timing of the top shows that the top's wires cost
  little but is not a tight check of the port budgets, which the block's
  sign-off holds (doc/integration.rst).
- Six mutants survive that no port-level test can catch
  (doc/verification.rst lists them with the reason).
- The scan shift simulation checks shift only; no capture patterns were made.
- The testbench's weaknesses are listed in doc/verification.rst, among them
  that rank pairs 2-3 and 3-4 never tie without a higher rank tied too.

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
  (`make signoff-scripts`: scan shift, four-state run, bit slices, clock and
  utilization targets). It took 4 hours 15 minutes with `THREADS=8` in run
  `release_1_0`: 29 minutes to the views, and 3.5 hours for the slowest deck
  of the kit's extra DRC rules, which runs on one core.
- `python3 model/generate.py` writes the bench's cases in tests/cases from the
  reference model.

The documents are in doc/: the specification with its floorplan, clocking and
size, the interface, the integration notes, the design review and the
verification record. Run records are in runs/.
