Release 2.1
===========

Release 2.1 is release 2.0 with its clock tree closed (runs/clock_skew.rst):
clock gates whose flops lie far apart are split into copies by place, the
tree builder puts a cell at least every 600 um, and stage ``5_3_clock``
evens out the routed tree on extracted wires. The RTL, the synthesized
netlist (92,987 cells), the outline, the pins and their order are release
2.0's. Its final layout (DEF md5 ``754f12d451141f1978e0bc676c11975e``) was
first built as run W6, and ``make gds`` at 0bc8bf2 and run R6 built the same
DEF.

Run R6
------

Run R6 was ``make signoff`` in a clean checkout of commit c91d294 with an
empty build folder, from 17:49 to 19:33 on 26 December (1 h 44 min, 1 h 29
min of it in the rtl check). It built release 2.1 to GDS, proved both
netlists, rebuilt release 2.0 from its commit for the frozen check and the
pin table (final DEF md5 ``7a15b072b15a51a150b133377fc70fb2``, the same as
in run R5), ran the whole sign-off with ``--release`` and then every own
check. It exited with 0.

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock, design, size, structure, bench, antenna, placement,
          crossings, equiv, grid, macros, coverage, parasitics, electrical,
          slack (42 of 42), corners (12 of 12), mutants, gatesim (24 of 24),
          frozen, clocks (16 of 16), constrained, exceptions, sdc, routing,
          power, ir, lvs, drc
    PASS  rtl          7 of 7 items passed, 5314 s
            note: not a full proof: 941 of 49589 compare points rest on
                  20000 random cycles (u_lane0.s6_first_part[0][10] ...)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS scaler: 31 passed; not applicable: rebuilt, levels, faults
    figures: power_mw=86.526 setup_slack_ns=0.82344 hold_slack_ns=0.06137
             clock_skew_ns=0.13875 port_skew_ns=0.06394 synth_cells=92987
             lines 99.79% branches 99.45% mutants 100% control 95%

The own checks all passed: ``pin_table`` against release 2.0's DEF, the
bench from a random start, scan shift through 32 chains of 15,922 flops, the
four-state check, stage slack (spread 0.763 ns, limit 1.2), TopMetal2, the
clock figures and clock-tree walk at both corners, ``make clock_skew`` in
both modes at three corners, the floorplan check and the hand-off views with
their read-back.

A first start of the same run at 17:23 lost its sign-off process to the
kernel's out-of-memory killer after the bench check, while CI's clean-clone
run and the extra-rule DRC run shared the machine. R6 was started again from
an empty build with only the DRC run beside it, whose processes were marked
to be killed first.

=================== ============= =============
figure              release 2.1   release 2.0
=================== ============= =============
power, mW           86.5          88.8
clock tree, mW      13.9          16.0
setup slack, ns     +0.823        +0.809
hold slack, ns      +0.061        +0.080
clock skew, ns      0.139         0.506
port skew, ns       0.064         0.200
clock latency, ns   2.53          2.29
IR drop VDD / VSS   0.63% / 0.38% 0.61% / 0.38%
wire, m             7.65          7.66
utilization routed  65.71%        66.15%
hold cells          782           2,315
clock gates         288           153
stage spread, ns    0.763         0.720
=================== ============= =============

The goals of release 2.1 are clock skew at most 0.20 ns, power at most
92.0 mW and setup slack at least +0.30 ns; all three are met, and
signoff/pending is empty. Clock latency is sign-off's ``clock_latency_ns``,
the later of the two clocks' mean arrivals at slow (``hclk``'s in both).

Continuous integration
----------------------

``bash .ci/run`` in a clean clone of c91d294 with an empty ``HOME`` passed in
1,406 s (23 min 26 s), from 17:23, and again in a clean clone of 32589c8
(the release documents) in 1,249 s, from 19:36.

Extra DRC rules
---------------

A drc run with the kit's extra rules and density
(``signoff/scaler_drc_extra.toml`` with ``patience = 64``, on copies of W6's
DEF and GDS, md5 ``754f12d4...`` and ``c8ede269...``, the layout that R6
rebuilt) started at 17:11 beside the release work, with its memory held to
14 GB a process. It ended at 19:49, after 2 h 38 min, with every part
finished:

=========== ==================================================
part        result
=========== ==================================================
main rules  no marker (front, back and wells), done 18:03
extra1      no marker, done 17:28
extra2      no marker, done 17:35
extra3      no marker, done 17:49
extra4      no marker, done 19:30 after 2 h 15 min (unfinished in
            releases 1.1 and 2.0)
extra5      no marker, done 17:47
density     55 block-level markers, done 17:33 (M2Fil.h 21, M3Fil.h
            16, M4Fil.h 10, M5Fil.h 1, AFil.g 1, M1.j to M5.j one
            each, TM2.c 1); release 2.0's run gave 56
extra0      no marker, done 19:49 after 2 h 34 min (unfinished in
            releases 1.1 and 2.0)
=========== ==================================================

Its verdict was SIGNOFF FAIL on ``drc`` (3 of 14 items passed) for the 11
density rules above alone. The block alone fails density because TopMetal2 is left to the chip and the
flow's metal fill does not reach the global densities, as in the earlier
releases.
