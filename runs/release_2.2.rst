Release 2.2
===========

Release 2.2 is release 2.1 with a metal-only ECO that refuses transfers to
unmapped offsets and writes to ``STATUS`` with the two-cycle ERROR response
(runs/eco_unmapped.rst). Release 2.1's sources and flow are unchanged, so the
main flow still builds its final DEF (md5
``754f12d451141f1978e0bc676c11975e``), and the ECO's stages build release
2.2's on it (md5 ``a052494e6d4188134e316d9506cf9caa``). Both DEFs were first
built in the main build (runs R6 and E4) and came out byte for byte again in
run R7.

Run R7
------

Run R7 was ``make signoff`` in a clean checkout of commit 6418673 with an
empty build folder, from 22:19 on 26 December to 00:25 on 27 December (2 h 5 min, 1 h 39 min of
it in the rtl check).
It built release 2.1 to GDS and proved both of its netlists, rebuilt release
2.0 from its commit for the pin table (final DEF md5
``7a15b072b15a51a150b133377fc70fb2``, as in run R5), found release 2.1's
final DEF equal to run R6's and therefore left release 2.1's own sign-off run
out, as the make target says it does:

.. code-block:: text

    signoff: release 2.1's final DEF is run R6's (754f12d451141f1978e0bc676c11975e), so its own sign-off run is left out

It then built the ECO, proved the patched RTL equal to its synthesis and the
ECO's final netlist equal to that synthesis (``make eco_equiv
eco_equiv_final``, both EQUIVALENT), ran the ECO configuration's whole
sign-off with ``--release``, and every own check on the ECO's layout.
The sign-off run ended in SIGNOFF PASS with ``--release``, every own check
passed, and ``make signoff`` exited with 0.

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock, design, size, structure, bench (16 of 16), antenna,
          placement, crossings, equiv (6 of 6), grid, macros, parasitics,
          electrical (19 of 19), slack (42 of 42), corners (12 of 12),
          mutants, gatesim (24 of 24), coverage, exceptions, constrained,
          clocks (16 of 16), sdc, power, routing (6 of 6), ir, lvs, drc
    PASS  frozen       15 of 15 items passed, 460 s
    PASS  rtl          7 of 7 items passed, 5928 s
            note: not a full proof: 942 of 49589 compare points rest on
                  20000 random cycles (u_lane0.s6_first_part[0][10] ...)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       8 of 8 items passed, 448 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS scaler_eco: 32 passed; not applicable: rebuilt, levels

The goals, from the sign-off report:

======================= ============ ================ ============
figure                  release 2.2  bound            release 2.1
======================= ============ ================ ============
clock skew (slow)       0.139 ns     at most 0.20 ns  0.139 ns
power                   86.53 mW     at most 92.0 mW  86.53 mW
setup slack (slow)      +0.823 ns    at least +0.30   +0.823 ns
hold slack (fast)       +0.061 ns                     +0.061 ns
port skew (worst)       0.064 ns                      0.064 ns
cells added, removed,   0            at most 0        
resized, moved
nets rerouted           18           at most 24       
IR drop VDD / VSS       0.63% /      at most 3%       0.63% /
                        0.38%                         0.38%
wire                    7.656 m,     0 violations     7.654 m
                        0 violations
coverage, lines and     99.8% /                       99.8% /
branches                99.5%                         99.4%
mutants, all and        100% / 95%                    100% / 95%
control
======================= ============ ================ ============

The own checks on the ECO's layout in the same run: ``make bench_random_start``
on the patched design (12 runs pass), ``make scan_shift`` on the ECO's
netlist (32 chains, 632 shift cycles, chains unchanged), ``make xcheck``,
``make stage_slack`` (spread 0.765 ns against 0.763 in release 2.1),
``make tm2_check``, ``make layout_figures``, ``make clock_tree``, ``make
clock_skew`` (0.1372 ns at slow, 0.0960 typical, 0.0891 fast), ``make
floorplan_check`` and ``make handoff`` with the mask list (6 of 40 layers
differ, all within Metal1 to Metal3 and their vias) and the read-back of the
views. All passed.

CI
--

``bash .ci/run`` on a clean clone with an empty ``HOME``, which runs ``make
ci``: the source checks of both configurations (``ci_function``,
``eco_function``, ``bench_random_start``) beside the layout chain, which ends
with the ECO's stage and its frozen check. A first clone of 174171d failed
after 239 s, because the floorplan check had started before synthesis in
the two-job run; each list now keeps its order (9921dcd). The clone of
9921dcd passed in 1,197 s, against release 2.1's 1,249 to 1,406 s. The clone of 7a3800e, the
commit that records run R7, passed in 1,428 s with ``HOME`` unset. A short
sign-off run in the main build shared the machine for the first minutes of
it. Later commits change documents only.

What was not run
----------------

* Release 2.1's own sign-off run, left out since its final DEF is run R6's.
* The kit's extra DRC rules on release 2.2's layout. Release 2.1's layout
  passed them apart from density, and release 2.2 changes only Metal2,
  Via1, Via2 and Metal3.
* The 18th net that sign-off counts as rerouted was not identified (17 nets
  differ in the DEF).
