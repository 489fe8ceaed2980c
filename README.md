# Ullswater-SCL scaler

The scaler is the scan-out upscaler and frame-memory interface of a phone OLED
display driver, on IHP SG13G2 at 125 MHz. It writes host pixels into the
frame memory (GRAM), fetches half-resolution lines into six 512 x 64 SRAM line
buffers, doubles them in both directions with four edge-directed
interpolation lanes, merges the regions stored at native resolution and
drives the source-driver bus with four pixels per cycle, 10 cycles after each
line start. From release 1.1, a `CTRL.BLANK` bit sends black beats while the
line timing runs on.

<img src="runs/layout.png" alt="routed layout of release 1.1" width="480">

The full-size block (four lanes, six SRAMs) goes from RTL to a routed GDS
with the repository's own scripts, on an exactly 2:1 die of 2963.52 x
1481.76 um at 62% utilization with scan flops counted.

- **Release 1.0** (commit f012ada, 92,833 synthesized cells) was signed off
  by run R3.
- **Release 1.1** adds `CTRL.BLANK` as a functional ECO on the routed
  database of release 1.0. The 1.0 sources and scripts are unchanged, and the
  1.0 layout still rebuilds bit for bit. The patches are in `eco/`, and the
  ECO copies 973 cells of resynthesized cones, sweeps 787 dead gates and moves
  no cell of release 1.0.
- Run R4, a whole `make signoff` from a clean checkout of commit bba82a2,
  rebuilt both releases and ended with exit 0 after 3 h 33 min. The ECO's
  configuration ended in **SIGNOFF PASS** with `--release` (32 checks
  passed, frozen pins, outline and placement and the ECO's goals among them),
  and so did release 1.0's (30 checks, every figure of R3 again). Every own
  check passed on both layouts, and the hand-off views of both releases were
  written and read back.

Release 1.1 is therefore signed off at commit bba82a2. Later commits change
documents, the README picture, a drc configuration, the ECO repair stage's
report and the hand-off targets (`make handoff` now writes release 1.1's
views), and leave both layouts byte for byte as they were.

## Targets and results

Figures are from run R4 (commit bba82a2, `make signoff` from a clean
checkout), on the ECO's configuration, that is release 1.1
([runs/release_1.1.rst](runs/release_1.1.rst), [runs/eco_blank.rst](runs/eco_blank.rst)).
Release 1.0's figures are in [runs/release.rst](runs/release.rst).

| target | required | measured, release 1.1 | source |
| --- | --- | --- | --- |
| main clock | 125 MHz at slow, 1.08 V, 125 C, 0.24 ns setup uncertainty, 5% OCV | setup slack +0.313 ns (1.0: +0.867 ns) | sign-off slack |
| hold | both corners, 0.05 ns uncertainty | +0.079 ns (fast corner, shift mode) | sign-off slack |
| fabric clock and scan shift | 50 MHz, and 25 MHz on both clocks | met in both modes at every corner | sign-off slack and corners |
| throughput | 500 Mpixel/s | 4.000 pixels a cycle, 500 Mpixel/s | bench `+test=workload` |
| latency | at most 13 cycles, one fixed value | 10 cycles on every line, checked cycle by cycle in all twelve runs on the RTL and in gate-level runs of the synthesized and the final netlist | sign-off bench and gatesim |
| lane stage balance | no stage over 1.2 ns above the tightest | spread 0.987 ns (1.0: 0.682 ns) | `make stage_slack` on the ECO's layout |
| outline | 2:1 at 62% utilization, scan flops counted | 2963.52 x 1481.76 um = 4.391 mm2 (2:1), 62.00% as placed, 66.41% routed | `make floorplan_check`, sign-off goals |
| ECO | release 1.0 layout kept; pins, pin order, outline and placement frozen | 989 cells added (goal at most 1,250), 787 swept, 0 moved or resized, 2,986 nets rerouted (at most 3,500) | sign-off frozen and goals |
| routing | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 empty | wires on Metal2 to Metal5, 0 router violations, no TopMetal2 shape | sign-off routing and `make tm2_check` |
| static IR drop | at most 3% a rail | 0.21% on VDD, 0.29% on VSS | sign-off ir |
| power | | 114.3 mW on the workload at the typical corner | sign-off power |
| DRC and LVS | clean, no waiver | clean on the kit's main rules (extra rules and density not in the run, see below) | sign-off drc and lvs |
| scan | full scan, clock gating throughout | 15,854 scan flops in 32 chains shifted end to end | `make scan_shift` on the ECO's netlist |
| bench | self-checking, coverage and mutants | 12 runs pass; 99.8% lines, 99.4% branches; mutants 30 of 30 and 19 of 20; 8 of 8 faults on the new logic caught | sign-off bench, coverage, mutants and faults |
| equivalence | final netlist equal to the RTL | proved (patched RTL to its synthesis, synthesis to the ECO's final netlist) | `make eco_equiv eco_equiv_final` and sign-off equiv |

## Open

- DRC in the sign-off runs leaves out the kit's extra rules, as the command
  does at a release above 10,000 cells. A separate drc run on release 1.1's
  layout (`signoff run signoff/scaler_eco_drc_extra.toml --only drc`,
  patience 16) found no marker in the main rules and in four of the six
  extra-rule parts. extra0 and extra4 had not finished after 65 minutes when
  the run was stopped, as on release 1.0's layout, so they are unchecked
  ([runs/release_1.1.rst](runs/release_1.1.rst), section Extra DRC rules).
- Density fails on the block alone, because TopMetal2 is left to the chip
  and the flow's metal fill does not reach the global 35% on Metal1 to
  Metal5 ([runs/release.rst](runs/release.rst)).
- The SRAM macros are black boxes in DRC and LVS.
- Clock skew at the flops is 0.366 ns (sign-off clocks). A repair of the
  routed tree has not been tried ([runs/clock_tree.rst](runs/clock_tree.rst)).
- The rtl check compares 948 of 51,557 points on random cycles rather than
  by proof. The equivalence targets prove the whole netlist.
- One control mutant survives in release 1.0's line-buffer logic, on a
  read and write in one cycle that the fill schedule never makes
  ([runs/eco_bench.rst](runs/eco_bench.rst)).

## Building

The flow needs the installed tools described in [tools/README.rst](tools/README.rst),
the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. `build/` may be a link to a cache folder.

| command | what it does |
| --- | --- |
| `make ci` | the test command, run by CI: bench, coverage and mutants, synthesis with its equivalence proof, the layout at full size to GDS, the early constraint run, the floorplan check, the routed checks of sign-off and the final netlist's proof; then the ECO's bench, coverage and mutants, its layout, its proofs and its frozen check |
| `make synth`, `make gds` | release 1.0: synthesis into `build/synth`, and every layout stage to `build/pnr/6_final.gds`; a stage runs again when its inputs' content changes |
| `make eco_layout` | release 1.1: the patched copy, its synthesis and the ECO stages on the 1.0 routed database, to `build/eco/pnr/6_final.gds` |
| `make signoff` | everything above from a clean checkout, then the whole sign-off run of the ECO's and of the release's configuration with `--release`, each with the own checks on its layout |
| `make handoff` | GDS, LEF, Liberty and SPEF for each corner, the final netlist, a self-contained SDC for each mode and the stage-slack table of release 1.1 in `build/handoff`, then reads them all back; `make handoff_release` does the same for release 1.0 in `build/handoff_1.0` |
| `make slack_compare` | the final stage's worst slack of each mode and corner against a `signoff run signoff/scaler.toml --only slack --out build/so_slack` of the same layout, passing within 0.05 ns |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the arithmetic, scan-out timing and resets.
- [doc/interface.rst](doc/interface.rst): ports, host commands and registers.
- [doc/floorplan.rst](doc/floorplan.rst): outline, macros, pins, clocks and power.
- [doc/design_review.rst](doc/design_review.rst): the review tables and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): notes for the chip team.
- [eco/README.rst](eco/README.rst): the ECO of release 1.1.
- [runs/](runs/): the table of layout runs, run records and report excerpts.
