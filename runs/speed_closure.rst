Speed grade closure at 7.0 ns
=============================

The baseline F0 (runs/speed_baseline.rst) met 7.0 ns after the flow's
routed repair, with +0.181 ns of setup at sign-off. Its margin lay in two
classes, the GRAM read capture (+0.237 ns) and the SRAM read (+0.184 ns),
and both came from where the capture flops were placed. The baseline also
left 3,640 hold cells, against 782 in release 2.1, and a port register
0.277 ns from the port registers' mean. Three runs took these up. F1 and F2
ran in work trees of their own, F3 in the main build at commit be3e95a.

F1: capture flops behind their pins
-----------------------------------

Placement had pulled 114 of the 120 GRAM capture flops into the lane band,
and the SRAMs' read data flops up to 732 um from the macros' pins. Both kinds
of flop are now placed before global placement in the rows next to their
pins, at each pin's x, and held there while the rest is placed
(``flow/capture_place.tcl``, four rows a group, ``CAPTURE_ROWS``). The SRAM
clock advance went from 1.2 to 1.4 ns (``SRAM_CLOCK_ADVANCE``), since the
macro's read takes 6.4 to 6.6 ns at the slow corner and the address and
write data had 2.0 ns to spare.

.. code-block:: text

    capture: gram_rd_data, 120 flops in 4 rows, at most 155.3 um from their pins across
    capture: u_lb0.u_sram.u_macro, 60 flops in 4 rows, at most 0.5 um from their pins across

Worst slack at placement rose from +0.040 to +0.977 ns, on the routed
database before the routed repair from -0.266 to +0.124 ns, and at sign-off
from +0.181 to +0.431 ns. The SRAM read went to +1.006 ns. The GRAM capture
path now carries a hold cell (0.36 ns), because the short wire from the pin
no longer covers the clock's spread at the fast corner, and it still leads
at +0.432 ns.

The routed repair still ran, because its setup margin is 0.35 ns, and its
hold step padded 1,357 endpoints that met the 0.03 ns hold margin with
1,519 buffers, so the hold cells rose to 2,066.

F2: no padding in the routed repair
-----------------------------------

The routed repair now mends hold only at endpoints that miss its margin
(``flow/eco.tcl``). Run again on F1's routed database, it added 63 cells in
place of 1,582. Setup after the repair stayed at +0.432 ns and hold at the
fast corner read +0.045 ns in the flow. The layout holds 547 hold cells.

F3: the release flow
--------------------

F3 is the main flow with F2's changes and the routing of each spare island's
unconnected pins on a net of its own, which the final stage removes, so
that every spare pin keeps an access point. The final stage's access check
found 0 spare pins without one.

Before the routed repair the worst endpoint was the head clock gate's enable
in the host formatter (-0.328 ns). The enable is a gate of ``host_valid`` and
drives every copy of the split gate, and its ``sg13g2_a21oi_2`` took
1.713 ns. The routed repair buffered it, and the host formatter's worst
endpoint is +0.820 ns on the final layout.

=========================== =========== =========== =========== ===========
figure                      F0          F1          F2          F3
=========================== =========== =========== =========== ===========
placement worst, ns         +0.040      +0.977      (F1)        +0.977
routed before repair, ns    -0.266      +0.124      (F1)        -0.328
sign-off setup, ns          +0.181      +0.431      --          +0.421
sign-off hold, ns           +0.039      +0.070      --          +0.043
GRAM read capture, ns       +0.237      +0.432      +0.432      +0.422
GRAM outputs, ns            +0.563      +0.417      --          +0.736
SRAM read, ns               +0.184      +1.006      --          +1.026
stage spread, ns            0.640       1.114       --          0.943
port register skew, ns      0.277       0.082       --          0.093
hold cells                  3,640       2,066       547         548
cells added by the          1,417       1,582       63          16
routed repair
design area, um2            2,858,210   2,843,556   2,832,475   2,833,772
=========================== =========== =========== =========== ===========

Sign-off figures are ``signoff run --only slack,electrical,clocks`` on each
layout (F2 was not run), class and stage figures ``make endpoint_classes``
and ``make stage_slack``, and the port register skew is the worst of
sign-off's clocks items at the three corners. "(F1)" marks a stage that F2
took from F1.

In F1, stage 1 (the SRAM capture flops to the window register) lost 0.1 ns
to the longer wire behind the flops, and the stage spread rose to 1.114 ns
against the limit of 1.2. In F3 it is 0.943 ns, with stage 2 the tightest
(+0.692 ns) and stage 8 the loosest (+1.635 ns). The GRAM outputs read
+0.417 ns in F1 with three hold buffers on the worst path and +0.736 ns in
F3 with one.

No register was retimed or cloned, and no pipeline stage was added.

Settings changed
----------------

============================== ============== ==============================================
setting                        value          reason
============================== ============== ==============================================
``SRAM_CLOCK_ADVANCE``         1.2 to 1.4 ns  the SRAM read takes 6.4 to 6.6 ns at slow;
                                              its inputs had 2.0 ns to spare
``CAPTURE_ROWS``               4 (new)        rows that take the GRAM and SRAM capture
                                              flops next to the pin edge
routed repair's hold step      only misses    ``-hold_missed_only`` in ``flow/eco.tcl``: no
                                              padding of ends that meet the margin, which
                                              cost 1,519 buffers in F1
``FLOORPLAN_MAX_UTILIZATION``  63.0 (new)     the floorplan check's bound on the fixed core
============================== ============== ==============================================

Run S4 then ran every sign-off check but rtl on F3's layout with
``--record``, and renewed runs/signoff.csv from it:

.. code-block:: text

    PASS  lock, design, size, structure, bench (16 of 16), coverage, crossings, gatesim (24 of 24),
          mutants, macros, corners (12 of 12), slack (42 of 42), power, constrained, clocks (16 of 16),
          exceptions, routing, sdc, ir, equiv, placement, grid, antenna, frozen, lvs, drc, electrical,
          faults (8 of 8)
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_pixels_per_cycle=4 bench_latency_cycles=10 bench_cycles=9937 synth_cells=93338
             die_area_um2=4.3912e+06 core_area_um2=4.2626e+06 cell_area_um2=1.9332e+06
             wire_length_um=7.6683e+06 power_mw=100.3 period_ns=7 setup_slack_ns=0.42058
             hold_slack_ns=0.043415 throughput_mpixel_s=571.43
    SIGNOFF PARTIAL scaler (not signed off): 30 passed; not applicable: rebuilt, levels, record; not run: rtl

The goals were throughput 571.43 Mpixel/s (at least 570), latency 10 cycles
(at most 13), die area 4.391 mm2 (4.25 to 4.60), clock skew 0.143 ns (at
most 0.20) and power 100.3 mW (at most 105.0). Every own check passed on
the same layout (``make -k own_checks``, 150 s).
