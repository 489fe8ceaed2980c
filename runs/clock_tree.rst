Clock tree of clk
=================

We read the routed ``clk`` tree to see where its insertion delay and skew
come from, and whether a trunk from the east-edge port to the core centre
would pay. It would not: the tree builder already runs such a trunk, and the
trunk is common to every flop. The skew is made when the clock nets are
routed. One flow change was tried on that finding and was worse on every
figure, so the flow is unchanged and only this record and the reading
script are kept.

Reading the tree
----------------

``make clock_tree`` (``scripts/layout_checks/clock_tree.tcl``) walks the tree
from the ``clk`` port on the routed database with its SPEF, one corner a
session, clocks propagated from the functional SDC. It reads each pin at the
edge that the port's rising edge makes there, since most of the tree is
built of inverters. It fails when a file is missing, when a clock net has no
route or when it finds a different number of sinks from the timer. It was
seen to fail on a missing SPEF (``FAIL build/pnr/missing.spef is missing``)
and on the unrouted ``4_cts.odb`` (``FAIL clock net clk is not routed``).

On the current build (flow at be5ae56, ``6_final.odb`` with
``6_final.spef``) the tree has 14,022 sinks (14,016 flops and the six SRAMs),
3,149 clock cells on up to 19 levels, 67 of them clock gates, and 432,889 um
of routed clock wire. Most cells are inverters: ``sg13g2_inv_4`` 1,299,
``inv_2`` 770, ``inv_8`` 313, ``inv_16`` 199, ``inv_1`` 94, then
``sg13g2_buf_8`` 174, ``buf_16`` 100, ``buf_4`` 63, ``buf_1`` 40 and
``buf_2`` 30. Note that the port feeds an ``sg13g2_inv_8``, not a
``sg13g2_buf_16``, since ``CTS_ROOT_CELL`` is used only for the ``hclk``
root.

The trunk is five cells long. It runs from the port to x = 1331 um, 150 um
short of the core centre, and the tree first branches there:

.. code-block:: text

    cell                type            in ns  out ns wire ns   x, y um
    clkbuf_0_clk/A      sg13g2_inv_8    0.073   0.169   0.073  2686, 675
    clkbuf_1_0_0_clk/A  sg13g2_inv_16   0.180   0.246   0.011  2343, 679
    clkbuf_2_0_0_clk/A  sg13g2_inv_8    0.258   0.324   0.011  1926, 694
    clkbuf_3_0_0_clk/A  sg13g2_inv_8    0.332   0.396   0.007  1575, 694
    clkbuf_4_0_0_clk/A  sg13g2_buf_16   0.400   0.554   0.004  1331, 709
    trunk ends at 0.554 ns on net clknet_4_0_0_clk, fanout 2

The port and its wire to the first inverter take 0.073 ns at the slow
corner, and the whole trunk 0.554 ns (0.245 ns at the fast corner). Every
flop gets the same 0.554 ns, so the trunk adds nothing to the skew, and the
timer removes its derate from every check (reconvergence pessimism removal
is on). A hand-built trunk of ``sg13g2_buf_16`` over the same 1.4 mm could
save a little of the 0.554 ns at most and would not change a slack.

Insertion of single flops at the slow corner, in ns. The tree columns hold
every cell between the trunk and the leaf cell except the clock gates, so
the subtree that the builder makes below each gate is counted there.

============= ======= ===== ========== ========== ===== ===== ====== ======
flop          arrival trunk tree cells tree wires gate  leaf  levels x, y um
============= ======= ===== ========== ========== ===== ===== ====== ======
earliest      2.181   0.554 1.200      0.077      0.270 0.079 10     2248, 576
latest        2.502   0.554 1.548      0.049      0.244 0.106 12     1264, 1109
median        2.290   0.554 1.380      0.062      0.201 0.093 12     190, 1109
north-east    2.315   0.554 1.406      0.069      0.204 0.082 12     1938, 1208
south-east    2.322   0.554 1.447      0.070      0.179 0.072 13     1564, 335
north-west    2.282   0.554 1.348      0.057      0.221 0.101 12     817, 992
south-west    2.261   0.554 1.398      0.065      0.165 0.079 12     1343, 282
gated, median 2.290   0.554 1.311      0.069      0.270 0.086 11     1790, 486
free, median  2.294   0.554 1.543      0.057      0     0.141 12     661, 369
============= ======= ===== ========== ========== ===== ===== ====== ======

The gate column includes the wire into the gate. The last wire, from the
leaf cell to the flop, is under 2 ps everywhere. The earliest flop is
``u_lane0.s1_kept[8][0]`` and the latest ``u_lbuf_ctrl.g_buf[1].data_q[28]``.
About 1.3 to 1.6 ns of each insertion is the ten or so cells below the
trunk, at 0.07 to 0.2 ns each, and wires take under 0.1 ns.

Where the skew comes from
-------------------------

None of the usual suspects sets it. Gated and free flops have the same mean
(2.298 ns) and nearly the same spread (0.321 and 0.308 ns). The mean of each
fifth of the core width lies between 2.276 and 2.322 ns from west to east.
The two branches below the trunk, with four and two SRAMs on them, have
means of 2.317 and 2.277 ns and spreads of 0.321 and 0.311 ns, so the SRAM
taps do not pull their neighbours. The leaf fanout shows no trend, and the
flops on one leaf net lie within 2 ps of each other on average.

The skew builds up in the middle of the tree. Grouping the flops by their
ancestor at each level below the trunk, the spread of the group means grows
from 0.06 ns at level 3 to 0.316 ns at level 10, and the leaf levels add
nothing. The builder had balanced that tree well: on ``4_cts.odb`` with
placement estimates, as the flow times it there, the flops spread by
0.104 ns (2.726 to 2.830 ns). The skew appears when the clock nets are
routed:

========================== ================== ========
database                   parasitics         flop skew
========================== ================== ========
``4_1_cts.odb``            placement estimate 0.104
``4_cts.odb``              placement estimate 0.104
``5_1_grt.odb``            global routes      0.425
``6_final.odb``            placement estimate 0.359
``6_final.odb``            ``6_final.spef``   0.321
========================== ================== ========

Only 18 clock cells moved between ``4_cts.odb`` and ``5_1_grt.odb``, by a few
microns, and none changed type. So the estimate on the routed database must
follow the routes rather than the cells. We did not check how the estimate
treats a routed net.

Hold cells were counted as the cells named ``hold*``. There are none on
``4_1_cts.odb``, 3,701 on ``4_cts.odb`` and 4,193 on ``5_3_eco.odb`` and
``6_final.odb``. The ``sg13g2_dlygate*`` cells off the clock networks number
0, 2,719 and 2,826 (the five on the ``hclk`` root are not counted). Of the
hold cells' loads, 2,914 are flop ``D`` pins, 1,292 scan ``SCD`` pins and
314 logic pins, and 1,801 of the loads are in ``u_cfg_sync``. Since 3,701
hold cells were added while the tree read 0.104 ns of skew, most of them are
not caused by the skew.

The tried change
----------------

The kit's estimate for clock wires is 2.49 ohm/um. From ``6_final.spef``,
the routed clock nets have 0.68 ohm/um on average and 0.52 ohm/um on nets of
300 um or more, at 0.13 to 0.14 fF/um with the pins. We took that as the
cause and had the tree built and repaired with Metal4's values
(``set_wire_rc -clock -layer Metal4`` in the tree and tree-repair stages,
with a setting ``CTS_WIRE_LAYER``). ``make gds`` ran in 4 min 26 s.
Synthesis and the stages up to ``3_place`` ran again but wrote databases of
the same sizes as before, and the tree is the first stage that differs.

The builder then made a three-inverter trunk to x = 1541 um and balanced the
flops to 0.077 ns on its own estimate. Routed, they spread by 0.491 ns. The
latest flop, ``u_host_fmt.page[6]`` in the north-west corner, sits behind a
chain of ``buf_8`` and ``buf_2`` cells of 0.24 to 0.28 ns each, with 0.05 to
0.07 ns wires. Hold repair added fewer cells behind the tree (1,379) but
more after routing (4,677 at the end, 3,962 of them ``sg13g2_buf_1``).

=========================== ===================== =====================
figure                      flow be5ae56          ``CTS_WIRE_LAYER``
=========================== ===================== =====================
slow clk flops, ns          2.181 / 2.298 / 2.502 2.070 / 2.180 / 2.561
slow skew, ns               0.321                 0.491
slow SRAMs, ns              1.159 to 1.191        0.967 to 0.995
fast clk flops, ns          0.959 / 1.008 / 1.193 0.949 / 0.990 / 1.209
fast skew, ns               0.234                 0.260
hold cells                  4,193                 4,677
worst lane stage, ns        0.994 (stage 4)       0.747 (stage 4)
stage spread, ns            0.682                 1.028
setup slack, ns             +0.867                +0.497
hold slack, ns              +0.080                +0.072
sign-off clock skew, ns     0.371                 0.523
sign-off port skew, ns      0.250                 0.405
electrical                  19 of 19              17 of 19
=========================== ===================== =====================

Arrivals are min / mean / max from ``make layout_figures`` (extracted,
propagated). The stage figures come from ``make stage_slack``. Slacks,
skew and the electrical items come from
``signoff run --only slack,electrical,clocks``, which passed every item on
the current build. On the tried build, electrical failed on one pin over its
load limit at the slow corner in both modes (``u_host_fmt.head_data[52]``,
313.5 fF for at most 300). The worst setup path is the same stage 4 path
in both builds (``u_lane2.s2_horizontal[2]`` into ``u_lane2.s3_second_coef``),
which lost 0.37 ns to the wider skew. The change was taken back, and
``make gds`` on the unchanged flow then gave the same ``4_1_cts.odb`` and
``6_final.odb`` sizes as before, the same arrivals (0.321 and 0.234 ns of
skew) and the same 4,193 hold cells.

Left open
---------

Skew is made between the tree builder's estimate and the clock routes, so
it must be mended after routing. The router's ``repair_clock_tree`` evens out
a routed tree and reroutes and extracts it, and it is the next thing to try.
It was not run. We also did not look at which clock nets take the detours,
although the north-west corner near ``u_lb0`` holds the latest flops in both
builds. With 0.867 ns of setup slack and +0.080 ns of hold, the present tree
meets every check, and the 4,193 hold cells come mostly from short paths
rather than from skew.
