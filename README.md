# Ullswater-SCL scaler

The scaler is the scan-out upscaler and frame-memory interface of a phone OLED
display driver, on IHP SG13G2 at 125 MHz. It writes host pixels into the
frame memory (GRAM), fetches half-resolution lines into six 512 x 64 SRAM line
buffers, doubles them in both directions with four edge-directed
interpolation lanes, merges the regions stored at native resolution and
drives the source-driver bus with four pixels per cycle, 10 cycles after each
line start. A `CTRL.BLANK` bit sends black beats while the line timing runs
on.

<img src="runs/layout.png" alt="routed layout of release 2.1" width="480">

Release 2.1 is release 2.0 with its clock tree closed. Clock gates whose
flops lay far apart are split into copies by place, the tree builder puts a
cell at least every 600 um, and a stage after detailed routing evens out the
routed tree on extracted wires. The skew at the flops falls from 0.506 to
0.139 ns. The function, the 10-cycle latency, the lane gating, the spare
cells, the outline, the pins and their order are release 2.0's.

Release 2.1 is signed off. Run R6, a whole `make signoff` from a clean checkout of commit c91d294 (1 h 44 min), ended in **SIGNOFF PASS** with `--release` (31 checks passed; rebuilt, levels and faults not applicable) and passed every own check. Clock skew is 0.139 ns against at most 0.20, power 86.5 mW against at most 92.0, setup slack +0.823 ns against at least +0.30, and the outline, pins and pin order of release 2.0 pass the frozen check. Later commits change documents, the extra-DRC record and a label of `make power_groups` only; the layout is unchanged.

## Releases

| release | content | commit | signed by | rebuilt with |
| --- | --- | --- | --- | --- |
| 1.0 | the block, 92,833 synthesized cells | f012ada | run R3, SIGNOFF PASS | `make release_1.0` |
| 1.1 | `CTRL.BLANK` as a functional ECO on 1.0's routed database | bba82a2 | run R4, SIGNOFF PASS | `make release_1.1` |
| 2.0 | power respin, spare cells | e18e053 | run R5, SIGNOFF FAIL on the clock-skew goal alone | `make release_2.0` |
| 2.1 | 2.0 with the clock tree closed | c91d294 | run R6, SIGNOFF PASS | `make signoff` |

`make release_1.0`, `make release_1.1` and `make release_2.0` take the files
of the release's commit into `build/releases` and run its own make command
there. Release 1.1's final DEF comes out byte for byte as in run R4 (md5
`880646d957f4702935132738b700c493`) and release 2.0's as in run R5 (md5
`7a15b072b15a51a150b133377fc70fb2`).

## Targets and results

Release 2.1's figures are from run R6 (`make signoff` from a clean checkout
of commit c91d294), release 2.0's from run R5
([runs/release_2.1.rst](runs/release_2.1.rst),
[runs/release_2.0.rst](runs/release_2.0.rst),
[runs/clock_skew.rst](runs/clock_skew.rst)).

| target | required | release 2.1 | release 2.0 | source |
| --- | --- | --- | --- | --- |
| clock skew | at most 0.20 ns at the flops, every clock, mode and corner | 0.139 ns (slow; 0.094 typical, 0.092 fast) | 0.506 ns | sign-off clocks, goal |
| power | at most 92.0 mW on the sign-off workload (2.0 plus 3.5% for the tree) | 86.5 mW | 88.8 mW | sign-off power, goal |
| main clock | 125 MHz at slow, 1.08 V, 125 C, 0.24 ns setup uncertainty, 5% OCV; setup slack at least +0.30 ns | +0.823 ns | +0.809 ns | sign-off slack, goal |
| hold | both corners, 0.05 ns uncertainty | +0.061 ns | +0.080 ns | sign-off slack |
| hold cells | not above release 2.0's 2,315 | 782 | 2,315 | final DEF |
| port skew | within the limits of each mode | 0.064 ns | 0.200 ns | sign-off clocks |
| fabric clock and scan shift | 50 MHz, and 25 MHz on both clocks | met in both modes at every corner | met | sign-off slack |
| throughput | 500 Mpixel/s | 4.000 pixels a cycle, 500 Mpixel/s | the same | bench `+test=workload` |
| latency | at most 13 cycles, one fixed value | 10 cycles on every line | 10 | sign-off bench and gatesim |
| lane stage balance | no stage over 1.2 ns above the tightest | spread 0.763 ns | 0.720 ns | `make stage_slack` |
| outline and pins | release 2.0's outline, pins and pin order (release 1.1's) | kept ([frozen] against 2.0's final DEF) | kept | sign-off frozen, `make pin_table` |
| utilization | 62% as placed, scan flops counted | 65.71% routed (62.02% at the freeze) | 62.02% at the freeze, 66.15% routed | sign-off placement |
| spare cells | about 0.5% of the standard cells | 32 islands, 64 spare scan flops in the chains, behind 12 gate copies | 32 islands | spare stage log |
| routing | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 empty | 7.65 m of wire, 0 router violations, no TopMetal2 shape | 7.66 m | sign-off routing, `make tm2_check` |
| static IR drop | at most 3% a rail | 0.63% on VDD, 0.38% on VSS | 0.61% / 0.38% | sign-off ir |
| DRC and LVS | clean, no waiver | clean on the kit's main rules, 0 violations; LVS clean; the extra rules clean in a separate run, where density fails on the block alone (see Open) | clean on the main rules | sign-off drc and lvs |
| scan | full scan, clock gating throughout | 15,922 (64 of them spares) scan flops in 32 chains shifted end to end | the same | `make scan_shift` |
| bench | self-checking, coverage and mutants | 12 runs pass; 99.8% lines, 99.4% branches; mutants 100% and 95% on control | 12 runs; 99.8% / 99.4%; 100% and 95% | sign-off bench, coverage, mutants |
| equivalence | final netlist equal to the RTL | proved (sign-off equiv, `make equiv equiv_final`) | proved | `make equiv equiv_final`, sign-off equiv |

## Power by group

Sign-off's power check on the workload at the typical corner, grouped by
`scripts/power/power_groups.py` (`make power_baseline` for release 1.1,
`make power_groups` for the current layout; release 2.1's column is run W6's
power check, on the layout that run R6 rebuilt byte for byte).

| group | 1.1 mW | 2.0 mW | 2.1 mW | 1.1 cells | 2.0 cells | 2.1 cells |
| --- | --- | --- | --- | --- | --- | --- |
| flip-flops | 61.4 | 44.9 | 44.8 | 15,854 | 15,922 | 15,922 |
| clock tree buffers and inverters | 18.3 | 15.7 | 13.3 | 3,745 | 3,764 | 3,798 |
| combinational logic | 23.5 | 17.9 | 17.9 | 87,944 | 89,607 | 89,607 |
| SRAMs | 9.6 | 9.5 | 9.5 | 6 | 6 | 6 |
| hold cells | 1.2 | 0.6 | 0.3 | 4,195 | 2,315 | 782 |
| clock gates | 0.3 | 0.3 | 0.6 | 152 | 153 | 288 |
| total | 114.3 | 88.8 | 86.5 | | | |

Release 2.0's lanes' flops fell by 36% with the native share of the
workload's beats ([runs/lever_lanes.rst](runs/lever_lanes.rst)). Release
2.1's tree spends 0.3 mW more on its 135 gate copies and 2.4 mW less on
buffers and inverters ([runs/clock_skew.rst](runs/clock_skew.rst)). The
earlier tree and hold work is in
[runs/lever_clock_hold.rst](runs/lever_clock_hold.rst), and the flow's
parasitic corners in [runs/parasitic_corners.rst](runs/parasitic_corners.rst).

## Open

- The kit's extra DRC rules passed on release 2.1's layout in a separate drc run (patience 64, 17:11 to 19:49): no marker in the main rules or in any of the six extra parts, and extra0 and extra4 finished for the first time ([runs/release_2.1.rst](runs/release_2.1.rst)). That run fails only on density, below.
- Density fails on the block alone, because TopMetal2 is left to the chip and the flow's metal fill does not reach the global 35%.
- The SRAM macros are black boxes in DRC and LVS.
- The rtl check compares 941 of its 49,589 points on random cycles rather than by proof; `make equiv` and `make equiv_final` prove the whole netlist.
- One control mutant survives in `rtl/lbuf.sv` (a write enable stuck at 1). It matters only when a line buffer is read and written in one cycle, which the fill schedule never does.
- Capture in scan test must pulse one clock at a time ([doc/integration.rst](doc/integration.rst), Test).
- The flow's extraction reads 2.6% more capacitance than sign-off's, and output ports with a reference register are timed differently, so the flow is slightly pessimistic ([runs/parasitic_corners.rst](runs/parasitic_corners.rst)).
- The tree's clock paths differ by up to 11 cells between registers (8 to 19 from the port at the tree stage); the router warns past 16 for a stricter sign-off mode than this project's (tools/README.rst, Clock trees).

## Building

The flow needs the installed tools described in [tools/README.rst](tools/README.rst),
the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. `build/` may be a link to a cache folder.

| command | what it does |
| --- | --- |
| `make ci` | the test command, run by CI: bench, coverage and mutants, the bench from a random start state, synthesis with its equivalence proof, the layout at full size to GDS, the early constraint run, the floorplan check, the routed checks of sign-off and the final netlist's proof |
| `make synth`, `make gds` | synthesis into `build/synth`, and every layout stage to `build/pnr/6_final.gds`; a stage runs again when its inputs' content changes |
| `make signoff` | everything above from a clean checkout, release 2.0's final DEF from its commit for the frozen outline and pins, the whole sign-off run with `--release`, and the own checks on the layout |
| `make handoff` | GDS, LEF, Liberty and SPEF for each corner, the final netlist, a self-contained SDC for each mode and the stage-slack table in `build/handoff`, then reads them all back |
| `make release_1.0`, `make release_1.1`, `make release_2.0` | a past release from its commit, in `build/releases` |
| `make power_baseline`, `make power_groups` | release 1.1's power check rebuilt, and the current layout's power by cell kind and unit |
| `make pin_table` | checks that `flow/pins.tcl` holds release 2.0's pins (which are release 1.1's) |
| `make clock_skew` | the clock skew at the register pins in both modes at the slow, typical and fast corners, and every clock gate's subtree; `CLOCK_SKEW_SIGNOFF=` a sign-off timing folder sets sign-off's figures beside |
| `make slack_compare` | the final stage's worst slack of each mode and corner against a `signoff run signoff/scaler.toml --only slack --out build/so_slack` of the same layout, passing within 0.05 ns |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the arithmetic, scan-out timing and resets.
- [doc/interface.rst](doc/interface.rst): ports, host commands and registers.
- [doc/floorplan.rst](doc/floorplan.rst): outline, macros, pins, clocks and power.
- [doc/design_review.rst](doc/design_review.rst): the review tables and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): notes for the chip team.
- [runs/](runs/): the table of layout runs, run records and report excerpts.
