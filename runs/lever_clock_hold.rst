Lever 2: clock tree and hold cells
==================================

Release 1.1's clock tree took 18.3 mW, 2.3 ns of insertion and 0.366 ns of
sign-off skew at the flops, against 0.104 ns on the tree builder's own
estimate. Its layout held 4,195 hold cells. This record finds where both come
from, and gives the runs that tried each fix. Every run below starts from the
RTL of release 2.0 and ends with
``signoff run --only power,clocks,slack`` on its final layout. The
figures are sign-off's.

Where the hold cells were
-------------------------

We walked each hold cell of release 1.1's final layout forward to the pin
that it feeds and back to the start of its chain (an ad-hoc script on the
routed database, not kept). Of 4,195 cells, 1,750 fed the ``D`` pins of
``u_cfg_sync``'s active set (1,211 of them on the region table), whose data
comes from ``hclk`` flops. The functional SDC already waives hold on that
crossing, so these came from the shift mode. There both clocks run in phase,
and the scan flop's ``D`` hold check has no condition on ``SCE``, so the
timer checked a pin that the scan mux deselects. Another 1,207 fed ``SCD``
pins along the chains, and most of the rest fed ``D`` pins inside the lanes
between stages behind different clock gates.

Two changes took the cause away:

* The shift SDC waives hold to the scan flops' ``D`` pins. Setup to ``D``
  stays timed there, so the crossings stay bounded in that mode. The proof
  that nothing is captured from ``D`` while ``SCE`` is 1 is the cell's next
  state function, and ``make scan_shift`` shifts every chain of the routed
  netlist through its functional logic.
* Hold repair works to 0.05 ns before routing and 0.03 ns after it, in
  place of 0.1 and 0.05. With the flow's parasitics now matching sign-off's
  (runs/parasitic_corners.rst), the flow and sign-off read the worst hold of
  each mode and corner within 0.01 ns, so the wide margin only padded paths
  that already met.

Where the skew comes from
-------------------------

The earlier reading of the tree (runs/clock_tree.rst) found that the skew
appears when the clock nets are routed. The builder sized the tree for the
platform's clock wire (2.49 ohm/um, 0.145 fF/um), while the routes run on
Metal3 to Metal5 at 0.6 to 1.5 ohm/um. Global routing then placed each net on
the layers that it found free, so some branches sped up far more than
others. On release 2.0's placement, the same tree read 0.100 ns of skew on
placement estimates and 0.592 ns on global routes.

Attempts
--------

Three different fixes were tried, each on the full flow.

1. Routes and model in step. Clock nets route on Metal4 and Metal5 alone, and
   the builder and its repair take their mean wire (0.66 ohm/um, 0.126 fF/um)
   for the clock. With the builder's own skew bound (``-max_skew 0.1``) this
   gave 0.495 ns and cost 7.5 mW of clock power (run G2), without the bound
   0.682 ns (run T4).
2. The router's routed-tree repair (``repair_clock_tree``), after global
   routing and after detailed routing. It counts the line buffers' clock pins,
   which the tree brings 1.2 ns early on purpose, as skew (1,514 ps of skew on
   ``clk``), and kept every round unchanged. With the six SRAM clock pins taken
   off their nets for the repair and put back after it, it read 519 ps before
   and after two rounds. No run was kept.
3. Clock drivers that global routing overloads are taken one size up before
   timing repair (``CLOCK_DRIVER_SLEW``, 0.15 ns at the slow corner). On the
   tree of attempt 1 without the bound, 29 drivers were resized and the
   skew fell to 0.297 ns (run T8), the best of all runs. On the platform's
   tree (run T5) it fell from 0.546 to 0.482 ns.

======== ================================ ===== ===== ===== ===== ===== =====
run      tree                             power clock skew  port  setup hold
                                          mW    mW    ns    skew  ns    cells
======== ================================ ===== ===== ===== ===== ===== =====
G1       release 1.1's settings           88.7  15.5                    5,895
T1       platform wire, Metal3 to Metal5  87.5  15.2  0.546 0.376 0.693 2,047
G2       attempt 1 with -max_skew 0.1     95.0  22.7  0.495 0.375 0.326 1,351
T4       attempt 1                        87.2  15.0  0.682 0.553 0.512 1,504
T5       T1 with attempt 3                89.3  15.4  0.482 0.278 0.506 5,355
T7       G2 with attempt 3                88.8  15.9  0.508 0.392 0.455 1,615
T8       T4 with attempt 3                86.7  14.2  0.297 0.134 0.537 2,047
======== ================================ ===== ===== ===== ===== ===== =====

Runs G2 and T1 to T4 placed the pins anew. T5 to T8 place them where release
1.1 has them, as release 2.0 does. None of these runs had the spare cells or
the flow's parasitic corners yet.

The release layout
------------------

The release layout (run V1) has the spare cells and the flow's parasitic
corners besides attempts 1 and 3, and reads 0.506 ns of skew in sign-off.
On its slow-corner SPEF, 98% of the ``clk`` flops lie within 0.19 ns of each
other (2.092 to 2.286 ns, mean 2.191 ns). The spread comes from two groups at
its ends. The earliest flops (1.98 ns) are scheduler and line-buffer control
registers in the north band. The latest (2.51 ns) are lane 2's first stage,
behind its clock gate: the builder hung the stage's flops on five more levels
under the gate, with ``sg13g2_buf_16`` drivers loaded with up to 0.33 pF, and
attempt 3 cannot take a driver past the largest size. Splitting those nets,
or a tree that balances the gated branches finer, is left for a later
release. The figure stays in signoff/pending.
