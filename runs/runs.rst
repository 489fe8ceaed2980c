Runs
====

One row a run that decided something. Setup slack is the worst at the slow
corner and hold the worst of all corners, in ns, from the sign-off command's
timing unless the notes say otherwise. Area is standard cells plus the six
SRAMs. Overflow is the global router's at the end of global routing and DRC
the router's own count after detailed routing. "--" means the run did not
reach that stage or the figure was not recorded.

==== ===== ============================== ============= ======== ====== ====== ======== === =========== ===========
run  time  inputs                         stage reached setup    TNS    hold   overflow DRC area (mm2)  record
==== ===== ============================== ============= ======== ====== ====== ======== === =========== ===========
S1   10:06 RTL ec9738c                    synthesis     -0.672   -74.8  --     --       --  2.40        synth_first
L1   10:26 S1, flow ec3ed64               GDS           -0.116   --     0.034  --       0   2.83        layout_first
L2   10:57 S1, flow 723cd01               GDS           -0.0002  --     0.050  --       0   2.83        layout_first
L3   11:19 S1, flow c79d0d9               GDS           +0.029   0      0.074  --       0   2.83        layout_first
L4   11:14 S1, flow ec1fcfa               GDS           --       --     --     --       --  --          stage_slack
B1   12:00 RTL 56b34e4                    GDS           --       --     --     --       --  --          stage_slack
P1   12:36 B1 database                    sign-off      --       --     --     --       --  --          signoff_preview
R1   13:21 commit 480bb41, clean checkout GDS, sign-off +0.308   0      0.056  0 (*)    0   2.87        release_candidate
E1   15:51 main build's 5_1_grt, ffbef6e  GDS           +0.336   0      0.100  --       0   2.83        eco_first
O1   15:46 S1, flow 716b2e4               GDS, sign-off +0.305   0      0.070  0 (*)    0   2.84        outline
O2   16:05 S1, flow f5285cc               GDS, sign-off +0.867   0      0.080  0 (*)    0   2.83        outline
C1   16:38 be5ae56, clock RC of Metal4    GDS           +0.497   --     0.072  --       --  --          clock_tree
R2   16:59 commit 4e6e691, clean checkout GDS, sign-off +0.867   0      0.080  0 (*)    0   2.83        release
R3   18:40 commit f012ada, clean checkout GDS, sign-off +0.867   0      0.080  0 (*)    0   2.83        release
E2   23:55 R3 build, ECO at 2130fe7       ECO GDS       +0.783   0      0.079  --       0   2.83        eco_blank
S2   00:03 E2 layout                      ECO sign-off  +0.313   0      0.079  --       0   2.83        eco_blank
X1   00:17 E2, ``hrdata[1]`` left out     ECO GDS       --       --     --     --       0   --          eco_blank
R4   00:21 commit bba82a2, clean checkout ECO sign-off  +0.313   0      0.079  --       0   2.83        release_1.1
R4   02:07 the same build, release 1.0    sign-off      +0.867   0      0.080  0 (*)    0   2.83        release_1.1
K0   10:04 RTL 8979ead, flow 6a4d5fb      GDS, slack    +0.422   0      0.082  --       0   2.84        parasitic_corners
K1   10:17 RTL 8979ead, flow 19b5bcf      GDS, slack    +0.541   0      0.074  --       0   --          parasitic_corners
K2   10:51 RTL 8979ead, flow 5129b6a      GDS, slack    +0.541   0      0.061  --       0   --          parasitic_corners
K3   11:03 RTL 8979ead, flow 2f9521d      GDS, slack    +0.782   0      0.081  --       0   2.86        parasitic_corners
G1   10:11 RTL 8c04fae, flow 8c04fae      GDS, power    --       --     --     --       --  --          lever_lanes
G2   10:27 G1, tree and hold changes      GDS, power    +0.326   0      0.045  --       --  --          lever_clock_hold
T1   10:30 G2, platform clock wire        GDS, power    +0.693   0      0.068  --       --  --          lever_clock_hold
T4   10:30 G2 without the skew bound      GDS, power    +0.512   0      0.028  --       --  --          lever_clock_hold
T5   10:53 T1, drivers up, 1.1 pins       GDS, power    +0.506   0      0.070  --       --  --          lever_clock_hold
T7   11:03 G2, drivers up, 1.1 pins       GDS, power    +0.455   0      0.062  --       --  --          lever_clock_hold
T8   11:04 T4, drivers up, 1.1 pins       GDS, power    +0.537   0      0.080  --       --  --          lever_clock_hold
V1   11:20 flow c42d6e5 (merged)          GDS, checks   +0.809   0      0.080  --       0   2.82        release_2.0
R5   13:03 commit e18e053, clean checkout sign-off      +0.809   0      0.080  --       0   2.82        release_2.0
W0   16:18 R5's build of e18e053          skew reading  --       --     --     --       --  --          clock_skew
W1   16:20 2.0 netlist, gates split       GDS, skew     --       --     --     --       --  --          clock_skew
W2   16:23 W1, split at the middle        GDS, skew     --       --     --     --       --  --          clock_skew
W3   16:27 W2, a cell every 300 um        GDS, skew     --       --     --     --       --  --          clock_skew
W4   16:35 W2, a cell every 600 um        GDS, skew     --       --     --     --       --  --          clock_skew
W5   16:42 W2, routed-tree repair         GDS, skew     --       --     --     --       --  --          clock_skew
W6   16:57 W4, repair stage (0bc8bf2)     GDS, power    +0.823   0      0.061  --       0   --          clock_skew
R6   17:49 commit c91d294, clean checkout sign-off      +0.823   0      0.061  --       0   2.80        release_2.1
E3   21:00 R6's layout, ECO at fd22742    ECO GDS       --       --     --     --       7   2.80        eco_unmapped
E4   21:18 E3, splice fix 2c5f580         ECO GDS       --       --     --     --       0   2.80        eco_unmapped
S3   21:26 E4 layout                      ECO sign-off  +0.823   0      0.061  --       0   2.80        eco_unmapped
R7   22:19 commit 6418673, clean checkout ECO sign-off  +0.823   0      0.061  --       0   2.80        release_2.2
F0   01:41 RTL ec4322c at 7.0 ns          GDS, timing   +0.181   0      0.039  --       0   2.86        speed_baseline
F1   01:58 F0, capture flops, advance 1.4 GDS, timing   +0.431   0      0.070  --       0   2.84        speed_closure
F2   02:06 F1's route, hold not padded    GDS           --       --     --     --       0   2.83        speed_closure
F3   02:09 commit be3e95a, main build     GDS, timing   +0.421   0      0.043  --       0   2.83        speed_closure
S4   02:33 F3 layout, --record            sign-off      +0.421   0      0.043  --       0   2.83        speed_closure
R8   03:26 commit 00c625e, clean checkout sign-off      +0.421   0      0.043  --       0   2.83        release_3.0
S5   05:57 R8's build, faults alone       faults        --       --     --     --       --  --          release_3.0
R9   05:57 R8's build, --release again    stopped (rtl) +0.421   0      0.043  --       0   2.83        release_3.0
T1   13:41 working tree on e3e07cf        GDS           --       --     --     --       --  --          reset_repair
T2   14:03 working tree on e3e07cf        GDS           --       --     --     --       --  --          reset_repair
T3   14:21 T2 with chains                 GDS           --       --     --     --       --  --          reset_repair
T4   14:28 T3, global place unbounded     GDS, timing   +0.081   0      0.056  --       --  2.87        reset_repair
V2   14:58 T4, flops placed freely        GDS, timing   +0.024   0      0.047  --       --  2.83        reset_repair
V5   15:14 release 3.0 flow, e3e07cf      GDS           --       --     --     --       --  --          reset_repair
V6   15:25 release 3.0 flow, b1e6eff RTL  GDS           --       --     --     --       --  --          reset_repair
T6   15:53 commit 02a8e07, main build     GDS, timing   +0.024   0      0.047  --       --  2.83        reset_repair
B0   15:58 release 3.0 layout (8a655fd)   reset check   --       --     --     --       --  --          reset_repair
R10  15:55 commit 02a8e07, clean checkout stopped       +0.024   0      0.047  --       0   2.83        reset_repair
S6   16:32 T6 layout, --record            sign-off part +0.024   0      0.047  --       --  2.83        reset_repair
R11  16:40 commit 302e720, clean checkout sign-off      +0.024   0      0.047  --       0   2.83        reset_repair
T7   20:05 working tree on 63e6281        GDS           -0.081   -0.341 0.030  --       0   2.83        commit_repair
B1   20:06 release 3.1 rebuilt (302e720)  GDS, checks   +0.024   0      0.047  --       --  2.83        commit_repair
T8   20:23 T7 with the delay-cell trim    GDS, timing   +0.107   0      0.032  --       0   2.82        commit_repair
S7b  20:26 T8 layout, timing group        sign-off part +0.107   0      0.032  --       --  2.82        commit_repair
M1   20:31 working tree, coverage mutants sign-off part --       --     --     --       --  --          commit_repair
S7   20:34 T8 layout, --record            sign-off part +0.107   0      0.032  --       --  2.82        commit_repair
R12  20:42 commit b18e0f2, clean checkout sign-off      +0.107   0      0.032  --       0   2.82        commit_repair
S8   22:41 main tree, lock alone          sign-off part --       --     --     --       --  --          commit_repair
==== ===== ============================== ============= ======== ====== ====== ======== === =========== ===========

L4 and B1 measured the lane stage spread (4.28 and 0.87 ns), and P1's
figures are in its record.

S1's slack is the synthesis report's, with ideal clocks and wire loads by
fan-out. Its own layout estimate gave +0.13 ns for the same netlist, and
placement of it gave +0.90 ns. L1 to L3 are ``signoff run --only
slack,electrical`` on their routed databases.

E1 is the first run of the separate ECO stage, and its figures are the
flow's own final report.

E2 is the BLANK ECO of release 1.1 on the routed release 1.0 (its figures are
the ECO's repair stage on extracted wires), S2 the ``--record`` run of the
ECO's sign-off configuration on it, and X1 the same ECO built with a register
left out of its list, whose final equivalence proof failed as it should.
R4 is the release run of 1.1: ``make signoff`` from a clean checkout, with
the ECO's configuration and then the release's, each whole and with
``--release``.

G1 and G2 are the power levers of release 2.0 and T1 to T8 the clock-tree
trials, each with ``signoff run --only power,clocks,slack`` on its layout
(runs/lever_lanes.rst, runs/lever_clock_hold.rst). V1 is the layout that
release 2.0 signs, first built at c42d6e5; the later commits up to the
release changed constraints and checks that leave its DEF as it is. R5 is
the release run of 2.0: ``make signoff`` from a clean checkout, whole and
with ``--release``.

W0 is ``make clock_skew`` on release 2.0's layout, and W1 to W6 lay out
release 2.0's netlist with the clock-tree changes of release 2.1, each read
with ``make clock_skew`` on its final layout; W6 also with ``signoff run
--only clocks,slack,power``, whose figures its row gives. W6's layout is the
one that release 2.1 ships, built again by ``make gds`` at 0bc8bf2 with the
same DEF (runs/clock_skew.rst). R6 is the release run of 2.1: ``make
signoff`` from a clean checkout, whole and with ``--release``, which built
W6's DEF again.

E3 and E4 are release 2.2's metal-only ECO on release 2.1's final database
in the main build (``make eco_layout``). Their DRC column is sign-off's
routing check: E3's seven violations were duplicate Via1 cuts at the
branches' anchor pins, which the splice fix removed. S3 is ``signoff run
--only`` on E4's layout, whose equiv check failed on ``data_write`` until the
RTL patch cleared it on a refused transfer (e449025). R7 is the release run
of 2.2: ``make signoff`` from a clean checkout, which built release 2.1, the
ECO and the ECO's whole sign-off with ``--release``.

K0 to K3 lay out the release 2.0 RTL, K0 with the flow as it was and K1 to
K3 with the corner parasitics added step by step. Their figures are
``signoff run --only slack`` on each layout.

(*) O1 and O2 left 320 and 201 such edges (579 and 449 tracks), all with
free tracks of their own layer. O1 and O2 are on the 2:1 outline at 62% with
scan flops counted, and their sign-off figures are from ``--only`` runs. R2
and R3 are whole ``make signoff`` runs that rebuilt O2's layout exactly.

R1's global route left 1,195 gcell edges over their adjusted capacity by
2,356 tracks in all, every one with free tracks of the layer itself, so no
edge is over its real capacity. The edges lie at the mouth of the west street
beside ``u_lb0``, where the fill data of ``u_lbuf_ctrl`` and the host
formatter's beat registers cross. Detailed routing ended with 0 violations.


F0 to F3 build release 3.0 at 7.0 ns. Their setup and hold are from
``signoff run --only slack,electrical,clocks`` on each layout. S4 ran every
check but rtl on F3's layout with ``--record`` (30 passed; rebuilt, levels
and record not applicable) and wrote runs/signoff.csv. F1 and F2 ran
in work trees of their own, and F2 repeated only F1's routed repair and the
stages after it.

R8 was ``make signoff`` of release 3.0 and ended in SIGNOFF FAIL on the
faults check alone, with the disk nearly full. S5 ran that check alone on
R8's build after space was freed and caught 8 of 8 faults. R9 ran the whole
sign-off run again on R8's build and was stopped in its rtl check.

T1 to T6 lay out release 3.1's reset repair, and B0 is the reset check on
release 3.0's layout. Their reset-path slacks are in the record. T4's, V2's
and T6's timing is from ``signoff run --only slack,electrical,clocks`` (with
crossings for T4, and power for T6). V1, V3a to V3c, V4, V7, W1 and W2 were
placement and tree repair variants of T4, V5 and V6 reruns of release 3.0's
flow, compared by the layout tool's routed skew and their hold cells in the record.
T5 was T6 with the output bounds set without the output delay, which the
repair could not meet, and it changed nothing. R10 was ``make signoff`` of
release 3.1 and was stopped after 22 checks had passed, because the record of
figures still held release 3.0's and its record check would have failed. S6
renewed the record on T6's layout, and R11 was ``make signoff`` again.

T7 and T8 lay out release 3.2's commit repair; T7's setup, TNS and hold are
the final stage's, with the flow's extraction. B1 rebuilt release 3.1 with
``make release_3.1`` (final DEF md5 as in R11) and ran ``make
reset_outputs_bad_request`` and ``make commit_hold_release_3.1`` on it. S7b
ran ``signoff run --only
slack,clocks,electrical,exceptions,constrained,crossings,size,placement,sdc``
on T8's layout, and M1 coverage and mutants on the new RTL. S7 renewed the
record on T8's layout; its goals check failed only because it left out the
clocks check that measures the skew. R12 was ``make signoff`` of release 3.2,
from a checkout with no lock folder beside it, and S8 ran the lock check in
the main tree.
