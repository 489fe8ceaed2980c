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

Fixed outline
-------------

After RTL freeze the floorplan stage no longer searches the outline on every
build. It lays the die and core of release 1.0 from ``DIE_AREA`` and
``CORE_AREA`` in the layout settings (flow of commit 483bdce), and the stage
reruns when either changes. ``make floorplan_check`` now also sizes the
netlist's own outline the way the search did and fails when its core is more
than one row of area (11,100 um2) off the fixed core (check of commit
286d9b4).

On the real netlist the check passes::

    $ make floorplan_check
    PASS  netlist outline    2642919 um2 as placed; own core 2936.64 x 1451.52 um (384 rows, 6118 sites) in a 2963.52 x 1481.76 um die; fixed core 2936.64 x 1451.52 um; off by +0 um2 = +0.00 rows, at most 1
    PASS  fixed outline      die 0.00 0.00 2963.52 1481.76, core 13.44 15.12 2950.08 1466.64 um (settings 0 0 2963.52 1481.76 and 13.44 15.12 2950.08 1466.64)
    floorplan_check: PASS

For a bad input we raised every ``sg13g2_inv_1`` of the netlist to
``sg13g2_inv_2`` (7,848 cells, +14,240 um2), and the check fails::

    $ mkdir -p build/outline_bad
    $ sed -E 's/^(\s*)sg13g2_inv_1 /\1sg13g2_inv_2 /' build/synth/scaler.v > build/outline_bad/scaler.v
    $ make floorplan_check SYNTH_NETLIST_FILES=build/outline_bad/scaler.v
    FAIL  netlist outline    2657159 um2 as placed; own core 2952.48 x 1451.52 um (384 rows, 6151 sites) in a 2993.76 x 1496.88 um die; fixed core 2936.64 x 1451.52 um; off by +22992 um2 = +2.07 rows, at most 1
    floorplan_check: FAIL, 1 of 18 items

A changed setting fails it too::

    $ make floorplan_check CORE_UTILIZATION=61
    FAIL  netlist outline    2642919 um2 as placed; own core 2939.04 x 1474.20 um (390 rows, 6123 sites) in a 2993.76 x 1496.88 um die; fixed core 2936.64 x 1451.52 um; off by +70141 um2 = +6.32 rows, at most 1
    FAIL  utilization        (1742305 cells + 900614 macros) / 4262592 core um2 = 62.00%, 0 flops without scan, setting 61%, plan 62% +-0.5
    floorplan_check: FAIL, 2 of 18 items

Holding the die and core edges to one row up and 7.56 um across was tried
first. On netlists with the first 250, 500, 1,000 and 2,000 inverters raised
it passed and failed out of order, because the search moved
to the next die (15.12 um taller) at +454 um2 but not at +907 um2. Comparing
core areas gave +0.06, +0.13, +0.25 and +0.56 rows, all passing, and 4,000
inverters gave +1.07 rows and failed.

``make gds`` in the working build folder reran the floorplan stage alone,
since its database came out byte for byte as before and no later stage saw a
change. A rebuild of every stage in a folder of its own then gave the
release's DEF again, with every stage database equal to the working build's:

=============================== ====================== ======================
figure                          searched outline       fixed outline
=============================== ====================== ======================
outline                         searched at each build ``DIE_AREA``,
                                                       ``CORE_AREA``
die (um)                        2963.52 x 1481.76      2963.52 x 1481.76
core (um)                       2936.64 x 1451.52      2936.64 x 1451.52
2_1_floorplan.odb (md5)         3a6e983f...            3a6e983f...
6_final.def (md5)               450d6729c1b0b6d9       450d6729c1b0b6d9
                                36852790e44858ec       36852790e44858ec
=============================== ====================== ======================

::

    $ make gds
    layout: 2_1_floorplan
    $ make gds RESULTS_DIR=build/pnr_rebuild
    (twelve stages and the GDS, 3 min 12 s)
    $ md5sum build/pnr/6_final.def build/pnr_rebuild/6_final.def
    450d6729c1b0b6d936852790e44858ec  build/pnr/6_final.def
    450d6729c1b0b6d936852790e44858ec  build/pnr_rebuild/6_final.def

Sign-off was not run again, because the layout is unchanged.
