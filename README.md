# Maipure-TNR

Maipure-TNR is the motion-compensated temporal noise reducer of a 720p60
camera processor, hardened as one block, `tnr`, on IHP SG13G2 at 117.5 MHz.
It takes 10-bit 4:2:2 video in 32x32 tiles, estimates a vector for each 16x16
luma block by 3D recursive search against the previous denoised frame,
predicts every pixel from the four nearest block vectors and mixes prediction
and input with a strength set by their difference. Eight 512x64 SRAMs hold the
reference windows, the current tile and the vector field.

![Routed tnr](doc/images/routed.png)

The routed block of run `signoff_commit_reset`: vector field, luma window, current
tile and chroma window from west to east, bank 0 of each pair in the north row
and bank 1 in the south row, the datapath channel between them and the stream
gap between the second and third columns.

## Targets and results

Figures from the whole sign-off run `signoff_commit_reset` (runs/), on the RTL
and flow of commit e0ac97d, rebuilt from an empty build folder.

| Target | Goal | Measured |
|---|---|---|
| Setup slack, `func`, slow corner, 5% OCV, 0.25 ns uncertainty | at least 0 at 8.51 ns | +0.386 ns |
| Hold slack, every mode and corner | at least 0 | +0.060 ns (`shift`, fast corner) |
| Mean cycles a tile, 128x64 workload (bench `test=workload`) | at most 2,000 | 1,754 |
| Mean cycles a tile, smallest legal frame 128x16 (bench `test=size_wmin`) | at most 2,000 | 1,295 |
| Static IR drop, each rail | at most 3% | 0.159% (1.90 mV), supplies ideal at the TopMetal1 pins |
| Power, workload at 117.5 MHz | reported | 86.5 mW (typical corner) |
| Standard cells after synthesis | about 31,000 (limit 93,000) | 71,201 (66,150 logic) |
| Cell area, utilization | 53% at the floorplan | 52.97% at the floorplan, 56.6% routed; 1.472 mm2 of cells |
| Core | 3:1 from the cell area | 3,762.72 x 1,254.96 um |
| Clock skew, registers on `clk` / insertion delay | reported | 0.140 ns / 1.30 to 1.43 ns; SRAM clock pins 0.77 ns |
| Port skew on `clk` | at most 0.5 ns (3% of the period or 500 ps) | 0.080 ns |
| DRC (KLayout, kit deck) | no marker | 0 (extra rules and density not run) |
| LVS, antennas, router markers | clean | clean, 0, 0 |
| Bench bit-exact on RTL and netlists (12 runs, random starts) | pass | pass |
| RTL coverage, lines / branches | 90% / 90% | 99.8% / 99.2% |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 |
| Scan shift through all eight chains, four-state run, bit slices | pass | pass (project scripts) |

## Status

The sign-off command gives `SIGNOFF PASS tnr: 30 passed; not applicable:
frozen, rebuilt, levels, faults` on run `signoff_commit_reset`, and the
project's own scan shift, four-state, bit-slice and target checks pass on the
same routed block (runs/signoff_commit_reset.rst). No item is pending, so
there is no signoff/pending file.

The RTL changed after its freeze at commit 8f3fd4a for four cases that the
design review records as R11 to R14: a commit written during a handshake is
now ignored and flagged, the core acknowledges a commit at the first search
that uses it and reports that frame's number, both edges of each reset are
synchronized, and the smallest legal width rose to 128 so that the output
always leads a frame-buffer DMA that reads up to 256 beats ahead. The RTL is
frozen again at commit 02cca54.

Open:

- The block holds 71,201 cells after synthesis, 2.3 times the plan's estimate
  of 31,000 and within the limit of 93,000, mostly in the two blend units'
  lanes and wide selections. Its core is 3.76 x 1.25 mm against the plan's
  3.27 x 1.09 mm.
- The kit's extra DRC rules and its density rules were not run, and the IR drop
  does not include the chip's TopMetal2 feed.
- Six mutants survive that no port-level test can catch
  (doc/verification.rst lists them with the reason).
- The scan shift simulation checks shift only; no capture patterns were made.
- The testbench's weaknesses are listed in doc/verification.rst, among them
  that the model was checked only against a second implementation written
  with it.

## Using it

The flow needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

- `make ci` is the test command: unit benches, the sign-off command's lock,
  design, bench, coverage and mutant checks, the flow through legal placement,
  equivalence of the placed netlist with the RTL, the early sign-off run on the
  placed layout, and the floorplan check (about 11 minutes on 8 cores).
- `make gds` builds the block to GDS, `make views` the hand-off views (GDS,
  LEF, Liberty for the slow and fast corners, netlist with the scan order,
  SPEF, SDC), and `make signoff` rebuilds everything from the RTL and runs the
  whole sign-off (about 40 minutes, most of it DRC).
- `make signoff-scripts` runs the project's own checks on the routed block:
  the scan shift simulation, the four-state run, the bit-slice check and the
  clock and utilization targets.
- `python3 model/generate.py` writes the bench's cases in tests/cases from the
  reference model.

The documents are in doc/: the specification with its floorplan and clocking,
the interface, the design review and the verification record. Run records are
in runs/.
