# Ullswater-SCL scaler

The scaler is the scan-out upscaler and frame-memory interface of a phone OLED
display driver, on IHP SG13G2. It writes host pixels into the frame memory
(GRAM), fetches half-resolution lines into six 512 x 64 SRAM line buffers,
doubles them in both directions with four edge-directed interpolation lanes,
merges the regions stored at native resolution and drives the source-driver
bus with four pixels per cycle, 10 cycles after each line start. A
`CTRL.BLANK` bit sends black beats while the line timing runs on, and
transfers to unmapped offsets or writes to `STATUS` get an ERROR response.

<img src="runs/layout.png" alt="routed layout of release 3.2" width="480">

Release 3.2 is release 3.1 with the commit handshake repaired and laid out
once. Release 3.1's register file saw `rst_n` only through two `hclk` flops,
so a reset that fell in the last two `hclk` cycles before `PENDING` fell could
still lose a pending commit. `rst_n` now clears that synchronizer at once, the
request is not released once `rst_n` has fallen, and `PENDING` is decided in
the request flop alone ([runs/commit_repair.rst](runs/commit_repair.rst)).
The new layout has 631 hold cells, where release 3.1 had 1,410, and a routed
step that takes over-long delay cells a size down where setup misses through
them. Function otherwise, pins, pin order, outline, register map, the 7.0 ns
clock (571 Mpixel/s) and the 10-cycle latency are release 3.1's. Release
3.1's reset repair is described in
[runs/reset_repair.rst](runs/reset_repair.rst), and release 3.0's speed grade
in [runs/speed_baseline.rst](runs/speed_baseline.rst) and
[runs/speed_closure.rst](runs/speed_closure.rst).

Release 3.2 is signed off. Run R12, a whole `make signoff` from a clean
checkout of commit b18e0f2 (117 minutes), rebuilt the layout byte for byte as
in run T8 (final DEF md5 `fda5dabfef24e3d577e1a09adb8b67a1`), rebuilt
releases 2.0 and 2.2 from their commits with their recorded md5s, and ended
in **SIGNOFF PASS** with `--release` (31 checks passed; lock, rebuilt and
levels not applicable), with every own check passing (`make commit_hold` and
`make reset_outputs` among them). Its checkout had no lock folder beside it,
so the lock check had nothing to compare there; run S8, `signoff run --only
lock` in the main tree with the same locked files, passed it. The commits
after b18e0f2 change documents and add `make port_groups` only
([runs/signoff_r12.txt](runs/signoff_r12.txt)).

## Releases

| release | content | commit | signed by | rebuilt with |
| --- | --- | --- | --- | --- |
| 1.0 | the block, 92,833 synthesized cells | f012ada | run R3, SIGNOFF PASS | `make release_1.0` |
| 1.1 | `CTRL.BLANK` as a functional ECO on 1.0's routed database | bba82a2 | run R4, SIGNOFF PASS | `make release_1.1` |
| 2.0 | power respin, spare cells | e18e053 | run R5, SIGNOFF FAIL on the clock-skew goal alone | `make release_2.0` |
| 2.1 | 2.0 with the clock tree closed | c91d294 | run R6, SIGNOFF PASS | `make release_2.1` |
| 2.2 | ERROR for unmapped offsets and `STATUS` writes, as a metal-only ECO on 2.1 | 6418673 | run R7, SIGNOFF PASS | `make release_2.2` |
| 3.0 | the 7.0 ns speed grade of 2.2 | 00c625e | run R8, SIGNOFF FAIL on the faults check alone (full disk); faults 8 of 8 in run S5 | `make release_3.0` (commit 8a655fd, the same files) |
| 3.1 | 3.0 with the commit and reset repairs | 302e720 | run R11, SIGNOFF PASS | `make release_3.1` |
| 3.2 | 3.1 with the commit through `rst_n` repaired | b18e0f2 | run R12, SIGNOFF PASS | `make gds` (the main flow), and `make signoff` for the whole run |

`make release_1.0` to `make release_3.1` take the files of the release's
commit into `build/releases` and run its own make command there, `make
eco_layout` for releases 1.1 and 2.2 and `make gds` for the others. The
final DEF must then come out byte for byte as in the release's sign-off run,
or the target fails. Release 1.1's has md5 `880646d957f4702935132738b700c493`
(run R4), release 2.0's `7a15b072b15a51a150b133377fc70fb2` (run R5), release
2.1's `754f12d451141f1978e0bc676c11975e` (run R6), release 2.2's
`a052494e6d4188134e316d9506cf9caa` (run R7), release 3.0's
`8ee2bf09411ffb64ec23791328346a21` (runs F3 and R8) and release 3.1's
`fce66a4509dfdb695539a52e965625a3` (runs T6, R10 and R11). Release 2.2's tree builds
release 2.1 before the ECO, and that DEF is checked against run R6's as
well. No md5 was recorded for release 1.0, so its DEF's md5 is only printed.

## Targets and results

Release 3.2's figures are from run R12 (`make signoff` from a clean checkout
of commit b18e0f2) unless the source says otherwise, and port slack from
`make port_groups` on the same layout (run T8, whose final DEF R12 rebuilt
byte for byte). Release 3.1's are from run R11, and its port slack from `make
port_groups` on the layout that `make release_3.1` rebuilt (run B1)
([runs/commit_repair.rst](runs/commit_repair.rst),
[runs/reset_repair.rst](runs/reset_repair.rst)).

| target | required | release 3.2 at 7.0 ns | release 3.1 at 7.0 ns | source |
| --- | --- | --- | --- | --- |
| main clock | 7.0 ns at slow, 1.08 V, 125 C, 0.24 ns setup uncertainty, 5% OCV; setup slack at least 0 | +0.107 ns | +0.024 ns | sign-off slack |
| hold | both corners, 0.05 ns uncertainty; hold cells at most release 2.1's 782 | +0.032 ns; 631 hold cells | +0.047 ns; **1,410 hold cells (missed)** | sign-off slack, final netlist |
| reset edge at the outputs | `host_ready`, `gram_rd_en`, `gram_wr_en`, `sd_valid`, `sd_line` fall within their port budgets at both corners | slow +0.341 ns (GRAM enables), +0.060 (`sd_*` flags), +0.828 (`host_ready`); fast +1.071, +1.857, +2.448 | slow +0.173, +0.412, +0.865; fast +0.975, +1.963, +2.452 | `make reset_outputs` |
| commit through `rst_n` | a commit pending when `rst_n` falls lands at the first frame start after it, and `PENDING` tells whether it will | `+test=resets` passes; `make commit_hold`: resets 1 to 11 cycles after the copy kept (240 cases), and a reset at every cycle from the copy to 27 after it passes at 20 phases and 4 offsets (2,240 cases, 1,569 of them before `PENDING` fell); `rst_n` reaches the request in 3.740 ns against 7.0 | lost for resets 12 to 20 cycles after the copy (458 of the 2,240 cases) | sign-off bench, `make commit_hold`, `make commit_hold_release_3.1`, `make reset_outputs` |
| throughput and latency | 570 Mpixel/s; at most 13 cycles, one fixed value | 571.43 Mpixel/s (4.000 pixels a cycle), 10 cycles on every line | 571.43 Mpixel/s, 10 cycles | sign-off bench and gatesim, goals |
| clock skew | at most 0.20 ns at the flops, every clock, mode and corner | 0.146 ns (own check 0.150 slow, 0.119 typical, 0.127 fast) | 0.173 ns | sign-off clocks, goal, `make clock_skew` |
| port registers | within sign-off's window, read strictly as 2% of the period (140 ps) | 0.088 ns from their mean | 0.097 ns | sign-off clocks |
| port timing | budgets in ns as before; GRAM 5.2 ns each side | GRAM read +0.108 ns, GRAM outputs +0.353, `tcon_*` +0.832, `sd_*` +0.945, host +1.118 | GRAM read +0.019, outputs +0.767, `tcon_*` +0.378, `sd_*` +1.739, host +0.585 | `make port_groups`, [doc/integration.rst](doc/integration.rst) |
| power | at most 105.0 mW on the sign-off workload | 99.1 mW | 99.3 mW | sign-off power, goal |
| die area | 4.25 to 4.60 mm2, the fixed outline | 4.391 mm2 | 4.391 mm2 | goals, sign-off frozen |
| utilization | netlist at most 63.0% of the fixed core, scan flops counted | 62.13% as synthesized, 66.26% routed | 62.34% as synthesized, 66.48% routed | `make floorplan_check`, `make layout_figures` |
| pins | release 2.0's pins, order and outline | 0 changes | 0 changes | sign-off frozen, `make pin_table` |
| fabric clock and scan shift | 50 MHz, and 25 MHz on both clocks | met in both modes at every corner | met | sign-off slack |
| lane stage balance | no stage over 1.2 ns above the tightest | spread 0.660 ns | 1.102 ns | `make stage_slack` |
| spare cells | about 0.5% of the standard cells, every pin reachable | 32 islands unused; 0 of 416 unconnected spare pins without an access point | the same | final stage |
| routing | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 empty | 7.23 m of wire, 0 router violations, no TopMetal2 shape | 7.63 m | sign-off routing, `make tm2_check` |
| static IR drop | at most 3% a rail | 0.29% on VDD, 0.22% on VSS | 0.23% / 0.24% | sign-off ir |
| DRC and LVS | clean, no waiver | clean on the kit's main rules; LVS clean | clean | sign-off drc and lvs |
| scan | full scan, clock gating throughout | 15,930 scan flops in 32 chains shifted end to end | 15,930 scan flops in 32 chains | `make scan_shift` |
| four-state start | no control output unknown after reset | passes on RTL and the final netlist | passes | `make xcheck` |
| bench | self-checking, coverage and mutants | 12 runs pass at 7.0 ns; 99.8% lines, 99.4% branches; mutants 100% and 90% on control (two survivors, one killed by `make commit_hold`); 8 of 8 planted decode faults caught | the same | sign-off bench, coverage, mutants, faults |
| equivalence | final netlist equal to the RTL | proved (sign-off equiv, `make equiv equiv_final`); sign-off rtl passes, 950 of 49,613 points on random cycles | proved; 940 of 49,613 | sign-off equiv and rtl, `make equiv equiv_final` |

## Power by group

Sign-off's power check on the workload at the typical corner, grouped by
`scripts/power/power_groups.py` (`make power_baseline` for release 1.1,
`make power_groups` for the current layout). Release 2.1's column is run
W6's power check, on the layout that run R6 rebuilt byte for byte, release
3.0's is run S4's, on run F3's layout, release 3.1's is run S6's, on run T6's
layout, and release 3.2's is run S7's, on run T8's layout, all three at
7.0 ns.

| group | 1.1 mW | 2.0 mW | 2.1 mW | 3.0 mW | 3.1 mW | 3.2 mW | 2.1 cells | 3.0 cells | 3.1 cells | 3.2 cells |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| flip-flops | 61.4 | 44.9 | 44.8 | 51.3 | 50.8 | 50.3 | 15,922 | 15,922 | 15,930 | 15,930 |
| clock tree buffers and inverters | 18.3 | 15.7 | 13.3 | 16.7 | 15.7 | 16.4 | 3,798 | 4,009 | 3,829 | 3,957 |
| combinational logic | 23.5 | 17.9 | 17.9 | 20.2 | 20.4 | 20.2 | 89,607 | 91,227 | 92,173 | 91,415 |
| SRAMs | 9.6 | 9.5 | 9.5 | 10.8 | 10.8 | 10.8 | 6 | 6 | 6 | 6 |
| hold cells | 1.2 | 0.6 | 0.3 | 0.6 | 1.0 | 0.8 | 782 | 548 | 1,410 | 631 |
| clock gates | 0.3 | 0.3 | 0.6 | 0.7 | 0.7 | 0.6 | 288 | 298 | 269 | 267 |
| total | 114.3 | 88.8 | 86.5 | 100.3 | 99.3 | 99.1 | | | | |

At the same energy per pixel release 2.1 would draw 98.9 mW at 7.0 ns.
Release 3.2 draws 0.2 mW less than release 3.1: 0.5 mW less in its
flip-flops, 0.2 mW less in logic and 0.2 mW less in its 779 fewer hold cells,
against 0.7 mW more in a clock tree with 128 more buffers and inverters. Release 3.1 drew 1.0 mW less
than release 3.0. Release 2.2 drew the same as release 2.1 to within 0.01 mW
(86.53 mW in run R7). Release 2.0's lanes' flops fell by 36% with the native
share of the workload's beats ([runs/lever_lanes.rst](runs/lever_lanes.rst)).
Release 2.1's tree spent 0.3 mW more on its 135 gate copies and 2.4 mW less on
buffers and inverters ([runs/clock_skew.rst](runs/clock_skew.rst)). The
earlier tree and hold work is in
[runs/lever_clock_hold.rst](runs/lever_clock_hold.rst), and the flow's
parasitic corners in [runs/parasitic_corners.rst](runs/parasitic_corners.rst).

## Open

- A `COMMIT` written while the previous commit's acknowledge is still high and followed by a reset of the `clk` domain is not tested; neither the testbench nor `make commit_hold` reaches it, and its handling rests on reading the RTL.
- `make commit_hold` runs on the RTL with zero delays, so a fall of `rst_n` within the setup time of the edge that would release the commit request is not modelled. The RTL decides that case in one flop, whose value `PENDING` shows; the sweep uses one reset length and checks `ENABLE` alone of the set.
- The routed repair bounds the five reset-edge outputs from their flops to 0.8 ns as a proxy for the reset edge, and its report reads `sd_line` 0.177 ns, `sd_valid` 0.135 ns and `host_ready` 0.042 ns over it (`build/pnr/reports/5_3_eco.rpt`, slow setup after the repair). `make reset_outputs`, which times the whole path with the clear arcs, reads +0.060 ns and +0.828 ns there at the slow corner. The flow's own bounds on the five clear pins are met.
- The kit's extra DRC rules were not run (`[decks] extra_rules = false`, as for every release run). They were last run on release 2.1's layout, clean apart from density ([runs/release_2.1.rst](runs/release_2.1.rst)).
- The SRAM macros are black boxes in DRC and LVS.
- The rtl check compares part of its points on random cycles rather than by proof; `make equiv equiv_final` prove the whole netlist.
- One control mutant survives in `rtl/lbuf.sv` (a write enable stuck at 1). It matters only when a line buffer is read and written in one cycle, which the fill schedule never does.
- Capture in scan test must pulse one clock at a time ([doc/integration.rst](doc/integration.rst), Test).
- The ECO stage's scripts (`scripts/eco.mk`, `eco/`) are kept for the next change, outside CI and `make signoff`. They run at commit 6418673, where `make release_2.2` applies `eco/example_2.2`'s change to release 2.1's layout; they were not run on release 3.1 or 3.2. The recipe for a spare flop in the integration notes is untried.
- The flow's extraction reads 2.6% more capacitance than sign-off's, mostly on small nets, so the flow and `make clock_skew` are slightly pessimistic ([runs/parasitic_corners.rst](runs/parasitic_corners.rst)).

## Building

The flow needs the installed tools described in [tools/README.rst](tools/README.rst),
the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. `build/` may be a link to a cache folder. The sign-off
configuration is `signoff/scaler.toml` (release 3.2), on the locked limits.
An ECO on release 3.2 gets a configuration of its own beside it.

| command | what it does |
| --- | --- |
| `make ci` | the test command, run by CI: bench, coverage and mutants, and the bench from a random start state, beside the layout chain: synthesis with its equivalence proof, the layout at full size to GDS, the early constraint run, the floorplan check, the routed checks of sign-off and the final netlist's proof |
| `make synth`, `make gds` | synthesis into `build/synth`, and every layout stage of release 3.2 to `build/pnr/6_final.gds`; a stage runs again when its inputs' content changes |
| `make port_groups` | the worst setup slack of each port group at the slow corner, in OpenSTA |
| `make endpoint_classes`, `make grt_spef` | every setup endpoint under `CLASS_SLACK_BELOW` at the slow corner sorted by class, with each class's worst path in cells and wire, on a routed layout or on a global route's estimates |
| `make floorplan_check_bad_input`, `make spare_access_bad_input` | the floorplan check on a netlist over its bound, and the spare pin access check on a pin under a Metal2 shape, each passing only when the check fails |
| `make reset_outputs`, `make reset_outputs_bad_input`, `make reset_outputs_bad_request` | every path from the reset synchronizer to the `clk` outputs, and from `rst_n` to the commit request, timed in OpenSTA with the clear and preset arcs at both corners; the same check on release 3.0's layout and on release 3.1's, each passing only when it fails there |
| `make commit_hold`, `make commit_hold_bad_input`, `make commit_hold_release_3.1` | a commit kept through resets 1 to 11 cycles after its copy, a reset at every cycle to 27 after it with `STATUS` read through it, and `PENDING`'s fall, on the RTL; the same check on the RTL with the hold count's bit 1 inverted and on release 3.1's register file, each passing only when it fails there |
| `make eco_src`, `make eco_synth`, `make eco_layout` | the patched copy in `build/eco/src`, its synthesis, and the ECO's stages on the release's final database to `build/eco/pnr/6_final.gds`, for the change that `ECO_CHANGE=` names (a folder of patches and one spare-gate list, laid out as release 2.2's in `eco/example_2.2`). With no change named, every ECO target stops at once. |
| `make eco_equiv`, `make eco_equiv_final` | the patched RTL proved equal to its synthesis, and the ECO's final netlist to that synthesis |
| `make signoff` | a check of 40 GB free in `build/` (`SIGNOFF_MIN_FREE_GB`), the layout to GDS with both equivalence proofs from a clean checkout, release 2.0's final DEF from its commit for the pin table, `make release_2.2`, the whole sign-off run of `signoff/scaler.toml` with `--release`, and the own checks |
| `make handoff` | release 3.2's GDS, LEF, Liberty and SPEF for each corner, the final netlist, a self-contained SDC for each mode and the stage-slack table in `build/handoff`, then reads the views back (`make eco_handoff` writes an ECO's views with its mask list in `build/eco/handoff`) |
| `make mask_list` | the release's GDS against the ECO's, layer by layer, failing on a change outside Metal1 to Metal3 and their vias |
| `make eco_timing`, `make eco_picture` | slack before and after the ECO at the registers that `eco/timing.tcl` names, and the pictures of the ECO |
| `make release_1.0` to `make release_3.1` | a past release from its commit, in `build/releases`, with its final DEF checked against its sign-off run's |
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
