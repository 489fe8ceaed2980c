# Ullswater-SCL scaler

The scaler is the scan-out upscaler and frame-memory interface of a phone OLED
display driver, on IHP SG13G2 at 125 MHz. It writes host pixels into the
frame memory (GRAM), fetches half-resolution lines into six 512 x 64 SRAM line
buffers, doubles them in both directions with four edge-directed
interpolation lanes, merges the regions stored at native resolution and
drives the source-driver bus with four pixels per cycle, 10 cycles after each
line start. A `CTRL.BLANK` bit sends black beats while the line timing runs
on.

<img src="runs/layout.png" alt="routed layout of release 2.2" width="480">

Release 2.2 is release 2.1 with a metal-only ECO. A transfer to an offset of
the register space where no register lives, or a write to the read-only
`STATUS`, now gets the two-cycle ERROR response instead of OKAY. Six spare
gates of one island near the register slave make the change, wired on Metal2
and Metal3. Every cell, the clock tree, the grid, the fill above Metal3, the
pins and every layer from Via3 up are release 2.1's, and only the Metal2,
Via1, Via2 and Metal3 masks change ([runs/eco_unmapped.rst](runs/eco_unmapped.rst)).
The RTL, model and testbench changes are patches in `eco/` that make applies
to a copy, so the main flow still builds release 2.1 byte for byte.

Release 2.2 is signed off. Run R7, a whole `make signoff` from a clean checkout of commit 6418673 (2 h 5 min), built release 2.1 with the final DEF of run R6, built the ECO on it, and ended in **SIGNOFF PASS** with `--release` on the ECO's configuration (32 checks passed; rebuilt and levels not applicable), with the frozen check and the goals passing and every own check passing. Clock skew is 0.139 ns against at most 0.20, power 86.5 mW against at most 92.0 and setup slack +0.823 ns against at least +0.30, as in release 2.1. Later commits change documents only.

## Releases

| release | content | commit | signed by | rebuilt with |
| --- | --- | --- | --- | --- |
| 1.0 | the block, 92,833 synthesized cells | f012ada | run R3, SIGNOFF PASS | `make release_1.0` |
| 1.1 | `CTRL.BLANK` as a functional ECO on 1.0's routed database | bba82a2 | run R4, SIGNOFF PASS | `make release_1.1` |
| 2.0 | power respin, spare cells | e18e053 | run R5, SIGNOFF FAIL on the clock-skew goal alone | `make release_2.0` |
| 2.1 | 2.0 with the clock tree closed | c91d294 | run R6, SIGNOFF PASS | `make gds` (the main flow) |
| 2.2 | ERROR for unmapped offsets and `STATUS` writes, as a metal-only ECO on 2.1 | 6418673 | run R7, SIGNOFF PASS | `make eco_layout`, and `make signoff` for the whole run |

`make release_1.0` to `make release_2.2` take the files of the release's
commit into `build/releases` and run its own make command there, `make
eco_layout` for releases 1.1 and 2.2 and `make gds` for the others. The
final DEF must then come out byte for byte as in the release's sign-off run,
or the target fails. Release 1.1's has md5 `880646d957f4702935132738b700c493`
(run R4), release 2.0's `7a15b072b15a51a150b133377fc70fb2` (run R5), release
2.1's `754f12d451141f1978e0bc676c11975e` (run R6) and release 2.2's
`a052494e6d4188134e316d9506cf9caa` (run R7). Release 2.2's tree builds
release 2.1 before the ECO, and that DEF is checked against run R6's as
well. No md5 was recorded for release 1.0, so its DEF's md5 is only printed.

## Targets and results

Release 2.2's figures are from run R7 (`make signoff` from a clean checkout
of commit 6418673), release 2.1's from run R6
([runs/release_2.2.rst](runs/release_2.2.rst),
[runs/release_2.1.rst](runs/release_2.1.rst),
[runs/eco_unmapped.rst](runs/eco_unmapped.rst)).

| target | required | release 2.2 | release 2.1 | source |
| --- | --- | --- | --- | --- |
| clock skew | at most 0.20 ns at the flops, every clock, mode and corner | 0.139 ns (slow; own check 0.096 typical, 0.089 fast) | 0.139 ns (0.094 typical, 0.092 fast) | sign-off clocks, goal |
| power | at most 92.0 mW on the sign-off workload | 86.5 mW | 86.5 mW | sign-off power, goal |
| main clock | 125 MHz at slow, 1.08 V, 125 C, 0.24 ns setup uncertainty, 5% OCV; setup slack at least +0.30 ns | +0.823 ns | +0.823 ns | sign-off slack, goal |
| hold | both corners, 0.05 ns uncertainty | +0.061 ns | +0.061 ns | sign-off slack |
| fabric clock and scan shift | 50 MHz, and 25 MHz on both clocks | met in both modes at every corner; the response registers keep 6.21 ns of setup slack at slow (8.56 before) | met | sign-off slack, `make eco_timing` |
| register map | ERROR for unmapped offsets and `STATUS` writes, nothing else changed | every range edge, `STATUS` writes, the two-cycle form, read-back and refusals during a commit pass in the bench; 8 of 8 planted faults in the new decode caught | OKAY and read 0 | sign-off bench, gatesim, faults |
| metal-only change | no cell added, removed, resized or moved; Via3 and above unchanged | 0 cells added, removed, resized or moved; base layers, clock tree, pins, outline and every layer from Via3 up unchanged; 18 nets rerouted against at most 24 | a full-layer release | sign-off frozen, goals |
| masks | only Metal1 to Metal3 and their vias may change | Metal2, Via1, Via2 and Metal3 differ; 34 other layers and datatypes the same | | `make mask_list` |
| throughput and latency | 500 Mpixel/s; at most 13 cycles, one fixed value | 4.000 pixels a cycle, 10 cycles on every line | the same | sign-off bench and gatesim |
| lane stage balance | no stage over 1.2 ns above the tightest | spread 0.765 ns | 0.763 ns | `make stage_slack` |
| utilization | 62% as placed, scan flops counted | 65.71% routed (62.02% at the freeze) | the same | sign-off placement |
| spare cells | about 0.5% of the standard cells | 6 gates of island 17 used; 31 islands whole | 32 islands | [doc/integration.rst](doc/integration.rst) |
| routing | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 empty | 7.66 m of wire, 0 router violations, no TopMetal2 shape; 2.0 mm new on Metal2 and Metal3 | 7.65 m | sign-off routing, `make tm2_check` |
| static IR drop | at most 3% a rail | 0.63% on VDD, 0.38% on VSS | 0.63% / 0.38% | sign-off ir |
| DRC and LVS | clean, no waiver | clean on the kit's main rules; LVS clean | clean on the main rules, extra rules in a separate run | sign-off drc and lvs |
| scan | full scan, clock gating throughout | 15,922 scan flops in 32 chains shifted end to end, chains unchanged | the same | `make scan_shift` |
| bench | self-checking, coverage and mutants | 12 runs pass, the new register tests among them; 99.8% lines, 99.5% branches; mutants 100% and 95% on control | 12 runs; 99.8% / 99.4%; 100% and 95% | sign-off bench, coverage, mutants |
| equivalence | final netlist equal to the RTL | proved against the resynthesized patched RTL (sign-off equiv, `make eco_equiv eco_equiv_final`) and sign-off's rtl check | proved | sign-off equiv and rtl, eqcheck |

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

Release 2.2 draws the same power as release 2.1 to within 0.01 mW (86.53 mW
in run R7), since six small gates and 2 mm of new wire are all it adds.
Release 2.0's lanes' flops fell by 36% with the native share of the
workload's beats ([runs/lever_lanes.rst](runs/lever_lanes.rst)). Release
2.1's tree spends 0.3 mW more on its 135 gate copies and 2.4 mW less on
buffers and inverters ([runs/clock_skew.rst](runs/clock_skew.rst)). The
earlier tree and hold work is in
[runs/lever_clock_hold.rst](runs/lever_clock_hold.rst), and the flow's
parasitic corners in [runs/parasitic_corners.rst](runs/parasitic_corners.rst).

## Open

- The 18th net that sign-off's frozen check counts as rerouted was not identified; the DEF's wiring differs on 17 (6 new nets, 7 tapped, the cut net and 3 tie nets).
- `spare_17_0_inv_1`'s output pin lies under release 2.1's Metal2 wires and has no access point, so the ECO took the island's other inverter. The recipe for a spare flop in the integration notes is still untried.
- Density fails on the block alone, because TopMetal2 is left to the chip and the flow's metal fill does not reach the global 35%. The kit's extra DRC rules were last run on release 2.1's layout, clean apart from density ([runs/release_2.1.rst](runs/release_2.1.rst)); release 2.2 changes only Metal2, Via1, Via2 and Metal3 and was not run with them.
- The SRAM macros are black boxes in DRC and LVS.
- The rtl check compares 942 of its 49,589 points on random cycles rather than by proof; `make eco_equiv` and `make eco_equiv_final` prove the whole netlist.
- One control mutant survives in `rtl/lbuf.sv` (a write enable stuck at 1). It matters only when a line buffer is read and written in one cycle, which the fill schedule never does.
- Capture in scan test must pulse one clock at a time ([doc/integration.rst](doc/integration.rst), Test).
- The flow's extraction reads 2.6% more capacitance than sign-off's, mostly on small nets, so the flow and `make clock_skew` are slightly pessimistic ([runs/parasitic_corners.rst](runs/parasitic_corners.rst), [runs/clock_skew.rst](runs/clock_skew.rst)).
- The tree's clock paths differ by up to 11 cells between registers; the router warns past 16 for a stricter sign-off mode than this project's (tools/README.rst, Clock trees).

## Building

The flow needs the installed tools described in [tools/README.rst](tools/README.rst),
the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. `build/` may be a link to a cache folder. The sign-off
configurations are `signoff/scaler.toml` (release 2.1) and
`signoff/scaler_eco.toml` (release 2.2), both on the locked limits.

| command | what it does |
| --- | --- |
| `make ci` | the test command, run by CI: bench, coverage and mutants, and the bench from a random start state, beside the layout chain: synthesis with its equivalence proof, the layout at full size to GDS, the early constraint run, the floorplan check, the routed checks of sign-off and the final netlist's proof |
| `make synth`, `make gds` | synthesis into `build/synth`, and every layout stage of release 2.1 to `build/pnr/6_final.gds`; a stage runs again when its inputs' content changes |
| `make eco_src`, `make eco_synth`, `make eco_layout` | the patched copy in `build/eco/src`, its synthesis, and the ECO's stages on the release's final database to `build/eco/pnr/6_final.gds`, for the change that `ECO_CHANGE=` names (a folder of patches and one spare-gate list, laid out as release 2.2's in `eco/example_2.2`). With no change named, every ECO target stops at once. |
| `make eco_equiv`, `make eco_equiv_final` | the patched RTL proved equal to its synthesis, and the ECO's final netlist to that synthesis |
| `make signoff` | the layout to GDS with both equivalence proofs from a clean checkout, release 2.0's final DEF from its commit for the pin table, `make release_2.2`, the whole sign-off run of `signoff/scaler.toml` with `--release`, and the own checks |
| `make handoff` | release 3.0's GDS, LEF, Liberty and SPEF for each corner, the final netlist, a self-contained SDC for each mode and the stage-slack table in `build/handoff`, then reads the views back (`make eco_handoff` writes an ECO's views with its mask list in `build/eco/handoff`) |
| `make mask_list` | the release's GDS against the ECO's, layer by layer, failing on a change outside Metal1 to Metal3 and their vias |
| `make eco_timing`, `make eco_picture` | slack before and after the ECO at the registers that `eco/timing.tcl` names, and the pictures of the ECO |
| `make release_1.0` to `make release_2.2` | a past release from its commit, in `build/releases`, with its final DEF checked against its sign-off run's |
| `make power_baseline`, `make power_groups` | release 1.1's power check rebuilt, and a layout's power by cell kind and unit |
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
