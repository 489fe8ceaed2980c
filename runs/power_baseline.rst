Power of release 1.1
====================

Release 1.1 draws 114.3 mW on the sign-off workload (the testbench's
``+test=workload`` run, 79.3 us at 125 MHz, typical corner, activity from the
routed netlist's own simulation). We rebuilt its layout from its commit with
``make release_1.1`` (final DEF md5 ``880646d957f4702935132738b700c493``, the
same as run R4's) and ran ``make power_baseline``, which runs the sign-off
power check on that layout and groups its instance table with
``scripts/power/power_groups.py``. The rebuilt table is identical, line for
line, to the one of run R4.

By cell kind
------------

Flops are the scan flops and the six line-buffer SRAMs' capture flops among
them. The clock tree is every cell that the tree builder placed, the two
``hclk`` root cells and four delay cells included. Hold cells are the cells
that hold repair placed (named ``hold*``), and everything else that draws
power is combinational logic, repair buffers among it.

.. code-block:: text

    ================================ ====== =========
    group                            1.1 mW 1.1 cells
    ================================ ====== =========
    flip-flops                       61.4   15,854
    clock tree buffers and inverters 18.3   3,745
    combinational logic              23.5   87,944
    SRAMs                            9.6    6
    hold cells                       1.2    4,195
    clock gates                      0.3    152
    total                            114.3
    ================================ ====== =========
    

Internal power is 76.2 mW, switching 38.0 mW and leakage 0.03 mW.

By unit, flops only
-------------------

The synthesized logic is flat and its gates carry no unit in their names, so
only the flops (and clock gates) are counted by unit.

.. code-block:: text

    unit          1.1 flop mW 1.1 uW a flop
    ============= =========== =============
    u_ahb_regs    0.15        0.08
    u_cfg_sync    0.03        0.02
    u_fetch_sched 3.62        2.68
    u_gram_if     0.92        3.17
    u_host_fmt    1.29        2.40
    u_lane0       10.81       5.68
    u_lane1       10.55       5.54
    u_lane2       10.62       5.58
    u_lane3       10.49       5.51
    u_lb0         0.19        3.14
    u_lb1         0.28        4.62
    u_lb2         0.35        5.70
    u_lb3         0.38        6.29
    u_lb4         0.39        6.36
    u_lb5         0.27        4.40
    u_lbuf_ctrl   1.83        2.42
    u_out_merge   0.99        8.12
    u_reset_sync  0.01        5.52
    u_window      8.26        6.93
    ============= =========== =============

Each lane's 1,904 flops take 5.5 to 5.7 uW each and the window's 1,192 take
6.9 uW, against 0.02 to 0.08 uW for the configuration flops of
``u_ahb_regs`` and ``u_cfg_sync``, which are gated and hardly ever load. Most
of the power is flops that are clocked on every beat and the tree that clocks
them.

Budget for release 2.0
----------------------

Release 2.0 must draw at most 102.8 mW on the same run and window, 11.5 mW
less. In the workload's activity, a beat is valid in 65.4% of the cycles
(``beat_valid``) and a pixel is native in 23.6% (``nat_sel``), so 36.1% of
the beats are taken from native regions. The levers, with what each was
budgeted before the RTL change:

==================================== ========= ==============================
lever                                budget mW basis
==================================== ========= ==============================
lanes run only on scaled pixels      -15.3     36.1% of 42.5 mW of lane flops
window register on scaled beats      -2.0      36.1% of its 800 beat flops
clock tree for the routed wires      -2.0      fewer cells and less wire
hold cells where they are needed     -0.5      about half of 1.2 mW
==================================== ========= ==============================

The lane figure leaves out the lanes' logic and the tree below their clock
gates, which also rest on native beats. A fully scaled frame gains nothing
from the first two levers. The outcome of each lever is in the lever records
of release 2.0.
