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
goes from RTL to a routed GDS with the repository's own scripts, on an exactly
2:1 die of 2963.52 x 1481.76 um at 62% utilization with scan flops counted.
A whole `make signoff` from a clean checkout of commit f012ada (run R3)
ended in **SIGNOFF PASS**, with 30 checks passed (DRC and LVS on the kit's
main rules, IR drop, timing in both modes at every corner, crossings,
gate-level simulation, rtl, equivalence and the recorded figures among them)
and the project's own checks all passing. The block is signed off at that
commit, which is release 1.0. The RTL is frozen (see the specification),
and the hand-off views are written and read back by `make handoff`.

## Targets and results

Figures are from run R3 (commit f012ada, `make signoff` from a clean
checkout; [runs/runs.rst](runs/runs.rst), [runs/release.rst](runs/release.rst)). Later
commits change documents, the ECO stage's file date and add a drc configuration, and none of them changes the layout.

| target | required | measured | source |
| --- | --- | --- | --- |
| main clock | 125 MHz at slow, 1.08 V, 125 C, 0.24 ns setup uncertainty, 5% OCV | setup slack +0.867 ns | sign-off slack |
| hold | both corners, 0.05 ns uncertainty | +0.080 ns (fast corner) | sign-off slack |
| fabric clock and scan shift | 50 MHz, and 25 MHz on both clocks | met in both modes at every corner | sign-off slack and corners |
| throughput | 500 Mpixel/s | 4.000 pixels a cycle, 500 Mpixel/s | bench `+test=workload` |
| latency | at most 13 cycles, one fixed value | 10 cycles on every line, checked cycle by cycle in all twelve runs on the RTL and in gate-level runs of the synthesized and the final netlist | sign-off bench and gatesim |
| lane stage balance | no stage over 1.2 ns above the tightest | spread 0.682 ns (0.994 to 1.676 ns) | `make stage_slack` |
| outline | 2:1 at 62% utilization, scan flops counted | 2963.52 x 1481.76 um = 4.391 mm2 (2:1), 62.00% as placed, 66.37% routed | `make floorplan_check`, sign-off goals |
| routing | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 empty | wires on Metal2 to Metal5, 0 router violations, no TopMetal2 shape | sign-off routing and `make tm2_check` |
| static IR drop | at most 3% a rail | 0.21% on VDD, 0.29% on VSS | sign-off ir |
| power | | 114.1 mW on the workload at the typical corner | sign-off power |
| DRC and LVS | clean, no waiver | clean on the kit's main rules (extra rules and density not in the run, see below) | sign-off drc and lvs |
| scan | full scan, clock gating throughout | 15,852 scan flops in 32 chains shifted end to end | `make scan_shift` |
| bench | self-checking, coverage and mutants | 12 runs pass; 99.8% lines, 99.4% branches; mutants 30 of 30 and 19 of 20 | sign-off bench, coverage and mutants |
| equivalence | final netlist equal to the RTL | proved (RTL to synthesis, synthesis to final netlist) | `make equiv equiv_final` and sign-off equiv |

## Open

- DRC in the sign-off run leaves out the kit's extra rules (as the command
  does at a release above 10,000 cells) and density. A drc run with both
  (`signoff run signoff/scaler_drc_extra.toml --only drc`) finished four of
  the six extra-rule parts on this layout without a marker. The other two
  had not finished after an hour, in two attempts. Density fails on the
  block alone, because TopMetal2 is left to the chip and the flow's metal
  fill does not reach the global 35% on Metal1 to Metal5
  ([runs/release.rst](runs/release.rst)).
- The SRAM macros are black boxes in DRC and LVS.
- Clock skew at the flops is 0.371 ns (sign-off clocks). The tree is built
  to 0.104 ns, and the rest appears once the clock nets are routed. A
  repair of the routed tree has not been tried
  ([runs/clock_tree.rst](runs/clock_tree.rst)).
- The rtl check compares 947 of 51,551 points on random cycles rather than
  by proof. `make equiv` and `make equiv_final` prove the whole netlist.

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
