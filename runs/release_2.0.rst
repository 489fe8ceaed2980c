Release 2.0
===========

Release 2.0 respins release 1.1 for power: the lanes and the window register
rest on native pixels, the tree is built for its routed wires, hold repair
leaves the paths that the scan mux deselects, and spare cells are placed for
metal-only changes. Its final layout (DEF md5
``7a15b072b15a51a150b133377fc70fb2``) was first built at commit c42d6e5 (run
V1). The later commits up to e18e053 changed the shift SDC's hold waiver,
the routed hold margin, checks and documents, and every rebuild gave the same
DEF.

Run R5
------

Run R5 was ``make signoff`` in a clean checkout of commit e18e053 with an
empty build folder, from 13:03 to 14:58 (1 h 55 min, 1 h 41 min of it in
the rtl check). It built release 2.0 to GDS, proved both netlists, rebuilt
release 1.1 from its commit for the frozen check and the pin table, ran the
whole sign-off with ``--release`` and then every own check. It exited with 2
because the sign-off verdict was FAIL. The final DEF is the one of run V1.

.. code-block:: text

    PASS  lock, design, size, structure, bench, equiv, placement, grid,
          macros, antenna, coverage, crossings, parasitics, electrical,
          slack (42 of 42), corners, gatesim (24 of 24), mutants, frozen,
          clocks, constrained, exceptions, sdc, routing, power, ir, lvs,
          drc, rtl, record
    FAIL  goals        6 of 7 items passed, 0 s
            fail clock_skew_ns: 0.5057 (at most 0.2) [open: 0.506 ns at the flops ...]
    SIGNOFF FAIL scaler (not signed off): 30 passed; failed: goals;
          not applicable: rebuilt, levels, faults
    figures: power_mw=88.8486 setup_slack_ns=0.809 hold_slack_ns=0.0798
             clock_skew_ns=0.5057 port_skew_ns=0.2004 synth_cells=92987
             lines 99.79% branches 99.45% mutants 100% control 95%

With ``--release`` the listed skew row counts as a failure, as it should.
The own checks all passed: ``pin_table``, the bench from a random start,
scan shift through 32 chains of 15,922 flops, the four-state check, stage
slack (spread 0.720 ns), TopMetal2, the clock figures and clock-tree walk at
both corners, the floorplan check and the hand-off views with their
read-back.

Extra DRC rules
---------------

A drc run with the kit's extra rules and density
(``signoff/scaler_drc_extra.toml``, patience 16, on a copy of the final DEF
and GDS) started at 12:34 beside the release work, with its memory held to
14 GB a process so that it could not stop the release run. When it was
stopped before landing, after 2 h 32 min:

=========== ==================================================
part        result
=========== ==================================================
main rules  no marker (front, back and wells)
extra1      no marker
extra2      no marker
extra3      no marker
extra5      no marker
density     56 markers, the block-level density rules
extra0      not finished
extra4      not finished
=========== ==================================================

extra0 and extra4 are still unchecked on this layout, as on releases 1.0
and 1.1.

Run V1
------

Run V1 is the sign-off command with ``--only`` on that layout, in two parts
(``build/so_C1`` at c42d6e5 and the ``--record`` run at abb87d4), and the own
checks (``make -k own_checks``) at abb87d4.

.. code-block:: text

    PASS  structure    7 of 7 items passed
    PASS  placement    3 of 3 items passed
    PASS  crossings    6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  frozen       3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  bench        16 of 16 items passed
    PASS  size         2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    OPEN  goals        6 of 7 items passed
            fail clock_skew_ns: 0.5057 (at most 0.2) [open: ...]
    figures: power_mw=88.849 setup_slack_ns=0.80902 hold_slack_ns=0.079824
             synth_cells=92987 wire_length_um=7.6641e+06

The first part failed ``constrained`` twice on the way, once because the
shift mode waived all timing into the scan flops' ``D`` pins (the crossings
were then unbounded in that mode) and once because the waiver also cut hold
on 295 input ports. The waiver now covers hold from registers only, and the
layout did not change.

Every own check passed: the bench from a random start state, scan shift
through all 32 chains (15,922 flops), the four-state check, stage slack
(spread 0.720 ns, limit 1.2), TopMetal2, the clock figures and clock-tree
walk at both corners, the floorplan check and the hand-off views with their
read-back.

=================== ============= =============
figure              release 2.0   release 1.1
=================== ============= =============
power, mW           88.8          114.3
setup slack, ns     +0.809        +0.313
hold slack, ns      +0.080        +0.079
clock skew, ns      0.506         0.366
port skew, ns       0.200         0.249
clock insertion, ns 2.29          2.85
IR drop VDD / VSS   0.61% / 0.38% 0.21% / 0.29%
wire, m             7.66          7.31
utilization routed  66.15%        66.41%
hold cells          2,315         4,195
stage spread, ns    0.720         0.987
=================== ============= =============

The goals of release 2.0 are power at most 102.8 mW (met), setup slack at
least +0.30 ns (met) and clock skew at most 0.20 ns (missed, in
signoff/pending).
