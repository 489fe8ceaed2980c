BLANK ECO on the routed release 1.0
===================================

Release 1.1 adds ``CTRL.BLANK`` (interface specification, Registers). The
release 1.0 sources stay as they are, so ``make`` still rebuilds the 1.0
layout, and the change stands as patches in ``eco/`` that ``make eco_src``
applies to a copy under ``build/eco/src``. The ECO then works on the routed
and repaired 1.0 database (``build/pnr/5_3_eco.odb``, before metal fill) in a
folder of its own, ``build/eco/pnr``. Run E2 below is ``make eco_layout`` in
the main build at commit 2130fe7, and S2 is the ``--record`` run of the ECO's
sign-off configuration on that layout. The same content was then rebuilt from
a clean checkout in the release run (runs/release_1.1.rst).

How the patch is made
---------------------

The patched RTL is synthesized with the release's script (``make
eco_synth``, 92,789 cells). Synthesis restructures far more than the change:
comparing every register's input cone by structure, 8,041 registers of the new
netlist differ from the 1.0 netlist, although only four groups of registers
change function. So the ECO does not diff netlists. ``eco/blank_registers.txt``
names the registers whose next state the patch changes, and ``eco/cones.py``
takes their input cones from the new netlist. Each net in a cone is matched by
structure against the routed netlist, looking through buffers and hold cells
and ignoring drive strength and the order of like pins. A matched net is
reused, and only the rest is copied. The final equivalence proof shows that
the list is complete. With ``hrdata[1]`` left out of the list, the ECO still
built and routed, and ``make eco_equiv_final`` failed with NOT-EQUIVALENT,
naming that register (tools/logs/eco_equiv_final_missing_register.txt).

==================================== =====================================
registers changed                    123: ``ctrl_blank`` and ``blank`` added,
                                     ``hrdata[1]``, ``sd_data[119:0]``
cone cells copied                    973
routed nets reused                   623
dead cells swept                     787
added flops' scan                    each ahead of a register of its clock:
                                     ``u_ahb_regs.ctrl_enable`` (hclk chain)
                                     and ``u_cfg_sync.edge_shift[0]`` (clk)
==================================== =====================================

``eco/patch.tcl`` (stage 7_1_patch) creates the cells and nets, rewires the
changed registers' data pins, sweeps the gates that are left without a load,
stitches the added flops, and starts each new cell at the mean place of the
cells it connects to. The filler cells are taken out and every cell of the
release is locked, so only new cells are legalized. Synthesis sized the copied
cones for short wires, and the blank bit fans out to 120 pixel bits, so the
stage repairs slew, load and setup on placement estimates (setup margin
0.4 ns). Only new cells and new buffers can change there. That repair found 45
fanout, 3 slew and 2 load violations and 28 late endpoints. It inserted 57
buffers and, in its setup pass, removed 109 copied buffers, inserted 73 and
resized 281 new cells. The stage then refills the rows and routes the touched
nets globally as one incremental update. 74 cells found no free site within
12 rows (the furthest moved 116.5 um), all of them in the crowded rows beside
the ``sd_data`` flops at the south edge.

``eco/route.tcl`` (7_2_route) routes the touched nets in detail. The router
loads the sound wires and routes the rest, with 0 violations and no antenna
violation, in 14 s. ``eco/repair.tcl`` (7_3_repair) extracts the routed ECO
and repairs it with the release's margins (setup 0.2 ns, hold 0.05 ns), with
the release's cells still locked. It then frees them and writes
``5_3_eco.odb`` in the ECO's folder, so that the release's ``flow/fill.tcl``
and ``flow/final.tcl`` run on it unchanged. The whole ECO took 1 min 50 s.

=========== ============ ===========
7_3_repair  setup        hold
=========== ============ ===========
slow        0.783        0.273
fast        1.963        0.081
shift_slow  21.591       0.253
shift_fast  26.465       0.079
=========== ============ ===========

The routed ECO met every margin on extracted wires, and the repair changed
nothing. The first version of the stage's report read timing without the
extracted wires (the timer takes them only through a SPEF) and showed hold
misses of up to 0.43 ns that were not there. With the SPEF read, the report
gives the table above and the ECO's DEF kept its checksum
(``880646d957f4702935132738b700c493``).

What changed
------------

The sign-off command's frozen check compares the ECO's final DEF with the
release's (``build/pnr/6_final.def``). Pins, pin order and outline are
unchanged, and placement passes with the 787 swept cells as its exceptions
(signoff/scaler_eco_frozen.toml, written by ``eco/frozen_list.py``; ``make
eco_frozen_list`` fails when it differs from the ECO as built, and was seen to
fail with one name taken out). Run S2:

================ ======= =====
figure           ECO     goal
================ ======= =====
cells added      989     1,250
cells removed    787     --
cells resized    0       --
cells moved      0       0
nets rerouted    2,986   3,500
================ ======= =====

The goals come from the patch's size: the 975 cells of the copied cones and
added flops with a quarter more for repair, no moved cell, and twice the 1,760
nets that the patch touched.

================ ================ ==============
figure           release 1.0 (R3) ECO (S2)
================ ================ ==============
setup, slow      +0.867 ns        +0.313 ns
hold             +0.080 ns        +0.079 ns
power            114.1 mW         114.3 mW
wire             7.25 m           7.31 m
cells            92,833 (synth)   92,789 (synth)
================ ================ ==============

The ECO's worst setup path runs from lane 1's last stage through 21 copied
cells into ``sd_data[48]``. Its last three cells, from the sign-off slack
check of run R4 (slow corner; fanout, load in fF, slew, delay, time)::

    1   90.1372    1.2403    1.4267    7.8399 ^ eco__087090_/X (sg13g2_xor2_1)
    1   27.8484    0.5280    0.7470    8.5869 v eco__106138_/Y (sg13g2_a22oi_1)
    1   67.2208    0.4868    0.6230    9.2099 ^ eco__106139_/Y (sg13g2_inv_1)
                                        0.3133   slack (MET)

The copied cones are placed by their connections and not by timing, so a
small gate can end up driving the long wire down to the output flops at the
south edge, as the ``xor2_1`` above does with 90 fF and a 1.24 ns slew. The
repair stages did not see it as a miss, because their extraction reads this
path 0.47 ns better than sign-off's. It meets timing, and a later ECO round
could upsize those drivers if the margin is wanted back.

Checks on the ECO
-----------------

Both proofs pass: the patched RTL against its netlist (``make eco_equiv``)
and the ECO's final netlist against that netlist (``make eco_equiv_final``).
``make eco_own_checks`` passed: the scan shift through all 32 chains, the
four-state check, the stage table, TopMetal2, the clock figures,
``floorplan_check`` on the final layout (every one of the 15,854 flops in a
chain, each chain on one clock) and the hand-off views with their read-back.
The first ``floorplan_check`` on a routed layout failed because it did not
follow chains through hold cells. It now does.

Not checked
-----------

* Timing of the added flops' clock branches was not balanced by hand. The
  flops hang on existing gated clock nets.
* The kit's extra DRC rules and density (as for release 1.0).
