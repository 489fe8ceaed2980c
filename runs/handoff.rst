Hand-off views read back
========================

The SDC files that ``make handoff`` handed on were copies of the project's
own, which source the sign-off command's SDC procedures to count the port
budgets from the mean clock arrival. The chip team has no such procedures,
so neither file could be read outside this machine, and nothing read the
other views back either.

Each mode's SDC is now written by ``flow/handoff_sdc.tcl``. It runs the
project's SDC command by command on the routed database with the tree built
(slow and fast Liberty, the hand-off SPEF), applies each command and writes
it out with the budgets resolved to a reference pin, the cells of the
exceptions by name and the project's comments beside them. A new session
(``flow/handoff_check.tcl``) then reads every view back, and the stage table
of ``make stage_slack`` goes into ``build/handoff``. The Liberty views are
now written from the hand-off SDC. On this layout they came out byte for byte
as from the project's SDC, since port budgets do not enter the model.

The run below is on a copy of the current routed database (die 2963.52 x
1481.76 um, 113,251 cells in the hand-off netlist).

============================== ======================== ==============================
figure                         before                   after
============================== ======================== ==============================
SDC files readable without     no (``source`` of the    yes, no ``source`` and no
the sign-off command           sign-off procedures)     procedure calls
views read back                none                     LEF, 3 Liberty, netlist, 2 SDC,
                                                        SPEF
stage table in the views       no                       ``stage_slack.rpt``
``make handoff``               33 s                     44 to 53 s
============================== ======================== ==============================

.. code-block:: text

    scaler.lef         BLOCK 2963.52 x 1481.76 um, 702 signal pins as in the netlist, supply VDD VSS
    scaler_slow.lib    702 pins as in the netlist, 32 scan_out bits without arcs
    scaler.v           113251 cells linked to the kit's views, 6 of them RM_IHPSG13_1P_512x64_c2_bm_bist
    scaler.spef        every loaded net annotated, 24 drivers without load and without parasitics
    scaler_func.sdc    worst slack as from the project's SDC (max slow 0.517, max fast 1.925, min slow 0.223, min fast 0.067 ns)
    scaler_shift.sdc   worst slack as from the project's SDC (max slow 20.463, max fast 25.899, min slow 0.223, min fast 0.067 ns)
    messages           no error, 5 warnings, each of an allowed kind
    handoff_check: PASS

The read-back was seen to fail on two bad copies of the views. In the first,
one net of the netlist (``net19972``) was renamed, so the SPEF names a net
that the netlist lacks. The timer still found the net by its pins and
annotated it, so every slack stayed as it was, and the check failed on the
timer's warning about the name. In the second, the functional SDC named the
request synchronizer ``u_cfg_sync.u_req_sync.meta_q$_DFF_PP0_``, a cell that
does not exist. The worst slacks did not move either, because that bound is
not on the worst path, and the check failed on the lookup and on the two
exceptions left empty. The timer's messages of both runs are kept with the
tools. The ends of the two reports:

.. code-block:: text

    FAIL  5 errors or warnings while reading the views
    handoff_check: FAIL

    FAIL  3 errors or warnings while reading the views
    handoff_check: FAIL

The generator stops in the same way when the project's SDC names a cell that
the routed database lacks (``get_cells u_cfg_sync.u_req_sync.metaq* matches
nothing``), or sources any file other than the sign-off procedures.

As a cross-check outside the flow, OpenSTA 3.1 read the hand-off netlist,
the kit's slow Liberty, each SDC and the SPEF without a warning. Its worst
functional setup slack was 0.5185 ns against 0.517 ns in the flow's timer,
and hold 0.2227 ns in both.

Not checked: the GDS is not read back, the typical corner has no slack
comparison, and the Liberty arcs are not compared with flat timing of the
netlist. Sign-off picks the reference register at each corner in a session
of its own, while the hand-off SDC uses one register picked over the slow and
fast corners together, as the flow does. The slack comparison is against the
project's SDC read that way, not against sign-off. The stage table does not
stop ``make handoff``, so a layout that fails ``make stage_slack`` is still
handed on with its table.
