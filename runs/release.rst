Release runs R2 and R3
======================

Each release run is ``make signoff`` on a clean checkout, with ``build`` a
link to an empty cache folder. It synthesizes, builds the layout to GDS
(ECO stage included), proves both equivalences, runs the whole sign-off
command and then the project's own checks and the hand-off views. Both runs
built the layout of build O2 (``runs/outline.rst``): the routed DEF of each
has the same checksum as O2's (450d6729c1b0b6d936852790e44858ec).

R2, commit 4e6e691
------------------

The sign-off command passed 29 checks and failed ``record``::

    fail listed: 6 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, power_mw, timed_endpoints and 1 more

The figures of ``runs/signoff.csv`` had been recorded on O2 by a run of
five groups (size, placement, slack, bench, goals), and a whole run also
measures power, wire length and the constraint counts. The eleven figures
that were recorded all matched exactly. We recorded again on R2's own build
with every group that gives a figure (``--record --only
size,placement,slack,bench,goals,power,routing,constrained,exceptions,sdc``),
which wrote 17 figures, and committed them as f012ada. Every own check and
the hand-off read-back passed on R2.

R2's own checks also showed that the ECO stage ran again when ``make
-k own_checks`` started, because its unchanged copy of the routed database
kept the older file date. That run changed nothing, and commit 886ba97
dates the copy.

R3, commit f012ada
------------------

The sign-off command passed every check that applies, 30 of 30, and the
run ended in SIGNOFF PASS after 90 minutes (18:40 to 20:10). The rtl check
took 83 of them::

    PASS  rtl          7 of 7 items passed, 4981 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS scaler: 30 passed; not applicable: frozen, rebuilt, levels, faults

============ ======= ============ ======= ============ =======
check        items   check        items   check        items
============ ======= ============ ======= ============ =======
lock         2       placement    3       slack        42
design       14      macros       7       corners      12
bench        16      grid         7       parasitics   3
coverage     3       routing      6       clocks       16
mutants      2       antenna      1       electrical   19
gatesim      24      power        4       sdc          23
size         2       ir           2       constrained  19
equiv        6       drc          3       exceptions   3
rtl          7       lvs          10      goals        4
structure    7       crossings    6       record       19
============ ======= ============ ======= ============ =======

Every item of each check passed. frozen, rebuilt, levels and faults have
nothing to judge in this design. The own checks then passed on the same
build: scan shift through all 32 chains (629 shift cycles), the four-state
check on the RTL and the final netlist, stage slack (spread 0.682 ns),
TopMetal2, the clock figures at both corners, the floorplan check and the
hand-off views with their read-back. ``make signoff`` ended with exit 0.

Figures
-------

=============================== ================================
figure                          R2 and R3
=============================== ================================
synthesized cells               92,833 (15,852 flops)
die                             2963.52 x 1481.76 um = 4.391 mm2
utilization                     62.00% as placed, 66.37% routed
setup slack, slow corner        +0.867 ns (stage 4, lane 2)
hold slack                      +0.080 ns (shift mode, fast corner)
clk skew at the flops           0.371 ns (sign-off clocks)
port skew                       0.250 ns
lane stage spread               0.682 ns
static IR drop                  0.21% VDD, 0.29% VSS
power, workload, typical        114.1 mW
wire                            7,249,368 um, 872,869 vias
bench latency                   10 cycles (RTL, synthesized and
                                final netlists)
=============================== ================================

Not run or not checked
----------------------

- DRC ran the kit's main rules. The extra rules are left out, as the
  sign-off command does at a release above 10,000 cells. A drc run with the extra rules
  and density on the same layout (``signoff run
  signoff/scaler_drc_extra.toml --only drc``) passed the main rules again and
  finished four of the six extra-rule parts (``extra1``, ``extra2``,
  ``extra3``, ``extra5``) with no marker. The parts ``extra0`` and
  ``extra4`` had not finished after 58 minutes in a first attempt (stopped
  to leave memory to R2) nor after an hour in a second one beside R3, so
  they are unchecked.
- Density was not checked in the release runs. A trial on O2 (the same
  layout) failed the global rules (Activ and Metal1 to Metal5 under 35%,
  TopMetal2 under 25%) and the Metal2 to Metal5 coverage of 800 um windows
  (50 windows). TopMetal2 is left to the chip by the requirements, so TM2.c
  cannot pass on the block alone, and the flow's metal fill does not reach
  35% on Metal1 to Metal5. Global density is judged on the chip's GDS after
  its fill.
- The SRAM macros are black boxes in DRC and LVS.
- The rtl check compares 947 of its 51,551 points on 20,000 random cycles
  rather than by proof (``u_lane*.s6_*``). ``make equiv`` and ``make
  equiv_final`` prove the whole netlist.
