# Ullswater-SCL scaler

The scaler is the scan-out upscaler and frame-memory interface of a phone OLED
display driver, on IHP SG13G2. It writes host pixels into the frame memory
(GRAM), fetches half-resolution lines into six 512 x 64 SRAM line buffers,
doubles them in both directions with four edge-directed interpolation lanes,
merges the regions stored at native resolution and drives the source-driver
bus with four pixels per cycle, 10 cycles after each line start. A
`CTRL.BLANK` bit sends black beats while the line timing runs on, and
transfers to unmapped offsets or writes to `STATUS` get an ERROR response.

<img src="runs/layout.png" alt="routed layout of release 3.0" width="480">

Release 3.0 is the 7.0 ns speed grade: `clk` at 142.9 MHz, 571 Mpixel/s,
with release 2.2's function, pins, pin order, outline, register map and
10-cycle latency. The port budgets keep their nanoseconds, so the GRAM
array's 5.2 ns leave the block 1.8 ns on each side. The baseline at 7.0 ns
already met the clock after the routed repair, with its margin in the GRAM
read capture and the SRAM read ([runs/speed_baseline.rst](runs/speed_baseline.rst)).
Both were set by where placement had put the capture flops, so these are now
placed behind their pins, and the SRAM clock advance went from 1.2 to 1.4 ns
([runs/speed_closure.rst](runs/speed_closure.rst), budgets in
[doc/floorplan.rst](doc/floorplan.rst)). No pipeline stage was added and no
register retimed.

Release 3.0 is not signed off. Run R8, a whole `make signoff` from a clean
checkout of commit 00c625e (2 h 25 min), rebuilt the layout byte for byte
as in run F3, rebuilt releases 2.0 and 2.2 from their commits, passed 31
sign-off checks with `--release`, the rtl check and the goals among them,
and every own check, but ended in **SIGNOFF FAIL** on the faults check. Five
of the eight fault copies could not build the bench while the disk was
nearly full. Run S5, the faults check alone on R8's build with the disk
freed, caught all eight. So every check has passed on release 3.0's layout,
but not in one run ([runs/release_3.0.rst](runs/release_3.0.rst)). `make
signoff` now refuses to start sign-off with under 40 GB free.

## Releases

| release | content | commit | signed by | rebuilt with |
| --- | --- | --- | --- | --- |
| 1.0 | the block, 92,833 synthesized cells | f012ada | run R3, SIGNOFF PASS | `make release_1.0` |
| 1.1 | `CTRL.BLANK` as a functional ECO on 1.0's routed database | bba82a2 | run R4, SIGNOFF PASS | `make release_1.1` |
| 2.0 | power respin, spare cells | e18e053 | run R5, SIGNOFF FAIL on the clock-skew goal alone | `make release_2.0` |
| 2.1 | 2.0 with the clock tree closed | c91d294 | run R6, SIGNOFF PASS | `make release_2.1` |
| 2.2 | ERROR for unmapped offsets and `STATUS` writes, as a metal-only ECO on 2.1 | 6418673 | run R7, SIGNOFF PASS | `make release_2.2` |
| 3.0 | the 7.0 ns speed grade of 2.2 | 00c625e | run R8, SIGNOFF FAIL on the faults check alone (full disk); faults 8 of 8 in run S5 | `make gds` (the main flow), and `make signoff` for the whole run |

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

Release 3.0's figures are from run R8 (`make signoff` from a clean checkout
of commit 00c625e), whose layout is run F3's byte for byte, and port slack
from `make endpoint_classes` on that layout. Release 2.2's are from run R7
([runs/release_3.0.rst](runs/release_3.0.rst),
[runs/speed_closure.rst](runs/speed_closure.rst),
[runs/release_2.2.rst](runs/release_2.2.rst)).

| target | required | release 3.0 at 7.0 ns | release 2.2 at 8.0 ns | source |
| --- | --- | --- | --- | --- |
| main clock | 7.0 ns (8.0 ns up to 2.2) at slow, 1.08 V, 125 C, 0.24 ns setup uncertainty, 5% OCV; setup slack at least 0 (+0.30 ns at 8.0 ns) | +0.421 ns | +0.823 ns | sign-off slack |
| hold | both corners, 0.05 ns uncertainty; hold cells at most release 2.1's 782 | +0.043 ns; 548 hold cells | +0.061 ns; 782 | sign-off slack, runs/speed_closure.rst |
| throughput and latency | 570 Mpixel/s (500 at 8.0 ns); at most 13 cycles, one fixed value | 571.43 Mpixel/s (4.000 pixels a cycle), 10 cycles on every line | 500 Mpixel/s, 10 cycles | sign-off bench and gatesim, goals |
| clock skew | at most 0.20 ns at the flops, every clock, mode and corner | 0.143 ns (own check 0.146 slow, 0.130 typical, 0.139 fast) | 0.139 ns | sign-off clocks, goal, `make clock_skew` |
| port registers | within sign-off's window, read strictly as 2% of the period (140 ps at 7.0 ns) | 0.093 ns from their mean | 0.064 ns | sign-off clocks |
| port timing | budgets in ns as before; GRAM 5.2 ns each side | GRAM read +0.422 ns, GRAM outputs +0.736, `sd_*` +1.045, `tcon_*` +0.837, host +0.820 | GRAM read +1.074 and outputs +1.540 in R3 | `make endpoint_classes`, [doc/integration.rst](doc/integration.rst) |
| power | at most 105.0 mW on the sign-off workload (92.0 at 8.0 ns) | 100.3 mW | 86.5 mW | sign-off power, goal |
| die area | 4.25 to 4.60 mm2, the fixed outline | 4.391 mm2 | 4.391 mm2 | goals, sign-off frozen |
| utilization | netlist at most 63.0% of the fixed core, scan flops counted (62% at the freeze) | 62.20% as synthesized, 66.48% routed | 62.02% at the freeze, 65.71% routed | `make floorplan_check`, sign-off placement |
| pins | release 2.0's pins, order and outline | 0 changes | 0 changes | sign-off frozen, `make pin_table` |
| fabric clock and scan shift | 50 MHz, and 25 MHz on both clocks | met in both modes at every corner | met | sign-off slack |
| lane stage balance | no stage over 1.2 ns above the tightest | spread 0.943 ns | 0.765 ns | `make stage_slack` |
| spare cells | about 0.5% of the standard cells, every pin reachable | 32 islands unused; 0 of 416 unconnected spare pins without an access point | 6 gates of island 17 used; `spare_17_0_inv_1` unreachable | final stage, [doc/integration.rst](doc/integration.rst) |
| routing | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 empty | 7.67 m of wire, 0 router violations, no TopMetal2 shape | 7.66 m | sign-off routing, `make tm2_check` |
| static IR drop | at most 3% a rail | 0.24% on VDD, 0.26% on VSS | 0.63% / 0.38% | sign-off ir |
| DRC and LVS | clean, no waiver | clean on the kit's main rules; LVS clean | the same | sign-off drc and lvs |
| scan | full scan, clock gating throughout | 15,922 scan flops in 32 chains shifted end to end | the same | `make scan_shift` |
| four-state start | no control output unknown after reset | passes on RTL and the final netlist | passes | `make xcheck` |
| bench | self-checking, coverage and mutants | 12 runs pass at 7.0 ns; 99.8% lines, 99.5% branches; mutants 100% and 95% on control; 8 of 8 planted decode faults caught | the same at 8.0 ns | sign-off bench, coverage, mutants, faults |
| equivalence | final netlist equal to the RTL | proved (sign-off equiv, `make equiv equiv_final`); sign-off rtl passes, 943 of 49,589 points on random cycles | proved | sign-off equiv and rtl, eqcheck |

## Power by group

Sign-off's power check on the workload at the typical corner, grouped by
`scripts/power/power_groups.py` (`make power_baseline` for release 1.1,
`make power_groups` for the current layout). Release 2.1's column is run
W6's power check, on the layout that run R6 rebuilt byte for byte, and
release 3.0's is run S4's, on run F3's layout, at 7.0 ns.

| group | 1.1 mW | 2.0 mW | 2.1 mW | 3.0 mW | 1.1 cells | 2.0 cells | 2.1 cells | 3.0 cells |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| flip-flops | 61.4 | 44.9 | 44.8 | 51.3 | 15,854 | 15,922 | 15,922 | 15,922 |
| clock tree buffers and inverters | 18.3 | 15.7 | 13.3 | 16.7 | 3,745 | 3,764 | 3,798 | 4,009 |
| combinational logic | 23.5 | 17.9 | 17.9 | 20.2 | 87,944 | 89,607 | 89,607 | 91,227 |
| SRAMs | 9.6 | 9.5 | 9.5 | 10.8 | 6 | 6 | 6 | 6 |
| hold cells | 1.2 | 0.6 | 0.3 | 0.6 | 4,195 | 2,315 | 782 | 548 |
| clock gates | 0.3 | 0.3 | 0.6 | 0.7 | 152 | 153 | 288 | 298 |
| total | 114.3 | 88.8 | 86.5 | 100.3 | | | | |

At the same energy per pixel release 2.1 would draw 98.9 mW at 7.0 ns.
Release 3.0 draws 1.4 mW more, mostly in the clock tree's 211 extra buffers
and inverters. Release 2.2 drew the same as release 2.1 to within 0.01 mW
(86.53 mW in run R7). Release 2.0's lanes' flops fell by 36% with the native
share of the workload's beats ([runs/lever_lanes.rst](runs/lever_lanes.rst)).
Release 2.1's tree spent 0.3 mW more on its 135 gate copies and 2.4 mW less
on buffers and inverters ([runs/clock_skew.rst](runs/clock_skew.rst)). The
earlier tree and hold work is in
[runs/lever_clock_hold.rst](runs/lever_clock_hold.rst), and the flow's
parasitic corners in [runs/parasitic_corners.rst](runs/parasitic_corners.rst).

## Open

- The kit's extra DRC rules were not run on release 3.0 (`[decks] extra_rules = false`, as for every release run). They were last run on release 2.1's layout, clean apart from density ([runs/release_2.1.rst](runs/release_2.1.rst)). Density fails on the block alone, because TopMetal2 is left to the chip and the flow's metal fill does not reach the global 35%.
- The SRAM macros are black boxes in DRC and LVS.
- Release 3.0 has no single sign-off run that passes: R8 failed on the faults check with the disk full, and S5 passed that check alone on the same build. A whole sign-off run on R8's build (R9) was stopped in its rtl check, which takes almost two hours, before work landed. The next step is one whole `make signoff`.
- The rtl check compares 943 of its 49,589 points on random cycles rather than by proof; `make equiv equiv_final` prove the whole netlist.
- One control mutant survives in `rtl/lbuf.sv` (a write enable stuck at 1). It matters only when a line buffer is read and written in one cycle, which the fill schedule never does.
- Capture in scan test must pulse one clock at a time ([doc/integration.rst](doc/integration.rst), Test).
- The recipe for a spare flop in the integration notes is still untried. The ECO stage's scripts stay for the next change on release 3.0, with release 2.2's patches and gate list in `eco/example_2.2` as the worked example; they were not run on release 3.0, and the example's fault patches are written against release 2.2's tree, where the RTL patch lay in `eco/`.
- Hold at the fast corner is +0.043 ns at sign-off, since the routed repair now mends only ends under its 0.03 ns margin instead of padding every narrow one ([runs/speed_closure.rst](runs/speed_closure.rst)).
- The flow's extraction reads 2.6% more capacitance than sign-off's, mostly on small nets, so the flow and `make clock_skew` are slightly pessimistic ([runs/parasitic_corners.rst](runs/parasitic_corners.rst), [runs/clock_skew.rst](runs/clock_skew.rst)).
- The tree's clock paths differ by up to 11 cells between registers; the router warns past 16 for a stricter sign-off mode than this project's (tools/README.rst, Clock trees).

## Building

The flow needs the installed tools described in [tools/README.rst](tools/README.rst),
the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. `build/` may be a link to a cache folder. The sign-off
configuration is `signoff/scaler.toml` (release 3.0), on the locked limits.
An ECO on release 3.0 gets a configuration of its own beside it.

| command | what it does |
| --- | --- |
| `make ci` | the test command, run by CI: bench, coverage and mutants, and the bench from a random start state, beside the layout chain: synthesis with its equivalence proof, the layout at full size to GDS, the early constraint run, the floorplan check, the routed checks of sign-off and the final netlist's proof |
| `make synth`, `make gds` | synthesis into `build/synth`, and every layout stage of release 3.0 to `build/pnr/6_final.gds`; a stage runs again when its inputs' content changes |
| `make endpoint_classes`, `make grt_spef` | every setup endpoint under `CLASS_SLACK_BELOW` at the slow corner sorted by class, with each class's worst path in cells and wire, on a routed layout or on a global route's estimates |
| `make floorplan_check_bad_input`, `make spare_access_bad_input` | the floorplan check on a netlist over its bound, and the spare pin access check on a pin under a Metal2 shape, each passing only when the check fails |
| `make eco_src`, `make eco_synth`, `make eco_layout` | the patched copy in `build/eco/src`, its synthesis, and the ECO's stages on the release's final database to `build/eco/pnr/6_final.gds`, for the change that `ECO_CHANGE=` names (a folder of patches and one spare-gate list, laid out as release 2.2's in `eco/example_2.2`). With no change named, every ECO target stops at once. |
| `make eco_equiv`, `make eco_equiv_final` | the patched RTL proved equal to its synthesis, and the ECO's final netlist to that synthesis |
| `make signoff` | a check of 40 GB free in `build/` (`SIGNOFF_MIN_FREE_GB`), the layout to GDS with both equivalence proofs from a clean checkout, release 2.0's final DEF from its commit for the pin table, `make release_2.2`, the whole sign-off run of `signoff/scaler.toml` with `--release`, and the own checks |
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
