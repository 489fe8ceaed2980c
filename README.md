# Ullswater-SCL scaler

The scaler is the scan-out upscaler and frame-memory interface of a phone OLED
display driver, on IHP SG13G2 at 125 MHz. It writes host pixels into the
frame memory (GRAM), fetches half-resolution lines into six 512 x 64 SRAM line
buffers, doubles them in both directions with four edge-directed
interpolation lanes, merges the regions stored at native resolution and
drives the source-driver bus with four pixels per cycle, 10 cycles after each
line start.

<img src="runs/layout.png" alt="routed layout" width="480">

@STATUS@

## Targets and results

@TABLE@

## Building

The flow needs the installed tools described in [tools/README.rst](tools/README.rst),
the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. `build/` may be a link to a cache folder.

| command | what it does |
| --- | --- |
| `make ci` | the test command, run by CI: bench, coverage and mutants, synthesis with its equivalence proof, the layout at full size to GDS, the early constraint run, the floorplan check, the routed checks of sign-off and the final netlist's equivalence proof |
| `make synth` | synthesis into `build/synth/scaler.v` |
| `make gds` | every layout stage from the floorplan to `build/pnr/6_final.gds`; a stage runs again when its inputs' content changes |
| `make signoff` | everything above from a clean checkout, the whole sign-off run and the project's own checks |
| `make handoff` | GDS, LEF, Liberty for each corner, the final netlist, SPEF and SDC in `build/handoff` |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the arithmetic, scan-out timing and resets.
- [doc/interface.rst](doc/interface.rst): ports, host commands and registers.
- [doc/floorplan.rst](doc/floorplan.rst): outline, macros, pins, clocks and power.
- [doc/design_review.rst](doc/design_review.rst): the review table and the tests that cover it.
- [doc/integration.rst](doc/integration.rst): notes for the chip team.
- [runs/](runs/): the table of layout runs, run records and report excerpts.
