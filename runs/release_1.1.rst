Release run R4
==============

Release 1.1 is release 1.0 with the BLANK ECO (runs/eco_blank.rst). Run R4
is ``make signoff`` on a clean checkout of commit bba82a2, with ``build`` a
link to an empty cache folder, started at 00:21. It synthesizes the release
and the patched copy, builds the 1.0 layout to GDS and the ECO on its routed
database, proves all four equivalences, and then runs each sign-off
configuration whole with ``--release``, each followed by the own checks on
its layout and the hand-off views. The ECO's configuration runs first. The
two runs go one after the other, because the rtl check alone reached 30 GB,
and a first attempt beside other work was stopped by the kernel for want of
memory.

The rebuilt 1.0 layout has the checksum of runs R2 and R3
(``build/pnr/6_final.def``: ``450d6729c1b0b6d936852790e44858ec``), and the
ECO's the one of run E2 (``build/eco/pnr/6_final.def``:
``880646d957f4702935132738b700c493``).

ECO configuration
-----------------

``signoff run signoff/scaler_eco.toml --release`` ran from 00:28 to 02:05,
its rtl check alone taking 92 minutes, and ended in SIGNOFF PASS::

    PASS  rtl          7 of 7 items passed, 5510 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       8 of 8 items passed, 336 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS scaler_eco: 32 passed; not applicable: rebuilt, levels

============ ======= ============ ======= ============ =======
check        items   check        items   check        items
============ ======= ============ ======= ============ =======
lock         2       frozen       5       slack        42
design       14      placement    3       corners      12
bench        16      macros       7       parasitics   3
coverage     3       grid         7       clocks       16
mutants      2       routing      6       electrical   19
gatesim      24      antenna      1       sdc          23
size         2       power        4       constrained  19
equiv        6       ir           2       exceptions   3
rtl          7       drc          3       goals        7
structure    7       lvs          10      faults       8
crossings    6                            record       19
============ ======= ============ ======= ============ =======

The report marks the run as a release. The frozen check allowed the 787
swept cells and nothing else, and the goals include the ECO's bounds on
cells added (989 of at most 1,250), cells moved (0) and nets rerouted (2,986
of at most 3,500). The eight faults planted in the RTL patch were each caught
by the bench, and of the 50 drawn mutants one fell on the new gating
(``'!beat_valid' stuck at 1 in '!beat_valid | blank'``) and was caught by
``+test=host``. The own checks then passed on the ECO's layout: scan shift
through all 32 chains (630 shift cycles), the four-state check on the
patched RTL and the ECO's final netlist, the stage table (spread 0.987 ns),
TopMetal2, the clock figures at both corners, the floorplan check (15,854
flops in chains, none on two clocks) and the hand-off views of release 1.1
with their read-back.

Figures
-------

=============================== ================= =================
figure                          1.0 (R3)          1.1 (R4)
=============================== ================= =================
synthesized cells               92,833            92,789
flops                           15,852            15,854
die                             4.391 mm2, 2:1    unchanged
utilization, routed             66.37%            66.41%
setup slack, slow corner        +0.867 ns         +0.313 ns
hold slack                      +0.080 ns         +0.079 ns
clk skew at the flops           0.371 ns          0.366 ns
port skew                       0.250 ns          0.249 ns
lane stage spread               0.682 ns          0.987 ns
static IR drop                  0.21% VDD,        0.21% VDD,
                                0.29% VSS         0.29% VSS
power, workload, typical        114.1 mW          114.3 mW
wire                            7,249,368 um      7,312,646 um
coverage, lines and branches    99.8%, 99.4%      99.8%, 99.4%
mutants                         30/30, 19/20      30/30, 19/20
bench latency                   10 cycles         10 cycles
=============================== ================= =================

Setup and the stage spread moved with the ECO. The worst path now runs
through the copied cones into ``sd_data`` (stage 8 of the lane table, 0.684
ns), which placement did not optimize as it did the release's own logic.
Both stay inside their limits.

Release 1.0 configuration
-------------------------

``signoff run signoff/scaler.toml --release`` ran from 02:07 to 03:33 on the
same build, its rtl check alone taking 85 minutes, and ended in SIGNOFF
PASS with the release bars::

    PASS  rtl          7 of 7 items passed, 5128 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS scaler: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check has the item count of run R3, and every figure of R3 came out
again, from the setup slack of +0.867 ns to the power of 114.1 mW. The own
checks passed on the 1.0 layout as in R3: scan shift (629 shift cycles),
the four-state check, stage spread 0.682 ns, TopMetal2, the clock figures,
the floorplan check and the hand-off views with their read-back. ``make
signoff`` ended at 03:54 with exit 0, after 3 hours 33 minutes.

Commits after bba82a2
---------------------

Later commits change documents, the tools README, the ECO repair stage's
report, the README picture, the hand-off targets and a drc configuration.
The repair stage now reads the extracted wires through a SPEF. Its table had
timed the routed ECO without wires, and its layout output is byte for byte
the same (rebuilt in the main build: same ECO DEF checksum, and no later
stage ran again). ``make handoff`` now writes release 1.1's views into
``build/handoff`` and ``make handoff_release`` release 1.0's into
``build/handoff_1.0``. In R4 the same sessions wrote them into
``build/eco/handoff`` and ``build/handoff``, and both read-backs pass in the
new folders on the same layouts.

Extra DRC rules
---------------

After R4, ``signoff run signoff/scaler_eco_drc_extra.toml --only drc`` ran
on release 1.1's layout (the same DEF and GDS as R4's) in the main build from
03:58, with a patience of 16 and CI running beside it for its first 25
minutes. It read the GDS with the main rules and the kit's six extra-rule
parts and density:

=================== ============ =========================
part                markers      run time
=================== ============ =========================
front, back, wells  0            done by 04:45
extra1              0            707 s
extra2              0            1,127 s
extra3              0            1,146 s
extra5              0            639 s
density             57           946 s
extra0, extra4      --           not finished after 65 min
=================== ============ =========================

The run was stopped at 05:05, before the session's landing, with extra0 and
extra4 still in their first step and no marker written. They are the same two
parts that did not finish on release 1.0's layout. The density markers are
the block-level misses known from release 1.0 (TopMetal2 left to the chip,
and global metal density under 35%).

Not run or not checked
----------------------

- DRC ran the kit's main rules in both runs. The extra rules are left out,
  as the sign-off command does at a release above 10,000 cells, and density
  is not checked there. The separate run above finished four of the six
  extra-rule parts clean, and extra0 and extra4 are unchecked.
- The SRAM macros are black boxes in DRC and LVS.
- The rtl check compares 948 of its 51,557 points on 20,000 random cycles
  rather than by proof (``u_lane*.s6_*``). ``make eco_equiv`` and ``make
  eco_equiv_final`` prove the whole ECO netlist.
- One control mutant survives in ``lbuf.sv`` (a write enable stuck at 1),
  in release 1.0 logic that the ECO does not touch. It matters only when a
  line buffer is read and written in one cycle, which the fill schedule never
  does (runs/eco_bench.rst).
