# Ullswater-SCL scaler

The scaler is the scan-out upscaler and frame-memory interface of a phone OLED
display driver, on IHP SG13G2 at 125 MHz. It writes host pixels into the
frame memory (GRAM), fetches half-resolution lines into six 512 x 64 SRAM line
buffers, doubles them in both directions with four edge-directed
interpolation lanes, merges the regions stored at native resolution and
drives the source-driver bus with four pixels per cycle, 10 cycles after each
line start. A `CTRL.BLANK` bit sends black beats while the line timing runs
on.

<img src="runs/layout.png" alt="routed layout of release 2.0" width="480">

Release 2.0 is a full-layer respin of release 1.1 for power. The lanes and
the window register rest on native pixels, the clock tree is built for its
routed wires, hold repair no longer pads paths that the scan mux deselects,
and 32 islands of spare cells are placed for later metal-only changes. The
function, the 10-cycle latency, the outline, the pins and their order are
release 1.1's.

Release 2.0 is not signed off. Run R5, a whole `make signoff` from a clean checkout of commit e18e053 (1 h 55 min), passed 30 sign-off checks with `--release` and every own check, and ended in SIGNOFF FAIL on one goal alone: clock skew at the flops is 0.506 ns against the 0.20 ns that release 1.1's review set. Three attempts missed it, and it stands in `signoff/pending` with its figure. Power is 88.8 mW against at most 102.8 (release 1.1: 114.3 mW), setup slack +0.809 ns against at least +0.30, and the outline, pins and pin order of release 1.1 pass the frozen check. Later commits change documents only.

## Releases

| release | content | commit | signed by | rebuilt with |
| --- | --- | --- | --- | --- |
| 1.0 | the block, 92,833 synthesized cells | f012ada | run R3, SIGNOFF PASS | `make release_1.0` |
| 1.1 | `CTRL.BLANK` as a functional ECO on 1.0's routed database | bba82a2 | run R4, SIGNOFF PASS | `make release_1.1` |
| 2.0 | power respin, spare cells | e18e053 | run R5, SIGNOFF FAIL on the clock-skew goal alone | `make signoff` |

`make release_1.0` and `make release_1.1` take the files of the release's
commit into `build/releases` and run its own make command there. Release
1.1's final DEF comes out byte for byte as in run R4 (md5
`880646d957f4702935132738b700c493`).

## Targets and results

Release 2.0's figures are from run R5 (`make signoff` from a clean checkout of commit e18e053), release 1.1's from
run R4 ([runs/release_2.0.rst](runs/release_2.0.rst),
[runs/release_1.1.rst](runs/release_1.1.rst)).

| target | required | release 2.0 | release 1.1 | source |
| --- | --- | --- | --- | --- |
| power | at most 102.8 mW on the sign-off workload (1.1 less 10%) | 88.8 mW | 114.3 mW | sign-off power, goal |
| main clock | 125 MHz at slow, 1.08 V, 125 C, 0.24 ns setup uncertainty, 5% OCV; setup slack at least +0.30 ns | +0.809 ns | +0.313 ns | sign-off slack, goal |
| hold | both corners, 0.05 ns uncertainty | +0.080 ns | +0.079 ns | sign-off slack |
| clock skew | at most 0.20 ns at the flops, every clock, mode and corner | **0.506 ns, missed** | 0.366 ns | sign-off clocks, goal |
| port skew | within the limits of each mode | 0.200 ns | 0.249 ns | sign-off clocks |
| fabric clock and scan shift | 50 MHz, and 25 MHz on both clocks | met in both modes at every corner | met | sign-off slack |
| throughput | 500 Mpixel/s | 4.000 pixels a cycle, 500 Mpixel/s | the same | bench `+test=workload` |
| latency | at most 13 cycles, one fixed value | 10 cycles on every line | 10 | sign-off bench and gatesim |
| lane stage balance | no stage over 1.2 ns above the tightest | spread 0.720 ns | 0.987 ns | `make stage_slack` |
| outline and pins | release 1.1's outline, pins and pin order | kept ([frozen] against 1.1's final DEF); the frozen netlist fits 1.1's core within 0.13 rows | (1.0's) | sign-off frozen, `make floorplan_check`, `make pin_table` |
| utilization | 62% as placed, scan flops counted | 62.02% at the freeze without spares, 66.15% routed | 66.41% routed | `make floorplan_check`, sign-off placement |
| spare cells | about 0.5% of the standard cells | 32 islands, 8,740 um2 (0.49%), 64 spare scan flops in the chains | none | spare stage log |
| routing | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 empty | 7.66 m of wire, 0 router violations, no TopMetal2 shape | 7.31 m | sign-off routing, `make tm2_check` |
| static IR drop | at most 3% a rail | 0.61% on VDD, 0.38% on VSS | 0.21% / 0.29% | sign-off ir |
| DRC and LVS | clean, no waiver | clean on the kit's main rules, 0 violations; LVS clean (extra rules and density not in the run, see Open) | clean on the main rules | sign-off drc and lvs |
| scan | full scan, clock gating throughout | 15,922 (64 of them spares) scan flops in 32 chains shifted end to end | 15,854 | `make scan_shift` |
| bench | self-checking, coverage and mutants | 12 runs pass; 99.8% lines, 99.4% branches; mutants 100% and 95% on control | 12 runs; 99.8% / 99.4%; 30 of 30, 19 of 20 | sign-off bench, coverage, mutants |
| equivalence | final netlist equal to the RTL | proved (sign-off equiv, `make equiv equiv_final`) | proved | `make equiv equiv_final`, sign-off equiv |

## Power by group

Sign-off's power check on the workload at the typical corner, grouped by
`scripts/power/power_groups.py` (`make power_baseline` for release 1.1,
`make power_groups` for release 2.0).

| group | release 1.1 mW | release 2.0 mW | release 1.1 cells | release 2.0 cells |
| --- | --- | --- | --- | --- |
| flip-flops | 61.4 | 44.9 | 15,854 | 15,922 |
| clock tree buffers and inverters | 18.3 | 15.7 | 3,745 | 3,764 |
| combinational logic | 23.5 | 17.9 | 87,944 | 89,607 |
| SRAMs | 9.6 | 9.5 | 6 | 6 |
| hold cells | 1.2 | 0.6 | 4,195 | 2,315 |
| clock gates | 0.3 | 0.3 | 152 | 153 |
| total | 114.3 | 88.8 | | |

The lanes' flops fell by 36% with the native share of the workload's beats
([runs/lever_lanes.rst](runs/lever_lanes.rst)). A fully scaled frame gains
nothing from that lever. The tree and hold cells are in
[runs/lever_clock_hold.rst](runs/lever_clock_hold.rst), and the flow's
parasitic corners in [runs/parasitic_corners.rst](runs/parasitic_corners.rst).

## Open

- Clock skew at the flops is 0.506 ns against the goal of at most 0.20 ns (signoff/pending). Three attempts, in [runs/lever_clock_hold.rst](runs/lever_clock_hold.rst), brought it to 0.297 ns at best (run T8, before the spare cells): clock nets on Metal4 and Metal5 with the tree built for their wire, the router's routed-tree repair (which kept nothing), and overloaded clock drivers one size up on global routes. The spread lies between whole gated branches and appears once the clock nets are routed.
- The kit's extra DRC rules: a drc run with them on release 2.0's layout (patience 16) ran beside the release run from 12:34. After 2 h 32 min the main rules and extra parts 1, 2, 3 and 5 had no marker, density had its 56 known block-level markers, and extra0 and extra4 had not finished when it was stopped before landing ([runs/release_2.0.rst](runs/release_2.0.rst)).
- Density fails on the block alone, because TopMetal2 is left to the chip and the flow's metal fill does not reach the global 35%.
- The SRAM macros are black boxes in DRC and LVS.
- Capture in scan test must pulse one clock at a time ([doc/integration.rst](doc/integration.rst), Test).
- The flow's extraction reads 2.6% more capacitance than sign-off's, and output ports with a reference register are timed differently, so the flow is slightly pessimistic ([runs/parasitic_corners.rst](runs/parasitic_corners.rst)).

## Building

The flow needs the installed tools described in [tools/README.rst](tools/README.rst),
the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. `build/` may be a link to a cache folder.

| command | what it does |
| --- | --- |
| `make ci` | the test command, run by CI: bench, coverage and mutants, the bench from a random start state, synthesis with its equivalence proof, the layout at full size to GDS, the early constraint run, the floorplan check, the routed checks of sign-off and the final netlist's proof |
| `make synth`, `make gds` | synthesis into `build/synth`, and every layout stage to `build/pnr/6_final.gds`; a stage runs again when its inputs' content changes |
| `make signoff` | everything above from a clean checkout, release 1.1's final DEF from its commit for the frozen outline and pins, the whole sign-off run with `--release`, and the own checks on the layout |
| `make handoff` | GDS, LEF, Liberty and SPEF for each corner, the final netlist, a self-contained SDC for each mode and the stage-slack table in `build/handoff`, then reads them all back |
| `make release_1.0`, `make release_1.1` | a past release from its commit, in `build/releases` |
| `make power_baseline`, `make power_groups` | release 1.1's power check rebuilt, and either layout's power by cell kind and unit |
| `make pin_table` | checks that `flow/pins.tcl` holds release 1.1's pins |
| `make slack_compare` | the final stage's worst slack of each mode and corner against a `signoff run signoff/scaler.toml --only slack --out build/so_slack` of the same layout, passing within 0.05 ns |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the arithmetic, scan-out timing and resets.
- [doc/interface.rst](doc/interface.rst): ports, host commands and registers.
- [doc/floorplan.rst](doc/floorplan.rst): outline, macros, pins, clocks and power.
- [doc/design_review.rst](doc/design_review.rst): the review tables and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): notes for the chip team.
- [runs/](runs/): the table of layout runs, run records and report excerpts.
