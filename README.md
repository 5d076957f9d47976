# Maipure-TNR

Maipure-TNR is the motion-compensated temporal noise reducer of a 720p60
camera processor, hardened as one block, `tnr`, on IHP SG13G2 at 117.5 MHz.
It takes 10-bit 4:2:2 video in 32x32 tiles, estimates a vector for each 16x16
luma block by 3D recursive search against the previous denoised frame,
predicts every pixel from the four nearest block vectors and mixes prediction
and input with a strength set by their difference. Eight 512x64 SRAMs hold the
reference windows, the current tile and the vector field.

![Placement of tnr](doc/images/placed.png)

The picture is the legal placement of run `synthesis_first` (runs/): vector
field, luma window, current tile and chroma window from west to east, bank 0 of
each pair in the north row and bank 1 in the south row, the datapath channel
between them.

## Targets and results

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 8.51 ns | +0.060 ns setup slack after placement (ideal clock) | `synthesis_first`, RTL before c11c50b |
| Mean cycles a tile, 128x64 workload | at most 2,000 | 1,754 | bench `test=workload`, 8f3fd4a |
| Mean cycles a tile, 64-wide frames | at most 2,000 | 1,781 | bench `test=size_wmin`, 8f3fd4a |
| Standard cells | about 31,000 (limit 93,000 after synthesis) | 70,004 (65,102 without buffers and ties) | `synthesis_first` |
| Cell area with scan | 0.69 mm2 planned | 1.278 mm2 | `synthesis_first` |
| Core outline at 53%, 3:1 | derived | 3,745 x 1,247 um | `synthesis_first` |
| Bench, bit-exact, 12 runs | pass | pass | sign-off `bench`, 8f3fd4a |
| RTL coverage, lines and branches | 90% | pass | sign-off `coverage`, 8f3fd4a |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | sign-off `mutants`, 8f3fd4a |

## Status

Closed: the specification, the reference model, the RTL of every unit, the
testbench and unit benches, constraints for both modes, and the flow through
legal placement with chain stitching, equivalence of the placed netlist and the
early sign-off run.

Open: the clock tree, routing, GDS and the full sign-off run; better tests for
the seven mutants that survive; the design is nearly twice the planned size.
The block is not signed off.

## Using it

The tools that the flow needs are the sign-off command `signoff` and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with the IHP SG13G2 kit in `$PDK_ROOT`.

- `make ci` is the test command: unit benches, the sign-off command's lock,
  design, bench, coverage and mutant checks, the flow through legal placement,
  equivalence of the placed netlist with the RTL, the early sign-off run on the
  placed layout, and the floorplan check.
- `make gds` builds the block to GDS, `make views` the hand-off views, and
  `make signoff` rebuilds everything and runs the whole sign-off.
- `python3 model/generate.py` writes the bench's cases in tests/cases from the
  reference model.

The documents are in doc/: the specification with its floorplan and clocking,
the interface, and the design review. Run records are in runs/.
