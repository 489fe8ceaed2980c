Release candidate R1
====================

R1 is commit 480bb41 built from a clean checkout: ``bash .ci/run`` (which
runs ``make ci``) in 26 minutes, then ``make signoff`` on the same build. It
is the first run of the rebalanced lanes through the committed flow, with the
TopMetal2 fill taken out.

============================== ======================================
figure                         R1
============================== ======================================
synthesized cells              92,833 (90,865 without buffers)
flops                          15,852, all scan
die                            2810.40 x 1417.50 um
utilization                    62.0% at the floorplan, 73.8% routed
setup, slow corner             +0.308 ns (function), +21.7 ns (shift)
hold, worst corner             +0.056 ns (fast, both modes)
stage spread of the lanes      0.891 ns
clk insertion, slow corner     2.59 to 3.00 ns at the flops, SRAMs 1.47 to 1.60 ns
clk skew at the flops          0.406 ns slow, 0.179 ns fast
wire length                    7.34 m on Metal2 to Metal5, 883,035 vias
router violations              0
static IR drop                 0.28% (VDD), 0.24% (VSS)
bench                          4.000 pixels a cycle, latency 10
coverage                       99.8% lines, 99.4% branches
mutants                        30 of 30, 19 of 20 in control logic
============================== ======================================

Every group of the whole sign-off run that finished passed. Excerpt of
``make signoff`` on R1:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  bench        16 of 16 items passed, 133 s
    PASS  equiv        6 of 6 items passed, 232 s
    PASS  crossings    6 of 6 items passed, 233 s
    PASS  electrical   19 of 19 items passed, 323 s
    PASS  slack        42 of 42 items passed, 327 s
    PASS  gatesim      24 of 24 items passed, 452 s
    PASS  mutants      2 of 2 items passed, 486 s
    PASS  clocks       16 of 16 items passed, 632 s
    PASS  power        4 of 4 items passed, 645 s
    PASS  routing      6 of 6 items passed, 676 s
    PASS  ir           2 of 2 items passed, 825 s
    PASS  lvs          10 of 10 items passed, 1241 s
    PASS  drc          3 of 3 items passed, 1243 s

The own checks on the same build (``make floorplan_check stage_slack
tm2_check layout_figures scan_shift xcheck``) passed:

.. code-block:: text

    spread of stages 1 to 8: 0.891 ns, from stage 8 (0.687 ns) to stage 3 (1.578 ns), limit 1.2 ns
    PASS  TopMetal2        0 shapes under scaler on layer 134, any datatype
    SCAN SHIFT PASS: 32 chains, 629 shift cycles
    XCHECK PASS: rtl and build/pnr/6_final.v

The run ended as follows (95 minutes in all, 94 of them in the rtl check):

.. code-block:: text

    PASS  rtl          7 of 7 items passed, 5642 s
            note: not a full proof: 946 of 51551 compare points rest on 20000 random cycles
    PASS  goals        1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for scaler: run once with --record, and commit it
    figures: ... power_mw=121.45 ...
    SIGNOFF FAIL scaler (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``runs/signoff.csv`` was then written by ``signoff run --only
size,placement,slack,bench,goals --record`` on the same build and committed.
What stays open:

* No whole run has yet shown SIGNOFF PASS with the recorded figures in place.
  The next ``make signoff`` is expected to, since record was the only failure.
* DRC ran the kit's main rules only (``extra_rules = false``, as for a block
  of over 10,000 cells), and density was not checked.
* The power figure (121 mW) comes from a simulation without cell delays, so
  glitch power is left out.
* 946 of the rtl check's 51,551 compare points (lane s6 products) rest on
  random runs; the project's own proofs (``make equiv equiv_final``) cover
  them.
* The hand-off views were built (``make handoff``) but not checked against
  flat timing at a chip level.
