Outline at 62% with scan flops counted
======================================

R1's outline was sized from the synthesized netlist, whose flops are plain
flops. The scan swap after the floorplan replaces each of the 15,852 flops by
its scan twin, which is about 14.5 um2 larger, so the placed netlist sat at
67.91% of the core rather than 62%, and the die was 1.983:1. The floorplan
stage now counts every flop at its scan twin's area and picks the exactly
2:1 die of whole rows and sites nearest 62%. The derivation is in the
floorplan document, section Outline. ``make floorplan_check`` counts
utilization on the database after the scan swap and wants the die exactly
2:1 in database units. Run on R1's outline (the floorplan script of commit
e87b2b2 on the same netlist) it fails both items::

    FAIL  utilization        (1742305 cells + 900614 macros) / 3891883 core um2 = 67.91%, 0 flops without scan, setting 62%, plan 62% +-0.5
    FAIL  die aspect         2810.40 x 1417.50 um = 3983742 um2, 1.9826:1 (plan exactly 2:1), 369.0 rows and 5813.0 sites, margins on the pitches, setting 2

and on the new one it passes them::

    PASS  utilization        (1742305 cells + 900614 macros) / 4262592 core um2 = 62.00%, 0 flops without scan, setting 62%, plan 62% +-0.5
    PASS  die aspect         2963.52 x 1481.76 um = 4391225 um2, 2.0000:1 (plan exactly 2:1), 384.0 rows and 6118.0 sites, margins on the pitches, setting 2

Runs
----

O1 is the first build of the new outline (flow of commit 716b2e4), and O2
the build after the scan-enable repair and with the ECO stage (flow of commit
f5285cc). Both were built in the working build folder, not from a clean
checkout. Timing figures are the sign-off command's (``--only`` runs), and
the clock figures are from ``make layout_figures``.

=================================== ============== ============= =============
figure                              R1             O1            O2
=================================== ============== ============= =============
die (um)                            2810.40 x      2963.52 x     2963.52 x
                                    1417.50        1481.76       1481.76
utilization as placed               67.91%         62.00%        62.00%
utilization routed                  73.8%          66.66%        66.37%
global-route edges over adjusted    1,195 (2,356   320 (579      201 (449
capacity (tracks)                   tracks)        tracks)       tracks)
setup slack, slow (ns)              +0.308         +0.305        +0.867
hold slack, fast (ns)               +0.056         +0.070        +0.080
electrical                          pass           9 pins over   pass
                                                   slew
lane stage spread (ns)              0.891          1.100         0.682
clk insertion at flops, slow (ns)   2.59 to 3.00   2.27 to 2.81  2.18 to 2.50
clk skew at flops, slow / fast (ns) 0.406 / 0.179  0.533 / 0.305 0.321 / 0.234
=================================== ============== ============= =============

Every global-route edge over its adjusted capacity in O1 and O2 still has
free tracks of its own layer, so none is over its real capacity.

Scan-enable slew
----------------

O1 failed sign-off's electrical check on nine pins of one scan-enable net::

    fail slew/func/slow_1p08V_125C: 9 pins over; worst u_lb0.rdata[25]$_DFF_PP0_/SCE 3.068 ns (at most 2.507), u_lane2.g_gate[1].u_gate.u_cell/SCE 3.054 ns (at most 2.507)

The net came out of timing-driven global placement with a ``sg13g2_buf_1``
at (1241, 703) driving loads up to 1 mm away, and the clock tree then moved
the clock gate ``u_lane2.g_gate[1]`` 860 um east. The constraints hold
``scan_en`` by case analysis in both modes, so the flow's timer carried no
slew on the net (0.157 ns reported, against 2.815 ns with the case analysis
lifted) and no repair saw it. Every electrical repair of the flow now lifts
the case analysis of ``scan_en`` and ``test_mode`` while it runs, and the ECO
stage counts slew on those nets the same way. In O2 the worst pin of the
scan-enable tree reads 0.408 ns, and sign-off's electrical check passed
19 of 19 items.

Stage spread
------------

O1's spread of 1.100 ns was set by stage 4 (s2 to s3, 0.517 ns) and stage 7
(s5 to s6, 1.617 ns). In O2 stage 4 reads 0.994 ns and the spread is
0.682 ns, so no work was moved between stages. The slack of stage 4 moved by
0.48 ns between two placements of the same RTL, which is why the spread is
read on every routed run.

O2 sign-off groups
------------------

``signoff run --only`` with every group but rtl, frozen, rebuilt, levels,
faults and record passed 28 of 28 on O2 in 18 minutes, with setup +0.867 ns
(slow), hold +0.080 ns, power 114.05 mW, 7,249,400 um of wire and DRC and LVS
clean on the kit's main rules.
