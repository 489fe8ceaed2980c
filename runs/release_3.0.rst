Release 3.0
===========

Release 3.0 is the 7.0 ns speed grade of release 2.2. ``clk`` runs at
142.9 MHz, so four pixels a cycle give 571 Mpixel/s. Function, pins and
their order, outline, register map and the 10-cycle latency are release
2.2's, with release 2.2's ERROR responses now in the RTL
(runs/speed_baseline.rst, runs/speed_closure.rst).

Run R8
------

Run R8 was ``make signoff`` in a clean checkout of commit 00c625e with an
empty build folder, from 03:26 to 05:51 on 27 December (2 h 25 min, 1 h 51 min
of it in the rtl check). It synthesized the RTL at 7.0 ns and laid it out to
GDS, with a final DEF of md5 ``8ee2bf09411ffb64ec23791328346a21``, the same
as run F3 in the main build. It proved both netlists (``make equiv
equiv_final``, both EQUIVALENT), rebuilt release 2.0 from its commit for the
pin table (``7a15b072b15a51a150b133377fc70fb2``, as in run R5), and rebuilt
release 2.2 from commit 6418673 with both of its final DEFs as in runs R6 and
R7:

.. code-block:: text

    release 2.0: build/pnr/6_final.def has md5 7a15b072b15a51a150b133377fc70fb2 as expected
    pin_table: PASS
    release 2.2: build/pnr/6_final.def has md5 754f12d451141f1978e0bc676c11975e as expected
    release 2.2: build/eco/pnr/6_final.def has md5 a052494e6d4188134e316d9506cf9caa as expected

The sign-off run with ``--release`` passed every check but one. The faults
check failed on five of its eight faults, and in each the bench's build
stopped at Verilator's precompiled header in the fault's copy of the project.
The disk was nearly full, with 3.4 GB free after the run, since the main
build folder, two experiment trees, the clean-clone CI tree and two earlier
release trees lay on it beside the release tree. The compile log holds only
the make error, so the full disk is the cause by inference, and the same
faults passed once space was freed (run S5).

.. code-block:: text

    PASS  lock, design, size, structure, bench (16 of 16), antenna, placement, crossings,
          equiv (6 of 6), grid, macros, coverage, parasitics, electrical (19 of 19), mutants,
          slack (42 of 42), corners (12 of 12), gatesim (24 of 24), frozen, power, exceptions,
          constrained, clocks (16 of 16), sdc, routing, ir, lvs, drc
    PASS  rtl          7 of 7 items passed, 6668 s
            note: not a full proof: 943 of 49589 compare points rest on 20000 random cycles
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    FAIL  faults       3 of 8 items passed, 270 s
            fail unmapped_edge_31_32: no item of bench went from pass to fail (error run: make exited
                 with 2: make[2]: *** [.../verilated.mk:295: Vbench__pch.h.fast.gch] Error 1; ...)
            (the same for unmapped_edge_15_16, _1023, _127_128 and _63_64)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL scaler (not signed off): 31 passed; failed: faults; not applicable: rebuilt, levels

Run S5 freed 58 GB by deleting the experiment, CI and earlier release trees
and ran the faults check alone on run R8's build, which caught all eight:

.. code-block:: text

    PASS  faults       8 of 8 items passed, 508 s
    SIGNOFF PARTIAL scaler (not signed off): 1 passed; not run: lock, design, bench, ...

So every check of sign-off has passed on release 3.0's layout, but not in one
run, and release 3.0 is not signed off. Run R9, the whole sign-off run with
``--release`` again on run R8's build, started at 05:57 and had passed 22
checks when it was stopped at 06:14 in its rtl check, which took 1 h 51 min
in R8 and could not have ended before this work landed. ``make signoff`` now checks that the build folder
has at least 40 GB free (``SIGNOFF_MIN_FREE_GB``) before the sign-off run
starts, and fails at once otherwise; it was seen to fail with the bound set
above the free space.

Every own check passed (``make -k own_checks``): the bench from a random
start state, scan shift through all 32 chains, the four-state check, stage
slack, TopMetal2, the layout figures, the clock tree, clock skew in both
modes at three corners, the floorplan check and the hand-off views with
their read-back.  ``make signoff`` exited
with 2, because the sign-off run failed.

Figures
-------

=========================== ================ ================ ================
figure                      release 3.0      bound            release 2.2
=========================== ================ ================ ================
period                      7.0 ns           7.0 ns           8.0 ns
setup slack (slow)          +0.421 ns        at least 0       +0.823 ns
hold slack                  +0.043 ns        at least 0       +0.061 ns
throughput                  571.43 Mpixel/s  at least 570     500 Mpixel/s
latency                     10 cycles        at most 13       10 cycles
clock skew (slow)           0.143 ns         at most 0.20 ns  0.139 ns
port registers from mean    0.093 ns         0.140 ns (2%)    0.064 ns
power                       100.3 mW         at most 105.0    86.5 mW
die area                    4.391 mm2        4.25 to 4.60     4.391 mm2
wire                        7.67 m           --               7.66 m
IR drop, VDD / VSS          0.24% / 0.26%    at most 3%       0.63% / 0.38%
hold cells                  548              at most 782      782
stage spread                0.943 ns         at most 1.2 ns   0.765 ns
=========================== ================ ================ ================

The own clock skew check read 0.146 ns at slow, 0.130 ns typical and
0.139 ns fast in the function mode, and the same in the shift mode. The
synthesized netlist fills 62.20% of the fixed core against the bound of
63.0%, and the routed layout 66.48%.

Continuous integration
----------------------

``bash .ci/run`` on a clean clone of commit 24c6a8f, with HOME unset, passed
in 1,377 s, and on a clean clone of commit 58b9314 (the disk check and the
R8 record included) in 1,538 s. The later commits change the final stage's access check only in
how it reads the router's messages (the final DEF is the same), add the disk
check ahead of ``make signoff``'s sign-off run, and change documents.

Not run or open
---------------

* The kit's extra DRC rules were not run (``[decks] extra_rules = false``).
* The four-state check runs ``clk`` at 8 ns in its own testbench. It uses
  zero-delay models, so the period only sets how ``clk`` and ``hclk``
  interleave. A copy at 7.0 ns also passed on the RTL and the final netlist
  (5,937 ``clk`` and 2,072 ``hclk`` cycles), but the committed check keeps
  8 ns. The scan shift check runs both clocks at the shift mode's 40 ns,
  which release 3.0 keeps.
* The rtl check compares 943 of its 49,589 points on 20,000 random cycles
  rather than by proof. ``make equiv equiv_final`` prove the whole netlist.
* Release 3.0 is not signed off until one whole run gives SIGNOFF PASS
  (run R9 or a new ``make signoff``).
