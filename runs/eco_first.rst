First ECO stage run
===================

The repair on extracted wires used to run at the end of detailed routing, so
every late fix routed the whole block again. It is now a stage of its own,
``make eco``, which reads ``5_2_route.odb`` and writes ``5_3_eco.odb`` for
the fill stage. The stage extracts the routed design with the kit's RC rules,
times both modes at both corners, and runs the router's own repair with the
routed margins (setup 0.2 ns, hold 0.05 ns, slew and load 30%). A round of
that repair places the new and resized cells, reroutes the touched nets
globally and in detail, extracts again and is taken back when it gains
nothing. We kept the command rather than writing the round out, because a
written-out round would lose that take-back and the antenna repair after
rerouting. The stage then compares the database with the one it read, checks
the routing for design-rule and antenna violations and writes
``reports/5_3_eco.rpt``. It fails when either count is above zero. When the
repair has changed nothing, ``5_2_route.odb`` is copied unchanged.

Input and result
----------------

We started from the routed estimate ``5_1_grt.odb`` of the present outline
(md5 ``5e6653b7cc8020ff069fe3247e02c267``) with the synthesized netlist of
the same build, and the flow at commit ffbef6e. ``make detail_route`` routed
it without repair in 62.96 s, with 0 violations and no antenna violation.

The routed design missed hold: the fast corner read 0.042 ns in both modes,
under the 0.05 ns margin, with the GRAM read address output
``gram_rd_addr[3]`` as the worst endpoint, and one pin was over its slew limit. Setup met its margin
everywhere. The repair found 20 slew and 98 load violations at the margins
and three hold endpoints. It added 44 buffers for the limits and 851 for
hold, and its single round was kept. The stage took 56.81 s, and the router
left 0 violations.

=========== ============ =========== =========== ==========
scene       setup before setup after hold before hold after
=========== ============ =========== =========== ==========
slow        0.356        0.354       0.173       0.261
fast        1.882        1.882       0.042       0.097
shift_slow  20.377       20.377      0.141       0.261
shift_fast  25.861       25.861      0.042       0.097
=========== ============ =========== =========== ==========

Slacks are in ns, the worst of each scene on the stage's own extraction.

.. code-block:: text

    Changed: 895 cells added, 0 removed, 69 resized, 328 moved, 2796 nets rerouted.
    over slew                1             0
    over load                0             0
    Under the margins after the ECO: none.
    cells added            895 (sg13g2_buf_1 853, sg13g2_buf_2 33, sg13g2_buf_4 2, sg13g2_dlygate4sd1_1 2, sg13g2_dlygate4sd2_1 4, sg13g2_dlygate4sd3_1 1)
    fillers                276878 before, 275160 after
    router violations      0
    antenna violations     0

Fill (6.04 s) and the final stage (17.69 s) then ran on ``5_3_eco.odb``. The
final report read +0.336 ns setup and +0.100 ns hold at the worst scene, with
no failing endpoint, and the GDS was written. ``make -n gds`` lists the
thirteen steps from the floorplan to the GDS, with
``5_3_eco`` between ``5_2_route`` and ``6_1_fill``.

Nothing to fix, and a failing route
-----------------------------------

Run again on its own output, the stage reported "Nothing to fix: the routed
design meets every margin, so 5_3_eco.odb is 5_2_route.odb." in 32.92 s, and
the database it wrote has the checksum of its input
(``3407500b1b3f10a728bb10ca85d44c37``).

The stage's own check was seen to fail once. We drew a Metal2 obstruction
over the flop ``u_ahb_regs.g_coef[11].value[21]`` in a copy of
``5_3_eco.odb`` and gave it to ``make eco`` in a folder of its own. The
router rerouted 6 nets and left 11 shorts with the obstruction. The stage
wrote its report, stopped with "ECO left 11 router violations and 0 antenna
violations", make ended with an error, and no ``5_3_eco.odb`` was written
(98.01 s).

Left unchecked
--------------

* No sign-off run was made on this build. Every slack above is the flow's
  own extraction.
* Setup repair was not exercised, because the input met setup by 0.156 ns
  over its margin.
* Why hold repair spent 851 buffers on three endpoints under the margin was
  not looked into. Hold rose to 0.097 ns, nearly twice the margin.
* A net counts as rerouted when the length or size of its wire changes. The
  count includes neighbours that the router moved, and would miss a net
  rewired to the same length and size. Pins over limits are counted at the
  limits, not at the margins.
