Lever 1: lanes and window register on scaled beats
==================================================

The RTL change of release 2.0 gates each lane's first stage on its own pixel
being scaled, with a flag that the scheduler registers in its stage C, and
loads the window register only on beats with a scaled pixel (specification,
section "Lanes"). The window's word history still loads on every beat.

Run G1 built the RTL of 8c04fae with release 1.1's flow settings
(``make gds``, margins 0.2 ns setup and 0.1 ns hold, tree as before) and ran
``signoff run signoff/scaler.toml --only power`` on its final layout. The
tables come from ``scripts/power/power_groups.py`` on that check's instance
table and on release 1.1's (``make power_baseline``).

.. code-block:: text

    ================================ ====== ===== ========= ========
    group                            1.1 mW G1 mW 1.1 cells G1 cells
    ================================ ====== ===== ========= ========
    flip-flops                       61.4   44.3  15,854    15,858
    clock tree buffers and inverters 18.3   15.5  3,745     3,597
    combinational logic              23.5   17.7  87,944    89,224
    SRAMs                            9.6    9.6   6         6
    hold cells                       1.2    1.4   4,195     5,895
    clock gates                      0.3    0.3   152       152
    total                            114.3  88.7
    ================================ ====== ===== ========= ========
    
    ============= =========== ========== ============= ============
    unit          1.1 flop mW G1 flop mW 1.1 uW a flop G1 uW a flop
    ============= =========== ========== ============= ============
    u_ahb_regs    0.15        0.15       0.08          0.08
    u_cfg_sync    0.03        0.03       0.02          0.02
    u_fetch_sched 3.62        3.55       2.68          2.62
    u_gram_if     0.92        0.89       3.17          3.05
    u_host_fmt    1.29        1.28       2.40          2.38
    u_lane0       10.81       6.81       5.68          3.58
    u_lane1       10.55       6.78       5.54          3.56
    u_lane2       10.62       6.73       5.58          3.54
    u_lane3       10.49       6.70       5.51          3.52
    u_lb0         0.19        0.20       3.14          3.33
    u_lb1         0.28        0.28       4.62          4.66
    u_lb2         0.35        0.33       5.70          5.46
    u_lb3         0.38        0.35       6.29          5.67
    u_lb4         0.39        0.37       6.36          6.06
    u_lb5         0.27        0.25       4.40          4.04
    u_lbuf_ctrl   1.83        1.83       2.42          2.43
    u_out_merge   0.99        1.03       8.12          8.46
    u_reset_sync  0.01        0.01       5.52          5.66
    u_window      8.26        6.70       6.93          5.62
    ============= =========== ========== ============= ============

Power fell from 114.3 to 88.7 mW, 25.6 mW, against the 17.3 mW budgeted for
both parts. Each lane's flops fell by 36%, as the 36.1% of native beats in
the workload predicted, and the window's by 19%. The lanes' logic and the
tree below their clock gates also rest on native beats, which the budget left
out: combinational logic fell by 5.8 mW and the tree by 2.8 mW.

Hold cells rose from 4,195 to 5,895 (0.2 mW more). Release 1.1 kept the hold
cells of release 1.0's layout, and run G1 is a new layout whose tree and hold
repair are not yet those of release 2.0 (lever 2).

A fully scaled frame gains nothing from this lever: every beat then runs all
four lanes and the window register, as in release 1.1.
