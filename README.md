# Ullswater-SCL scaler

The scaler is the scan-out upscaler and frame-memory interface of a phone OLED
display driver, on IHP SG13G2 at 125 MHz. It writes host pixels into the
frame memory (GRAM), fetches half-resolution lines into six 512 x 64 SRAM line
buffers, doubles them in both directions with four edge-directed
interpolation lanes, merges the regions stored at native resolution and
drives the source-driver bus with four pixels per cycle, 10 cycles after each
line start.

<img src="runs/layout.png" alt="routed layout" width="480">

The full-size block (four lanes, 92,833 synthesized cells and six SRAMs)
goes from RTL to a routed GDS with the repository's own scripts. Its figures
below come from commit 480bb41, built from a clean checkout by `make ci` and
`make signoff` (run R1 in [runs/runs.rst](runs/runs.rst)). The whole sign-off run on R1 (`make signoff`, 95
minutes) passed 29 checks, DRC, LVS, IR drop, timing in both modes at every
corner, crossings, gate-level simulation, rtl and equivalence among them, and
failed one: `record`, because `runs/signoff.csv` did not exist yet. That file
was then written by a `--record` run on the same build and committed, but no
whole run has yet shown SIGNOFF PASS, so the block is **not signed off**. The
project's own checks passed on R1, and the RTL is frozen (see the
specification). Details are in [runs/release_candidate.rst](runs/release_candidate.rst).

## Targets and results

| target | required | measured | source |
| --- | --- | --- | --- |
| main clock | 125 MHz at slow, 1.08 V, 125 C, 0.24 ns setup uncertainty, 5% OCV | setup slack +0.308 ns | sign-off timing, R1 |
| hold | both corners, 0.05 ns uncertainty | +0.056 ns (fast corner) | sign-off timing, R1 |
| fabric clock and scan shift | 50 MHz, and 25 MHz on both clocks | met in both modes at every corner | sign-off timing, R1 |
| throughput | 500 Mpixel/s | 4.000 pixels a cycle, 500 Mpixel/s | bench `+test=workload` |
| latency | at most 13 cycles, one fixed value | 10 cycles on every line of every run | bench, all twelve runs |
| lane stage balance | no stage over 1.2 ns above the tightest | spread 0.891 ns (0.687 to 1.578 ns) | `make stage_slack`, R1 |
| outline | 2:1 at 62% utilization | 2810.40 x 1417.50 um (1.983:1), 62.00% at the floorplan, 73.8% routed | `make floorplan_check`, R1 |
| routing | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 empty | wires on Metal2 to Metal5, 0 router violations, no TopMetal2 shape | sign-off routing and `make tm2_check`, R1 |
| static IR drop | at most 3% a rail | 0.28% on VDD, 0.24% on VSS | sign-off ir, R1 |
| DRC and LVS | clean, no waiver | clean (the kit's main rules; extra rules and density not run) | sign-off drc and lvs, R1 |
| scan | full scan, clock gating throughout | 15,852 scan flops in 32 chains shifted end to end; 152 clock gates | `make scan_shift`, R1 |
| bench | self-checking, coverage and mutants | 12 runs pass; 99.8% lines, 99.4% branches; mutants 30 of 30 and 19 of 20 | sign-off function, R1 |
| equivalence | final netlist equal to the RTL | proved (RTL to synthesis, synthesis to final netlist) | `make equiv equiv_final`, R1 |

## Building

The flow needs the installed tools described in [tools/README.rst](tools/README.rst),
the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. `build/` may be a link to a cache folder.

| command | what it does |
| --- | --- |
| `make ci` | the test command, run by CI: bench, coverage and mutants, synthesis with its equivalence proof, the layout at full size to GDS, the early constraint run, the floorplan check, the routed checks of sign-off and the final netlist's equivalence proof |
| `make synth` | synthesis into `build/synth/scaler.v` |
| `make gds` | every layout stage from the floorplan to `build/pnr/6_final.gds`; a stage runs again when its inputs' content changes |
| `make eco` | the repair on the routed design alone, from `build/pnr/5_2_route.odb` to `5_3_eco.odb`, with what it changed in `build/pnr/reports/5_3_eco.rpt` |
| `make signoff` | everything above from a clean checkout, the whole sign-off run and the project's own checks |
| `make handoff` | GDS, LEF, Liberty for each corner, the final netlist, SPEF, a self-contained SDC for each mode and the stage-slack table in `build/handoff`, then reads them all back |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the arithmetic, scan-out timing and resets.
- [doc/interface.rst](doc/interface.rst): ports, host commands and registers.
- [doc/floorplan.rst](doc/floorplan.rst): outline, macros, pins, clocks and power.
- [doc/design_review.rst](doc/design_review.rst): the review table and the tests that cover it.
- [doc/integration.rst](doc/integration.rst): notes for the chip team.
- [runs/](runs/): the table of layout runs, run records and report excerpts.
