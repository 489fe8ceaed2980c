Speed grade baseline at 7.0 ns
==============================

Run F0 is the folded release 2.2 RTL (commit ec4322c) built with the 7.0 ns
constraints and the flow of release 2.1 otherwise unchanged, through
detailed routing, the routed clock repair, the routed timing repair and
extraction. It took 583 s from synthesis to GDS in the main build. Every
endpoint was then sorted by ``make endpoint_classes`` at the slow corner, in
the function mode with propagated clocks, on three databases of the same
run:

* the global route (``5_1_grt``), read through ``make grt_spef`` with
  ``CLASS_ESTIMATED=1``,
* the routed database before the routed repair (``5_3_clock``), extracted
  by the flow's rules,
* the final database (``6_final``) with its own slow SPEF.

Synthesis gave 93,344 cells (15,858 registers) and 1,519,967 um2 of cells,
against 1,512,210 um2 at the freeze. Its own estimate missed 7.0 ns by
0.10 ns on ``gram_rd_en``, with the 10% late derate that it keeps for the
layout.

Classes
-------

The table lists every class with an endpoint under 0.5 ns at any of the
three points. A class left out had none.

=================== ======================= ======================= =======================
class               global route            routed, before repair   final
                    worst ns (endpoints)    worst ns (endpoints)    worst ns (endpoints)
=================== ======================= ======================= =======================
GRAM read capture   -0.058 (120)            +0.144 (115)            +0.237 (112)
GRAM outputs        +0.258 (22)             --                      --
SRAM read           +0.023 (68)             +0.185 (16)             +0.184 (16)
lane stage 2        +0.317 (92)             --                      --
lane stage 3        +0.433 (2)              --                      --
lane stage 5        -0.128 (121)            +0.460 (1)              +0.462 (1)
lane stage 7        +0.441 (3)              --                      --
selects             +0.389 (4)              --                      --
host formatter      -0.034 (5)              -0.266 (3)              --
=================== ======================= ======================= =======================

Only two endpoints failed on the routed database before the repair, and the
routed repair closed both. Sign-off's slack check on the final database
(``signoff run --only slack,electrical,clocks``) read +0.181 ns of setup and
+0.039 ns of hold, with every item passing.

Worst paths
-----------

The GRAM read capture is set by distance. Of the 120 capture flops, 114 sat
outside the north band, with a median height of 563 um against 1,481 um at
the pins, because placement pulled them toward their loads in the lane band.
The port buffer then drove up to 1,000 um of wire.

.. code-block:: text

    gram_rd_data[106] -> u_gram_if.rd_data[106]/D (sg13g2_sdfrbpq_2), final
      slack 0.237 ns, 606.4 um apart, capture clock 2.681 ns, setup 0.488 ns
       0.481    0.001  input15911 (sg13g2_buf_2)
           -    0.087  u_gram_if.rd_data[106] (sg13g2_sdfrbpq_2)

The SRAM read path is set by the macro. Its clock-to-output at the slow
corner is 6.4 to 6.6 ns in the SRAM's Liberty, 6.81 ns with the 5% derate
and the load, so the clock advance of 1.2 ns carries it. Its capture flops
sat up to 732 um from the read data pins, behind two inverters.

.. code-block:: text

    u_lb0.u_sram.u_macro/A_DOUT[40] -> u_lb0.rdata[40]/D (sg13g2_sdfrbpq_1), final
      slack 0.184 ns, 732.4 um apart, SRAM clock 1.878 ns, capture clock 2.622 ns, setup 0.330 ns
       6.813        -  u_lb0.u_sram.u_macro (RM_IHPSG13_1P_512x64_c2_bm_bist)
       0.108    0.001  rebuffer20234 (sg13g2_inv_8)
       0.085    0.036  rebuffer20235 (sg13g2_inv_16)

The host formatter's two failures before the repair were the enable of the
head register's clock gate from ``host_valid``. The port's hold repair had put
a 0.67 ns delay cell on the input, and the gate's setup is 0.49 ns.

.. code-block:: text

    host_valid -> u_host_fmt.u_head_gate.u_cell/GATE (sg13g2_slgcp_1), routed before repair
      slack -0.266 ns, setup 0.492 ns
       0.203    0.000  input16158 (sg13g2_buf_1)
       0.674    0.002  hold34158 (sg13g2_dlygate4sd3_1)
       1.147    0.000  remap25370 (sg13g2_nor2_2)

Lane stage 5's worst path is 27 cells of the second pair product, 248.9 um
long, with 5.75 ns of cell delay and 0.11 ns of wire.

Stage slack
-----------

``make stage_slack`` on the final database:

.. code-block:: text

    1     capture -> window            0.711  u_lb2.rdata[44]/Q -> u_window.win_luma[49]/D
    2     window -> s1                 0.695  u_window.win_luma[130]/Q -> u_lane2.s1_rising[34]/D
    3     s1, coefficients -> s2       0.974  u_lane0.s1_vertical[12]/Q -> u_lane0.s2_vertical[14]/D
    4     s2 -> s3                     1.044  u_lane3.s2_vertical[3]/Q -> u_lane3.s3_second_coef[38]/D
    5     s3, edge shift -> s4         0.462  u_lane3.s3_second_coef[76]/Q -> u_lane3.s4_second_pair[2][0][18]/D
    6     s4 -> s5                     1.102  u_lane1.s4_edge_shift[3]/Q -> u_lane1.s5_second_weight[9]/D
    7     s5 -> s6                     1.084  u_lane2.s5_fraction[12]/Q -> u_lane2.s6_first_part[2][15]/D
    8     s6 -> sd_data                0.905  u_lane1.s6_second_part[0][6]/Q -> u_out_merge.sd_data[37]/D
    SRAM  SRAM clock -> capture        0.184  u_lb0.u_sram.u_macro/A_DOUT[40] -> u_lb0.rdata[40]/D
    GRAM  gram_rd_data -> flops        0.237  gram_rd_data[106] -> u_gram_if.rd_data[106]/D
    GRAM  flops -> gram outputs        0.563  u_gram_if.gram_rd_addr[5]/Q -> gram_rd_addr[5]
    SD    flops -> sd outputs          1.678  u_out_merge.sd_data[62]/Q -> sd_data[62]
    spread of stages 1 to 8: 0.640 ns, from stage 5 (0.462 ns) to stage 6 (1.102 ns), limit 1.2 ns

Global route against routing
----------------------------

The global route read the lane stages 0.3 to 0.6 ns worse than the routed
database and the port and SRAM classes about 0.2 ns worse (GRAM read capture
-0.058 against +0.144, SRAM read +0.023 against +0.185, lane stage 5 -0.128
against +0.460). The host formatter went the other way, by 0.23 ns, because
its clock gate's enable picked up the delay cell in the routed hold repair.
So a global route serves as a screen for the lanes only with about 0.5 ns in
hand, and for the port and SRAM paths with about 0.2 ns.

Other findings
--------------

The routed repair had to run, since setup was under its 0.35 ns margin, and
its hold step then padded 1,465 endpoints that already met the 0.03 ns hold
margin, with 1,377 buffers. The final layout held 3,640 hold cells against
782 in release 2.1. The clock of ``u_host_fmt.head_valid`` also came 0.277 ns
behind the port registers' mean at the slow corner, against 0.064 ns in
release 2.1 and 0.140 ns at 2% of the period. Its cause was not traced, since
F1 and F3 read 0.082 and 0.093 ns (runs/speed_closure.rst), where the hold
padding is taken up too.
