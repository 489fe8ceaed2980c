First layouts
=============

The scripted flow took the first netlist (S1) from the floorplan to GDS in
about six and a half minutes on three threads. Four routed runs (L1 to L3 in
the table, and the stage-table run L4) closed timing step by step.

L1 missed setup by 0.116 ns on SRAM reads and lane stages, and failed the
electrical group on slew and load. The causes, and the fixes in the next runs:

* The platform's Liberty copy of the SRAM gives ``A_DOUT`` a load limit that
  reads as zero, so every repair stopped short. The flow now reads the kit's
  SRAM Liberty.
* At 1.0 ns of SRAM clock advance the west SRAM reads (``u_lb0``, ``u_lb3``)
  missed after routing. The advance is now 1.2 ns, with the SRAM taps measured
  1.20 to 1.25 ns ahead of their capture flops.
* The reset synchronizer drives over 15,000 reset pins. Placing it at the core
  centre took the worst recovery slack from about 0 to +2 ns.
* The hclk tree was delayed by about 0.45 ns to sit behind clk, which the shift
  mode times together, and this replaced about 1,800 hold fixes by a handful.
* ``scan_en`` clock-gate test enables had 3.6 ns of slew until the scan enable
  tree was repaired in every repair step.

=========== ========= ========= ========= =========
run         L1        L2        L3        last
=========== ========= ========= ========= =========
setup (ns)  -0.116    -0.0002   +0.029    +0.231
hold (ns)   +0.034    +0.050    +0.074    +0.035
electrical  FAIL      FAIL      FAIL      PASS
=========== ========= ========= ========= =========

The last column is the flow's final run on S1 with ``signoff run --only
slack,electrical``. The stage-slack table of these runs failed its 1.2 ns
spread by 3.1 ns (stage_balance).
