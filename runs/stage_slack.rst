Stage slack of the lane pipeline
================================

The lane pipeline was timed stage by stage on the routed database with
``make stage_slack``. The session reads the slow libraries (1.08 V, 125 C)
and the functional SDC with propagated clocks, and extracts parasitics from
the routed wires with the kit's OpenRCX rules, because the flow writes no
SPEF. Each row is the worst setup slack from one register group to the next.

The measured database is ``build/pnr/6_final.odb`` of the layout run that
ended at 11:14 on 2026-12-25 (md5 ``d2a6ca2b``), built with the flow of
commit ec1fcfa from the netlist ``build/synth/scaler.v`` of 10:06 (md5
``209daf43``). The earlier column is the run of the same netlist that ended
at 10:53 (md5 ``a9a832da``), before the wider repair margins, the 1.2 ns SRAM
clock advance and the repair on extracted wires of that commit.

===== ============================ ========== ==========
stage path                         10:53 (ns) 11:14 (ns)
===== ============================ ========== ==========
1     capture flops -> window          3.985      4.476
2     window -> s1                     1.108      1.067
3     s1 -> s2                         1.086      1.083
4     s2 -> s3                         0.951      0.866
5     s3, coefficients -> s4           0.171      0.197
6     s4 -> s5                         0.266      0.197
7     s5 -> s6                         1.444      1.308
8     s6 -> ``sd_data`` flops          2.059      2.779
1-8   spread, loosest - tightest       3.814      4.280
SRAM  SRAM clock -> capture flops      0.188      0.235
port  ``gram_rd_data`` -> flops        1.096      1.134
port  flops -> ``gram_*`` outputs      1.300      0.996
port  flops -> ``sd_*`` outputs        1.253      1.347
===== ============================ ========== ==========

The requirement is a spread of at most 1.2 ns, so the check fails by 3.1 ns:

.. code-block:: text

    5     s3, coefficients -> s4       0.197  u_lane1.s3_first[0]/Q -> u_lane1.s4_first_pair[0][0][18]/D
    1     capture -> window            4.476  u_lb2.rdata[40]/Q -> u_window.win_pix[130]/D
    spread of stages 1 to 8: 4.280 ns, from stage 5 (0.197 ns) to stage 1 (4.476 ns), limit 1.2 ns
    stage_slack: FAIL

The two ends of the table are set by the RTL, not by the layout. Stage 1
holds only the row rotation and the column clamp between the capture flops
and ``win_pix``, and stage 8 only the blend sum and the native select, while
stage 5 selects taps and coefficients by direction and forms the pair
products. Placement moves the tight stages by a few tenths of a nanosecond
between runs, as the two columns show, but it cannot close a 3.1 ns gap.
Work has to move into stages 1 and 8 (for example the luma of stage 2
into the window register, and part of the blend product into the output
merge) before the spread can come under 1.2 ns.

The spread is taken over stages 1 to 8 only. The SRAM access and the port
paths are shown beside them, because their budgets are fixed by the macro
and by the port delays of the SDC. Hold, the fast corner and the shift mode
are not part of this table.
