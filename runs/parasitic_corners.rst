Parasitic corners in the layout flow
====================================

The layout stages now time the slow corner with 1.12 times the nominal wire
capacitance and the fast corner with 0.88 times, with every via cut at the
technology LEF's resistance. That is how sign-off reads the routed block.
Before, every stage timed both corners with one nominal set of wire values
and 2 ohm cuts, and the final stage read one nominal SPEF. This record gives
the cause, the change and four layouts of the release 2.0 netlist (runs K0 to
K3 in the runs table) that measure it.

Cause
-----

Sign-off extracts the routed block once with the kit's nominal rules, with
the cuts at the LEF's resistance (``Cont`` 22, ``Via1`` to ``Via4`` 20,
``TopVia1`` 4 and ``TopVia2`` 2.2 ohm a cut). It then times the slow corner on
a copy of that SPEF whose ``*C_UNIT`` line reads 1.12 PF and the fast corner
on one that reads 0.88 PF. The flow sourced the platform's ``setRC.tcl``,
which gives the same layer values to every corner and a tenth of the LEF's
resistance to the cuts, and which also writes those cut values into the
database that the extraction reads. So the flow saw the slow corner with 11%
less capacitance than sign-off and the fast corner with 14% more, and every
via at a tenth of its resistance.

Long, heavily loaded wires show it most. In K0, the layout before the
change, sign-off's worst setup path at the slow corner ends at
``u_out_merge.sd_data[38]``, through the same kind of gates as the worst path
of release 1.1:

=============================== ============ ============ ============
stage                           load (fF)    slew (ns)    delay (ns)
=============================== ============ ============ ============
``_095511_`` (xnor2_1), flow    124.1        1.596        1.314
``_095511_``, sign-off          134.8        1.734        1.403
``_128248_`` (xor2_1), flow     81.1         1.187        1.472
``_128248_``, sign-off          88.6         1.306        1.604
wire into the D pin, flow                                 0.025
wire into the D pin, sign-off                             0.052
=============================== ============ ============ ============

The flow gave that endpoint 0.744 ns of slack and sign-off 0.422 ns. The
flow's own worst endpoint was at 0.683 ns, so no repair stage looked at the
path.

Change
------

``flow/parasitics.tcl`` holds the corner handling, and the scales and cut
values are the settings ``SLOW_RC_SCALE``, ``FAST_RC_SCALE`` and
``VIA_RESISTANCE`` in ``flow/config.mk``.

* Estimates (commit 19b5bcf). Each scene, the two shift scenes included,
  gets the platform's layer and wire values with its corner's capacitance
  scale, and the cuts at the LEF's values. ``setRC.tcl`` is no longer
  sourced.
* Extraction (19b5bcf). The ECO and final stages set the cut resistance in
  the database, write the nominal SPEF and a copy for each corner with the
  scaled ``*C_UNIT``, and each scene reads its own corner's copy.
* The repair inside the ECO stage (19b5bcf) extracts on its own and gives
  every scene the same parasitics. It gets a copy of the kit's rules with
  every capacitance scaled by 1.12. Its extraction then equals the slow SPEF
  to the last digit (``tools/logs/extraction_against_signoff.txt``), so
  setup is repaired on sign-off's slow figures.
* Port budgets (5129b6a). The constraints pick the register nearest the
  mean clock arrival as the reference of every port delay, and the flow
  picked it before any parasitics were read. The ECO and final stages now
  read both modes' SDC again behind the SPEFs, as sign-off does, and the
  SPEFs once more for the port loads. In K1 this alone put the input paths
  of ``host_data`` 0.075 ns apart in hold.
* Metal fill (5129b6a). Sign-off's extraction passes over the fill, and the
  layout tool's counts it as floating metal, 2.5% more capacitance over all
  nets. The final stage takes the fill out of its session after writing the
  database and DEF, and the hand-off views do the same.
* Hand-off views (b0197a9). ``scaler_slow.spef``, ``scaler_typ.spef`` and
  ``scaler_fast.spef`` replace the one ``scaler.spef``, and each timing view,
  SDC replay and the read-back reads its own corner's file.
* Own checks (d27d827). ``make stage_slack`` and ``make clock_tree`` read
  the final stage's corner SPEFs.
* Comparison (d236e37). The final stage lists the 20 worst endpoints of each
  scene in ``reports/6_final_endpoints.tsv``, and ``make slack_compare``
  sets them against a sign-off run of the slack check.
* Setup margins (2f9521d). ``SETUP_SLACK_MARGIN`` and
  ``ROUTED_SETUP_MARGIN`` went from 0.2 to 0.35 ns.

Results
-------

Worst slack in ns of each mode and corner, the flow's final stage against
sign-off's slack check on the same layout, before the change (K0) and after
it with the 0.35 ns margins (K3):

===== ====== ====== ========= ============= ========= ============= ========
mode  corner check  K0 flow   K0 sign-off   K3 flow   K3 sign-off   K3 diff
===== ====== ====== ========= ============= ========= ============= ========
func  slow   setup  0.683     0.422         0.791     0.782         +0.009
func  slow   hold   0.292     0.309         0.300     0.295         +0.006
func  fast   setup  1.798     1.817         1.948     1.970         -0.022
func  fast   hold   0.108     0.082         0.107     0.105         +0.002
shift slow   setup  23.549    23.419        22.964    23.004        -0.040
shift slow   hold   0.292     0.309         0.245     0.295         -0.050
shift fast   setup  27.188    27.244        27.073    27.084        -0.011
shift fast   hold   0.108     0.082         0.080     0.081         -0.001
===== ====== ====== ========= ============= ========= ============= ========

The slow corner's setup, the figure that decides the clock, read 0.262 ns
better in the flow than at sign-off in K0 and 0.009 ns better in K3. The
steps in between, each against its own sign-off run:

===== ========================================== ============= ============
run   flow                                       rows within   largest gap
                                                 0.05 ns       (ns)
===== ========================================== ============= ============
K0    before the change                          5 of 8        0.262
K1    corners and cuts                           5 of 8        0.075
K2    and port budgets on extracted wires,       8 of 8        0.046
      extraction without the fill
K3    and 0.35 ns setup margins                  8 of 8        0.050
===== ========================================== ============= ============

From ``make slack_compare`` on K3, with the next endpoints of the
function mode at the slow corner::

    func   slow_1p08V_125C  setup      0.791     0.782  +0.009
                                   flow at u_lb1.rdata[13]$_DFF_PP0_/D
    func   slow   setup      0.840     0.837  +0.003  u_lb0.rdata[33]$_DFF_PP0_/D
    func   slow   setup      0.857     0.840  +0.017  u_lb0.rdata[40]$_DFF_PP0_/D
    func   slow   setup      0.872     0.935  -0.063  u_lane0.s3_first_tap[109]$_DFF_P_/D  over
    worst slack of each mode, corner and check within 0.05 ns:
    8 passed, 0 failed
    slack_compare: PASS

From the ECO stage's report on K3 (``reports/5_3_eco.rpt``), where every
figure is on the corner's own SPEF::

    worst (ns)    setup before   setup after   hold before    hold after
    slow                 0.791         0.791         0.089         0.301
    fast                 1.947         1.948         0.037         0.107
    Under the margins after the ECO: none.
    cells added            1974 (sg13g2_buf_1 1953, sg13g2_buf_2 10, ...)

And from the sign-off run on K3::

    PASS  slack        42 of 42 items passed, 256 s
    figures: period_ns=8 setup_slack_ns=0.78232 hold_slack_ns=0.081467

On K3, ``make stage_slack`` gives a spread of 0.762 ns (stage 4 at 0.872 ns
to stage 7 at 1.634 ns) and passes, both corners of ``make clock_tree``
pass, and ``make handoff`` writes the views and reads them back with
``handoff_check: PASS``.

Runs
----

Every build synthesizes the release 2.0 RTL in ``rtl/`` (design list of
commit 6a4d5fb), with ``make gds`` at the flow's 3 threads. The sign-off
figures come from ``signoff run signoff/scaler.toml --only slack --out
DIR`` on each layout, the flow's from its final stage, and the rows from
``scripts/layout_checks/slack_compare.py`` of d236e37.

==== =============================================== ========================
run  files                                           sign-off ``--out``
==== =============================================== ========================
K0   commit 6a4d5fb. Its final stage lists no        ``build/so_slack`` of
     endpoints, so a session on its ``6_final.odb``  that tree
     and ``6_final.spef`` listed them as d236e37
     does
K1   commit 19b5bcf with the endpoint list of        ``build/so_slack_a``
     d236e37
K2   commit 5129b6a with the endpoint list of        ``build/so_slack_b``
     d236e37
K3   commit 2f9521d                                  ``build/so_slack``
==== =============================================== ========================

Stage times in seconds, K0 against K3. The machine was shared with other
work, so single stages vary by a third between runs. The ECO and final stages
now extract and write three SPEF files, and read the constraints twice.

============= ====== ======
stage         K0     K3
============= ====== ======
2_1_floorplan 1.2    1.2
2_2_scan      0.2    0.3
2_3_pdn       0.3    0.3
3_1_global    21.2   18.1
3_place       13.9   12.4
4_1_cts       37.8   31.0
4_cts         52.1   36.9
5_1_grt       50.7   75.0
5_2_route     27.8   32.3
5_3_eco       41.4   98.7
6_1_fill      5.7    9.2
6_final       15.3   38.9
total         267.6  354.1
============= ====== ======

The comparison fails when it should
-----------------------------------

``make slack_compare`` fails on K0, on a sign-off folder that is missing and
on an endpoint list without its columns. The first command was given K0's
endpoint list and the sign-off folder of its tree::

    $ scripts/layout_checks/slack_compare.py K0_endpoints.tsv K0/build/so_slack
    func   slow_1p08V_125C  setup      0.683     0.422  +0.262  FAIL
    shift  slow_1p08V_125C  setup     23.549    23.419  +0.129  FAIL
    shift  fast_1p32V_m40C  setup     27.188    27.244  -0.056  FAIL
    5 passed, 3 failed
    slack_compare: FAIL

    $ scripts/layout_checks/slack_compare.py build/pnr/reports/6_final_endpoints.tsv build/so_slack_missing
    slack_compare: FAIL, build/so_slack_missing/timing/func has no single slow corner

    $ scripts/layout_checks/slack_compare.py /tmp/bad.tsv build/so_slack_b
    slack_compare: FAIL, /tmp/bad.tsv: a row without scene, delay, slack_ns and endpoint: ...

Each ended with exit code 1.

Differences that remain
-----------------------

* The layout tool's extraction, with the fill left out, still reads 2.6%
  more capacitance over all nets than sign-off's, most of it on small nets
  (median +8%). Long chains of small gates come out about 1% slower in the
  flow. On K3 this is the recovery path from ``rst_n`` in the shift mode
  (0.040 ns) and ``u_lane0.s3_first_tap[109]`` in the function mode
  (0.063 ns, not the worst endpoint). The flow errs on the safe side there.
* An output delay counted from a reference register is timed in another
  way by the two timers. The layout tool treats the register's clock like
  a capture clock (early arrival for setup, late for hold, with credit for
  the clock path that it shares with the launching register). Sign-off takes
  the late arrival for setup and the early one for hold. Output paths
  therefore read worse in the flow, by 0.09 ns in setup at the fast corner
  (``gram_rd_addr``) and up to 0.32 ns in hold (``scan_out[30]`` in the
  shift mode at the slow corner, launched on ``clk`` and timed against an
  ``hclk`` register). That path is the flow's worst hold of the shift mode at
  the slow corner in K3, at 0.245 ns, while sign-off's worst there is another
  endpoint at 0.295 ns. The row passes at 0.050 ns, on the edge of the
  tolerance, and a later layout can fail it for this reason alone.
* The repair inside the ECO stage sees the fast corner with the slow
  corner's capacitance, 27% more than sign-off gives it. The stage judges
  the fast corner afterwards on that corner's SPEF. In K3 the repair found 3
  endpoints under the 0.05 ns hold margin and inserted 1,974 hold buffers,
  against 904 in K0, because it also pads endpoints that meet the margin
  narrowly. Why so many more was not looked into.
* Besides the slack check, sign-off's ``sdc``, ``constrained``,
  ``exceptions``, ``macros``, ``grid``, ``routing``, ``antenna``,
  ``electrical`` and ``clocks`` checks ran on K3 alone (``--only`` runs) and
  passed. ``make equiv_final`` proved K3's final netlist equal to the
  synthesized one, which ``make equiv`` proved equal to the RTL. Power, IR
  drop, DRC, LVS, the bench and the rest of sign-off were not run, and the
  typical corner was compared nowhere.
* ``make layout_figures`` still extracts on its own at nominal values with
  the fill, and was not run.
* Setup slack before routing was not compared with sign-off. The placement,
  tree and global-route stages use the scaled estimates, and only the
  routed stages are checked against sign-off.
* One K2 stage (``5_1_grt``) was stopped by the kernel's out-of-memory
  handler while other work filled the machine, and was run again from the
  same inputs.
