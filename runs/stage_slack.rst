Stage slack of the lane pipeline
================================

``make stage_slack`` times the lane pipeline stage by stage on the routed
database: slow libraries (1.08 V, 125 C), the functional SDC, propagated
clocks and the flow's extracted SPEF. Each row is the worst setup slack from
one register group to the next. The requirement is that no stage sits more
than 1.2 ns above the tightest one.

The first routed layouts failed by 3.1 ns. Stage 1 held only the row
rotation and column clamp, and stage 8 only the blend sum and the native
select, while stage 5 chose taps and coefficients and formed the pair
products. Placement moved the tight stages by a few tenths of a nanosecond
between runs, so the work itself had to move. Luma went into the window
register (once for all four lanes), the distances are summed by row in the
first lane stage, taps and coefficients are chosen in the same stage as the
directions, the coefficient registers were copied once a colour channel, and
the blend's two products are now summed in front of the output flops. This
also saved about 1,200 cells.

===== ============================ ========== ========== ========== ========== ==========
stage path                         L4 (ns)    B1 (ns)    R1 (ns)    O1 (ns)    R3 (ns)
===== ============================ ========== ========== ========== ========== ==========
1     capture flops -> window          4.476      0.542      1.208       1.147      1.286
2     window -> s1                     1.067      0.874      1.110       0.925      1.082
3     s1 (coefficients) -> s2          1.083      1.267      1.578       1.408      1.676
4     s2 -> s3                         0.866      0.671      1.150       0.517      0.994
5     s3 (edge shift) -> s4            0.197      0.393      1.030       0.988      1.094
6     s4 -> s5                         0.197      0.765      1.140       1.170      1.174
7     s5 -> s6                         1.308      1.073      1.331       1.617      1.514
8     s6 -> ``sd_data`` flops          2.779      0.518      0.687       1.311      1.264
1-8   spread                           4.280      0.874      0.891       1.100      0.682
SRAM  SRAM clock -> capture flops      0.235      0.73       1.398       0.946      1.225
port  ``gram_rd_data`` -> flops        1.134      --         1.081       0.918      1.074
port  flops -> ``gram_*`` outputs      0.996      0.39       1.528       1.448      1.540
port  flops -> ``sd_*`` outputs        1.347      --         1.416       1.452      1.625
===== ============================ ========== ========== ========== ========== ==========

L4 is the routed run of the first netlist (stage names of that RTL), B1 the
first routed run of the rebalanced lanes, R1 the release-candidate run of
commit 480bb41 from a clean checkout, O1 the first build of the 2:1 outline
at 62% with scan flops counted, and R3 the signed-off release run of commit
f012ada (the layout of build O2, as in R2). The table rows of L4 and B1
follow the stage names of their own RTL, and "--" marks a figure that was
not recorded.

.. code-block:: text

    4     s2 -> s3                     0.994  u_lane2.s2_horizontal[2]/Q -> u_lane2.s3_second_coef[91]/D
    3     s1, coefficients -> s2       1.676  u_lane3.s1_horizontal[24]/Q -> u_lane3.s2_horizontal[14]/D
    spread of stages 1 to 8: 0.682 ns, from stage 4 (0.994 ns) to stage 3 (1.676 ns), limit 1.2 ns
    stage_slack: PASS

The spread is taken over stages 1 to 8. The SRAM access and the port paths
are shown beside them, because the macro and the port budgets fix them. The
table covers setup at the slow corner only. Hold, the fast corner and the
shift mode are judged by the sign-off timing. Between B1 and R1 the flow's
repair changed and stages 1 and 8 moved by up to 0.7 ns, and on the new
outline stage 4 read 0.517 ns in O1 and 0.994 ns in R3 with the same RTL. O1
passed the 1.2 ns limit with 1.100 ns but was over the 1.0 ns at which work
would have been moved between stages. R3's 0.682 ns needed no RTL change.
