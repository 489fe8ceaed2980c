ECO of release 1.1
==================

Release 1.1 adds ``CTRL.BLANK`` to the signed-off release 1.0 without
touching its sources. ``rtl/``, ``model/``, ``tb/`` and ``design.json`` stay
at release 1.0, so ``make gds`` still rebuilds the 1.0 layout bit for bit.
The change lives here.

=========================== =====================================================
file                        use
=========================== =====================================================
``blank_rtl.patch``         RTL, functional SDC and design list of release 1.1
``blank_bench.patch``       reference model and testbench of release 1.1
``faults/``                 bugs planted in the RTL patch, which the bench must
                            catch (``[[fault]]`` in the ECO's configuration)
``blank_registers.txt``     registers whose next state the patch changes
``cones.py``                their input cones from the resynthesized netlist,
                            matched against the routed netlist
``patch.tcl``               copies the cones, sweeps dead gates, scans the added
                            flops, legalizes and repairs the new cells with the
                            release's cells locked, routes globally
``route.tcl``               detailed routing of the touched nets
``repair.tcl``              repair on extracted wires, then the release's cells
                            are freed
``frozen_list.py``          writes ``signoff/scaler_eco_frozen.toml``, the
                            frozen check's list of swept cells
=========================== =====================================================

``make eco_src`` copies the 1.0 sources to ``build/eco/src`` and applies the
patches in name order. ``make eco_layout`` synthesizes the copy and runs the
stages on ``build/pnr/5_3_eco.odb`` into ``build/eco/pnr``. From
``5_3_eco.odb`` on, the release's own fill and final scripts run there
unchanged, so the ECO's layout is ``build/eco/pnr/6_final.*``. ``make
signoff_eco`` runs the ECO's sign-off configuration, ``signoff/scaler_eco.toml``,
and the own checks on that layout. The record of the ECO is
runs/eco_blank.rst.
