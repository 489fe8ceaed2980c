Clock skew of release 2.1
=========================

Release 2.0 met its power goal and every target of the Statement of Work, but
sign-off read 0.506 ns of clock skew against the goal of at most 0.20 ns. This
record measures the skew as sign-off does, finds where it comes from on
release 2.0's layout, and gives the runs that took it to 0.139 ns. Every run
below lays out release 2.0's synthesized netlist with the whole flow; only the
clock tree's part of the flow changed between them.

How the skew is measured
------------------------

Sign-off's ``clock_skew_ns`` is, over every mode (``func``, ``shift``), corner
(slow, typical, fast) and clock, the latest less the earliest register
clock-pin latency, each pin read midway between its early and late arrival,
with the SRAMs and the clock gates left out. The shift mode sets ``scan_en``
to 1, which opens the spare flops' clock gate, so their 64 flops count there.

``make clock_skew`` (scripts/layout_checks/clock_skew.tcl and .py) reads the
routed design the same way: one session a mode and corner, on the flow's
extraction of that corner (the nominal SPEF at typical), and then a table of
both modes and the three corners. It also lists every clock gate's subtree:
its flops, the levels of cells between the gate and them, their arrivals at
slow and fast, the largest load that a cell in it drives and the span of its
flops. With ``CLOCK_SKEW_SIGNOFF`` naming a sign-off timing folder it puts
sign-off's figure of each row beside its own. The older ``make clock_tree``
reads the function alone at the late arrival; it stays for its walk of the
tree by level.

The check fails on a missing or empty session file, a line it cannot read, a
clock that reaches no register, or a sign-off folder without its sink rows.
Each was seen: a session file cut short stopped it at the cut line, a missing
one and an empty one were named, and a folder that does not exist was named.

Release 2.0 (run W0)
--------------------

On release 2.0's layout (commit e18e053, the build of run R5) the check read
within 2.5 ps of sign-off on all twelve rows:

::

    skew by mode, corner and clock (register pins midway between early and late arrival)
    mode   corner clock    pins  skew ns  sign-off    diff  earliest / latest pin
    func   slow   clk     14021   0.5032    0.5057 -0.0025  u_fetch_sched.tag[53]/CLK 1.887 / u_lane2.s1_kept[2][18]/CLK 2.390
    func   slow   hclk     1837   0.1135    0.1154 -0.0019  u_ahb_regs.g_region[1].stride[1]/CLK 2.240 / u_ahb_regs.g_region[12].stride[2]/CLK 2.353
    func   typ    clk     14021   0.3792    0.3816 -0.0024  u_fetch_sched.tag[53]/CLK 1.232 / u_lane2.s1_kept[2][18]/CLK 1.611
    func   typ    hclk     1837   0.0707    0.0720 -0.0013  u_ahb_regs.g_region[1].stride[1]/CLK 1.388 / u_ahb_regs.g_region[13].stride[0]/CLK 1.458
    func   fast   clk     14021   0.2928    0.2949 -0.0021  u_fetch_sched.tag[53]/CLK 0.860 / u_lane2.s1_kept[2][18]/CLK 1.153
    func   fast   hclk     1837   0.0530    0.0543 -0.0013  u_ahb_regs.edge_shift[1]/CLK 0.906 / u_ahb_regs.g_region[3].enable/CLK 0.959
    shift  slow   clk     14085   0.5032    0.5057 -0.0025  u_fetch_sched.tag[53]/CLK 1.887 / u_lane2.s1_kept[2][18]/CLK 2.390
    shift  slow   hclk     1837   0.1135    0.1154 -0.0019  u_ahb_regs.g_region[1].stride[1]/CLK 2.240 / u_ahb_regs.g_region[12].stride[2]/CLK 2.353
    shift  typ    clk     14085   0.3792    0.3816 -0.0024  u_fetch_sched.tag[53]/CLK 1.232 / u_lane2.s1_kept[2][18]/CLK 1.611
    shift  typ    hclk     1837   0.0707    0.0720 -0.0013  u_ahb_regs.g_region[1].stride[1]/CLK 1.388 / u_ahb_regs.g_region[13].stride[0]/CLK 1.458
    shift  fast   clk     14085   0.2928    0.2949 -0.0021  u_fetch_sched.tag[53]/CLK 0.860 / u_lane2.s1_kept[2][18]/CLK 1.153
    shift  fast   hclk     1837   0.0530    0.0543 -0.0013  u_ahb_regs.edge_shift[1]/CLK 0.906 / u_ahb_regs.g_region[3].enable/CLK 0.959
    worst: func slow clk, 0.5032 ns

The 0.506 ns comes from the slow corner, in both modes alike: the spare flops
lie inside the spread, so the shift mode adds nothing there. Its ends are
``u_fetch_sched.tag[53]`` (1.887 ns), on the ungated tree, and
``u_lane2.s1_kept[2][18]`` (2.390 ns), behind lane 2's first-stage gate. Of
14,021 ``clk`` flops, 284 lie more than 0.1 ns before the median (2.099 ns)
and 88 more than 0.1 ns after it.

The ``clk`` gates' subtrees, latest first (levels are cells between the gate
and its flops; the spare gate's row is from the shift mode):

::

    clock gate subtrees at slow and fast (arrivals in ns; load in pF at slow; the shift mode for gates shut in the function)
    gate                                       clock flops levels slow min slow max fast min fast max    load   span um  driver of that load
    u_lane2.g_gate[1].u_gate.u_cell            clk     469    5-5   2.0970   2.3900   0.9475   1.1526  0.3262  1896x945  clkbuf_3_2_0__000647_ sg13g2_buf_16
    spare_clock_gate                           clk      64    6-7   2.0706   2.2899   0.9127   1.0737  0.3716 2580x1138  clkbuf_3_1_0_spare_clock sg13g2_buf_16
    u_lane2.g_gate[2].u_gate.u_cell            clk     489    5-5   2.0773   2.2737   0.9619   1.0885  0.3189  1975x881  clkbuf_3_2_0__000639_ sg13g2_buf_16
    (clk free)                                 clk     896  13-15   1.8869   2.2065   0.8597   1.0540  0.3794 2374x1387  clkbuf_3_0_0_clk sg13g2_inv_16
    u_lane0.g_gate[5].u_gate.u_cell            clk      96    5-5   2.0722   2.1973   0.9612   1.0227  0.2601  828x1202  clkbuf_3_1_0__000624_ sg13g2_inv_16
    u_gram_if.u_rd_addr_gate.u_cell            clk      18    2-2   2.1265   2.1611   0.9543   0.9809  0.1212    42x257  clkbuf_0__000608_ sg13g2_inv_8
    u_lane1.g_gate[2].u_gate.u_cell            clk     489    4-5   2.0620   2.1576   0.9495   1.0073  0.4084 1809x1013  clkbuf_2_1_0__000638_ sg13g2_inv_16
    u_lane0.g_gate[1].u_gate.u_cell            clk     469    5-5   2.0901   2.1568   0.9575   0.9896  0.2911 1807x1009  clkbuf_2_0_0__000641_ sg13g2_buf_16
    u_window.u_beat_gate.u_cell                clk     741    5-5   2.0378   2.1543   0.9346   0.9973  0.2953  1789x998  clkbuf_2_0_0__000650_ sg13g2_buf_16
    u_lane2.g_gate[4].u_gate.u_cell            clk     248    4-5   2.0878   2.1542   0.9454   1.0085  0.3502  1926x930  clkbuf_3_1__f__000631_ sg13g2_buf_16
    u_lane2.g_gate[3].u_gate.u_cell            clk     504    5-6   2.0593   2.1518   0.9485   1.0216  0.2965  1896x816  clkbuf_2_0_0__000635_ sg13g2_inv_16
    u_fetch_sched.u_out_gate.u_cell            clk     120    3-4   2.0554   2.1483   0.9415   0.9764  0.2115   982x272  clkbuf_1_0_0__000618_ sg13g2_buf_16
    u_window.u_word_gate.u_cell                clk     450    5-6   2.0936   2.1483   0.9418   0.9784  0.2325   648x926  clkbuf_4_1_0__000651_ sg13g2_inv_16
    u_lane0.g_gate[3].u_gate.u_cell            clk     504    4-5   2.0776   2.1459   0.9656   0.9976  0.3084  1354x979  clkbuf_3_4_0__000633_ sg13g2_buf_16
    u_lane3.g_gate[2].u_gate.u_cell            clk     489    5-5   2.0756   2.1445   0.9359   0.9874  0.4046  1947x953  clkbuf_3_0_0__000640_ sg13g2_buf_16
    u_lane3.g_gate[3].u_gate.u_cell            clk     504    6-6   2.0518   2.1401   0.9558   1.0030  0.2892  1325x828  clkbuf_4_1_0__000636_ sg13g2_inv_16
    u_lane3.g_gate[1].u_gate.u_cell            clk     469    5-6   2.0947   2.1359   0.9560   1.0003  0.3879  1846x960  clkbuf_2_0_0__000648_ sg13g2_buf_16
    u_lane0.g_gate[4].u_gate.u_cell            clk     248    5-5   2.0788   2.1338   0.9525   0.9951  0.2648 1384x1089  clkbuf_3_1_0__000629_ sg13g2_inv_16
    u_lane0.g_gate[2].u_gate.u_cell            clk     489    5-5   2.0768   2.1337   0.9480   1.0012  0.3645 1635x1005  clkbuf_3_0_0__000637_ sg13g2_buf_16
    u_lbuf_ctrl.g_buf[4].u_data_gate.u_cell    clk      60    4-4   2.1019   2.1316   0.9449   0.9561  0.0975    629x49  clkbuf_3_0__f__000663_ sg13g2_inv_8
    u_lane2.g_gate[5].u_gate.u_cell            clk      96    5-5   2.0762   2.1300   0.9417   0.9785  0.1553   442x994  clkbuf_3_1_0__000626_ sg13g2_inv_16
    u_lane3.g_gate[4].u_gate.u_cell            clk     248    4-4   2.0795   2.1292   0.9650   0.9909  0.3373  1297x839  clkbuf_2_0_0__000632_ sg13g2_buf_16
    u_lane3.g_gate[5].u_gate.u_cell            clk      96    5-5   2.1059   2.1228   0.9609   0.9911  0.1599   377x835  clkbuf_3_0_0__000627_ sg13g2_inv_16
    u_host_fmt.u_head_gate.u_cell              clk     122    4-4   2.0670   2.1211   0.9531   1.0039  0.1563   236x344  clkbuf_3_2__f__000605_ sg13g2_inv_16
    u_fetch_sched.u_e_gate.u_cell              clk     120    3-3   2.0974   2.1204   0.9435   0.9609  0.2057   783x268  clkbuf_1_1_0__000623_ sg13g2_buf_16
    u_host_fmt.u_window_gate.u_cell            clk      56    3-3   2.1061   2.1201   0.9920   0.9984  0.1220    297x60  clkbuf_2_0__f__000607_ sg13g2_buf_16
    u_lane1.g_gate[3].u_gate.u_cell            clk     504    6-6   2.0941   2.1189   0.9661   0.9871  0.1315   532x741  clkbuf_3_0_0__000634_ sg13g2_inv_16
    u_lane1.g_gate[5].u_gate.u_cell            clk      96    4-4   2.0915   2.1155   0.9581   0.9867  0.1492   370x752  clkbuf_2_1_0__000625_ sg13g2_inv_16
    u_lane1.g_gate[6].u_gate.u_cell            clk      93    4-4   2.0991   2.1151   0.9660   0.9760  0.0691   420x129  clkbuf_3_0__f__000620_ sg13g2_inv_8
    u_lb2.u_capture_gate.u_cell                clk      60    4-4   2.0981   2.1151   0.9490   0.9580  0.1199    507x53  clkbuf_2_0_0__000655_ sg13g2_inv_8
    u_lane1.g_gate[4].u_gate.u_cell            clk     248    5-5   2.0859   2.1133   0.9586   0.9733  0.1673   533x835  clkbuf_3_0_0__000630_ sg13g2_inv_16
    u_lb4.u_capture_gate.u_cell                clk      60    4-4   2.0934   2.1118   0.9395   0.9495  0.1436    712x94  clkbuf_2_0_0__000657_ sg13g2_inv_8
    u_lb1.u_capture_gate.u_cell                clk      60    4-4   2.0819   2.1069   0.9540   0.9632  0.1674    885x49  clkbuf_2_0_0__000654_ sg13g2_inv_16
    u_lbuf_ctrl.g_buf[0].u_data_gate.u_cell    clk      60    4-4   2.0743   2.1013   0.9527   0.9643  0.0840   786x166  clkbuf_0__000659_ sg13g2_inv_4
    u_lane3.g_gate[6].u_gate.u_cell            clk      93    4-4   2.0806   2.0991   0.9505   0.9578  0.0787   371x185  clkbuf_3_2__f__000622_ sg13g2_inv_8
    u_gram_if.u_rd_data_gate.u_cell            clk     120    4-4   2.0388   2.0981   0.9238   0.9441  0.1482   692x544  clkbuf_3_1__f__000628_ sg13g2_inv_16
    u_lbuf_ctrl.g_buf[1].u_data_gate.u_cell    clk      60    4-4   2.0633   2.0945   0.9556   0.9669  0.1133   706x125  clkbuf_3_0__f__000660_ sg13g2_inv_8
    u_lbuf_ctrl.g_buf[5].u_data_gate.u_cell    clk      60    4-4   2.0537   2.0944   0.9441   0.9597  0.1109    733x34  clkbuf_3_0__f__000658_ sg13g2_inv_8
    u_lane0.g_gate[6].u_gate.u_cell            clk      93    4-4   2.0839   2.0925   0.9487   0.9594  0.1195   350x231  clkbuf_3_0__f__000619_ sg13g2_inv_16
    u_lane1.g_gate[1].u_gate.u_cell            clk     469    6-7   1.9865   2.0920   0.9197   0.9721  0.2850 1810x1021  clkbuf_3_0_0__000646_ sg13g2_buf_16
    u_cfg_sync.g_coef[3].u_gate.u_cell         clk     128    4-4   2.0694   2.0916   0.9363   0.9567  0.1298   252x465  clkbuf_3_1__f__000645_ sg13g2_inv_16
    u_fetch_sched.g_stream[0].u_stream_gate.u_cell clk      73    4-4   2.0570   2.0913   0.9387   0.9486  0.1198   685x113  clkbuf_3_1__f__000666_ sg13g2_inv_8
    u_lb5.u_capture_gate.u_cell                clk      60    4-4   2.0704   2.0906   0.9469   0.9562  0.1072   466x151  clkbuf_3_0__f__000652_ sg13g2_inv_8
    u_cfg_sync.g_coef[0].u_gate.u_cell         clk     128    4-4   2.0725   2.0905   0.9374   0.9565  0.1329   230x412  clkbuf_3_2__f__000642_ sg13g2_inv_8
    u_lbuf_ctrl.g_buf[2].u_data_gate.u_cell    clk      60    4-4   2.0635   2.0899   0.9560   0.9647  0.1140   686x121  clkbuf_3_0__f__000661_ sg13g2_inv_8
    u_lbuf_ctrl.g_south[0].u_gate.u_cell       clk      73    4-4   2.0094   2.0797   0.9222   0.9468  0.1474   703x110  clkbuf_3_1__f__000664_ sg13g2_inv_8
    u_fetch_sched.g_stream[0].u_hold_gate.u_cell clk      73    4-4   2.0496   2.0770   0.9343   0.9467  0.1152   669x110  clkbuf_3_1__f__000668_ sg13g2_inv_8
    u_lane2.g_gate[6].u_gate.u_cell            clk      93    4-4   2.0610   2.0756   0.9423   0.9508  0.1205   468x129  clkbuf_3_1__f__000621_ sg13g2_inv_8
    u_lbuf_ctrl.g_south[1].u_gate.u_cell       clk      73    4-4   2.0546   2.0740   0.9370   0.9464  0.1547   702x102  clkbuf_3_1__f__000665_ sg13g2_inv_8
    u_fetch_sched.g_stream[1].u_stream_gate.u_cell clk      73    4-4   2.0514   2.0705   0.9449   0.9573  0.1143    689x91  clkbuf_3_0__f__000667_ sg13g2_inv_16
    u_fetch_sched.u_row_gate.u_cell            clk     288    4-4   2.0504   2.0690   0.9331   0.9441  0.2090   575x246  clkbuf_2_0_0__000610_ sg13g2_inv_16
    u_fetch_sched.g_stream[1].u_hold_gate.u_cell clk      73    4-4   2.0443   2.0589   0.9322   0.9383  0.1089    663x98  clkbuf_3_0__f__000669_ sg13g2_inv_8
    u_cfg_sync.g_coef[2].u_gate.u_cell         clk     128    4-4   2.0331   2.0554   0.9189   0.9411  0.1372   212x514  clkbuf_3_1__f__000644_ sg13g2_inv_16
    u_host_fmt.u_skid_gate.u_cell              clk     122    3-3   2.0344   2.0465   0.9217   0.9279  0.0898   186x110  clkbuf_2_1__f__000606_ sg13g2_inv_8
    u_lbuf_ctrl.g_buf[3].u_data_gate.u_cell    clk      60    4-4   2.0109   2.0458   0.9146   0.9257  0.1376    506x57  clkbuf_2_0_0__000662_ sg13g2_inv_16
    u_cfg_sync.g_coef[1].u_gate.u_cell         clk     128    4-4   2.0309   2.0432   0.9209   0.9363  0.1207   210x457  clkbuf_3_0__f__000643_ sg13g2_inv_16
    u_host_fmt.u_write_gate.u_cell             clk     142    4-4   2.0143   2.0385   0.9301   0.9385  0.0963    423x91  clkbuf_3_0__f__000604_ sg13g2_inv_8
    u_lb0.u_capture_gate.u_cell                clk      60    4-4   2.0265   2.0338   0.9233   0.9277  0.0863    728x11  clkbuf_3_1__f__000653_ sg13g2_inv_8
    u_gram_if.u_wr_gate.u_cell                 clk     150    4-4   2.0157   2.0327   0.9246   0.9417  0.0978    423x45  clkbuf_2_1_0__000603_ sg13g2_inv_8
    u_cfg_sync.g_region[1].u_gate.u_cell       clk     304    4-4   2.0048   2.0308   0.9084   0.9256  0.2063   144x639  clkbuf_2_0_0__000613_ sg13g2_inv_16
    u_cfg_sync.g_region[0].u_gate.u_cell       clk     304    4-4   1.9993   2.0242   0.9106   0.9220  0.1990   166x593  clkbuf_2_0_0__000612_ sg13g2_inv_16
    u_cfg_sync.g_region[2].u_gate.u_cell       clk     304    4-4   2.0023   2.0225   0.9056   0.9210  0.2317   137x643  clkbuf_2_0_0__000614_ sg13g2_inv_16
    u_fetch_sched.u_a_gate.u_cell              clk      73    4-4   2.0087   2.0225   0.9019   0.9106  0.1025    480x94  clkbuf_3_0__f__000617_ sg13g2_inv_8
    u_cfg_sync.g_region[3].u_gate.u_cell       clk     304    4-5   1.9927   2.0210   0.9017   0.9183  0.1342   170x639  clkbuf_3_3_0__000615_ sg13g2_inv_16
    u_fetch_sched.u_c_gate.u_cell              clk      27    2-2   2.0154   2.0196   0.8991   0.9039  0.0957    35x370  clkbuf_0__000609_ sg13g2_inv_8
    u_lb3.u_capture_gate.u_cell                clk      60    4-4   1.9988   2.0122   0.8986   0.9094  0.1517    953x53  clkbuf_2_0_0__000656_ sg13g2_inv_8
    u_fetch_sched.u_line_gate.u_cell           clk      32    4-4   1.9804   2.0028   0.8982   0.9115  0.1098   478x238  clkbuf_3_0__f__000649_ sg13g2_inv_16
    u_cfg_sync.u_misc_gate.u_cell              clk      53    4-4   1.9767   2.0004   0.8981   0.9068  0.0866   106x491  clkbuf_2_0_0__000616_ sg13g2_inv_8
    u_fetch_sched.u_b_gate.u_cell              clk       9    2-2   1.9488   1.9524   0.8756   0.8781  0.0290     32x91  clkbuf_leaf_1__000611_ sg13g2_inv_4

Where the spread comes from:

* The lane gates reach over the whole core: each lane stage's gate drives
  flops spread over about 1,900 x 950 um, from the north band across the
  north SRAM row into the lane band. Their subtrees have five or six levels
  of ``sg13g2_buf_16`` and ``inv_16`` drivers on long nets. Lane 2's
  first-stage gate ends 0.29 ns after its own earliest flop: its latest branch
  runs from a buffer north of the SRAM row (1523, 1332 um) down to flops at
  y = 1,026 um, with 0.13 and 0.09 ns of wire on two successive nets.
* The spare gate drives 64 flops over 2,580 x 1,138 um and ends at 2.290 ns.
* The ungated part of the tree (896 flops, 13 to 15 cells from the port)
  runs from 1.887 to 2.207 ns.
* The tree builder balanced all this on its own wire estimate: on the same
  layout the tree stage read 0.067 ns of skew at slow on placement estimates.
  The global-route estimate read 0.703 ns (slow) and 0.448 ns (fast) where
  the routed tree reads 0.503 and 0.293: it lies 0.15 to 0.20 ns over, so it
  serves for nothing here and every run below is judged detail-routed.
* The extracted clock wires are not far from the builder's model: nets over
  300 um carry 0.10 to 0.13 fF/um and 0.67 to 0.89 ohm/um on extraction,
  against 0.126 fF/um and 0.66 ohm/um in the model, and routes run about 1.1
  times their pins' half-perimeter. What the model does not see is where on
  a long net each load sits: top-level nets of 2,000 to 2,900 um (for
  example ``clknet_5_3__f_clk``, 2,919 um for four loads, in run W1) give
  their loads delays that differ by up to a tenth of a nanosecond, and the
  router's topology decides which load gets which.

Fixes and runs
--------------

Each fix below answers one finding, and each run was read with
``make clock_skew`` on its final layout. The chosen run was also read with
``signoff run --only clocks,slack,power`` on its own output folder.

1. **Gate split** (``flow/clock_gates.tcl``, ``CLOCK_GATE_SPAN = 500``).
   Before the tree is built, a gate whose flops span more than 500 um either
   way, or lie on both sides of the north SRAM row, is cloned: its flops are
   cut at the middle of the longer side until each part fits, and each part
   gets a copy of the gate cell (same ``CLK``, ``GATE`` and ``SCE`` nets) at
   the middle of its flops, named ``<gate>_part<n>``. The first cut was at the
   median flop (run W1), which kept parting a few far flops from the rest and
   made parts of one to three flops (283 copies); cutting at the middle of the
   side parts them at once (run W2, 135 copies over 53 gates).
2. **Cells at least every 600 um** (``CTS_BUF_DISTANCE = 600``, the builder's
   ``-distance_between_buffers``), against the long top-level nets. At 300 um
   (run W3) the builder balanced every branch against a path of 25 to 38
   cells and the insertion rose to 3.7 to 4.0 ns; at 600 um (run W4) the path
   depth is 8 to 19 and the median insertion 0.11 ns later than W0's.
3. **Routed-tree repair** (``flow/clock_repair.tcl``, stage ``5_3_clock``,
   ``CLOCK_REPAIR_SKEW = 0.12``, ``CLOCK_REPAIR_ROUNDS = 4``). On the routed
   design the router's tree repair resizes, moves and reconnects tree cells,
   reroutes them and extracts again, a round at a time, judged by skew alone
   on the slow corner's extraction, and keeps a round only where the skew
   falls. The SRAM clock pins leave their nets meanwhile, since their 1.2 ns
   advance is skew on purpose; they are joined again and their nets rerouted.
   ``scan_en``'s case analysis is lifted, so the spare branches are evened out
   too. The hold ECO runs after it. The first trial (run W5, an ad-hoc script
   on W2's routed database) failed once because the rejoined SRAM clock nets
   had no wire left to them and extraction refused the design; rerouting them
   fixed that, and the stage does so.
4. **Spare branch in the driver upsizing**: the global-route stage's upsizing
   of overloaded clock drivers now lifts ``scan_en``'s case analysis, so it
   sees the spare branches.

The gate split keeps the leaf cluster size at 8 and adds only copies of the
gate cell with the same enable and test-enable nets. On run W2's final netlist
``make equiv_final`` proved the netlist equal to the synthesized one (44 s);
the release run repeats that proof, sign-off's equivalence, ``make scan_shift``
and sign-off's clock checks on the shipped layout.

======= ===================== ====== ====== ====== ====== ======= =====
run     tree                  slow   slow   typ    fast    median  hold
                              func   shift                 ns      cells
======= ===================== ====== ====== ====== ====== ======= =====
W0      release 2.0           0.503  0.503  0.379  0.293  2.099   2,315
W1      split at the median   0.345  0.345  0.249  0.216  2.351   2,707
W2      split at the middle   0.317  0.337  0.251  0.205  2.135   1,333
W3      W2, cells every 300   0.305  0.305  0.213  0.156  3.786   3,729
W4      W2, cells every 600   0.302  0.302  0.234  0.186  2.212   782
W5      W2, routed repair     0.214  0.230  0.194  0.168  2.196   1,300
W6      W4, routed repair     0.137  0.137  0.096  0.089  2.291   782
======= ===================== ====== ====== ====== ====== ======= =====

W4's layout was built again afterwards from W6's routed database without the
repair stage (same final DEF, md5 828dcda1...) and read with ``signoff run
--only clocks,slack,power`` as well:

======= ========== ========== ====== ======== ======= ======= ======
run     skew slow  skew fast  power  clock    setup   hold    port
        ns         ns         mW     mW       ns      ns      skew ns
======= ========== ========== ====== ======== ======= ======= ======
W4      0.285      0.182      88.8   16.1     +0.815  +0.063  0.195
W6      0.139      0.092      86.5   13.9     +0.823  +0.061  0.064
======= ========== ========== ====== ======== ======= ======= ======

The repair stage took 0.146 ns of skew and 2.2 mW of tree power off W4's
routed tree. On W4, ``make clock_skew`` read 0.017 ns more than sign-off at
the slow corner (0.302 against 0.285), where on W0 and W6 the two were within
2.5 ps. The difference comes from the flow's extraction, which gives the
small clock nets of a few weak branches more capacitance than sign-off's
(section Own check against sign-off on W4, below). Runs W1 to W3 and W5 were
read with ``make clock_skew`` alone and their layouts were not kept, so they
have no sign-off figures; each read over the goal.

Skews are ``make clock_skew``'s in ns (typical and fast the larger of the two
modes), the median is the slow ``clk`` register pins', and hold cells are the
final DEF's ``hold*`` instances. W1 to W4 and W6 ran 16:20 to 17:01 on
26 December, W5 at 16:42. One more run took W3's tree through the repair stage
and read 0.147 ns, but its two make calls overlapped in one folder, so it
proves only that the repair works on another tree and is not counted.

What W6 changes against W0:

* W4 alone left 0.302 ns: its spread had few outliers (0.5% to 99.9% of
  the flops within 0.174 ns), and the latest flop sat behind a leaf that the
  builder had hung south of the north-west SRAM from a buffer north of it.
  The repair's rounds took its own reading from 0.302 to 0.174, 0.147, 0.142
  and 0.139 ns.
* 202 ``clk`` gates (67 and 135 copies) with 0 to 4 levels beneath each; the
  ungated tree is 15 to 17 cells deep. No gate's flops span more than 500 um
  either way, and no driver in a gate's subtree carries
  more than 0.21 pF (0.41 pF in W0).
* Hold cells fell from 2,315 to 782, in W4 as in W6; the repair stage and
  the ECO after it added none.

Release 2.1's tree (run W6)
---------------------------

``make clock_skew`` on W6's final layout (DEF md5 754f12d4..., the same at
three and four threads):

::

    skew by mode, corner and clock (register pins midway between early and late arrival)
    mode   corner clock    pins  skew ns  earliest / latest pin
    func   slow   clk     14021   0.1372  u_fetch_sched.g_stream[1].odd_addr[7]/CLK 2.227 / u_lane0.s2_kept[0][18]/CLK 2.365
    func   slow   hclk     1837   0.0680  u_ahb_regs.hrdata[6]/CLK 2.515 / u_ahb_regs.g_region[2].y_start[4]/CLK 2.583
    func   typ    clk     14021   0.0960  u_lbuf_ctrl.lb_ren[2]/CLK 1.407 / u_lbuf_ctrl.g_buf[1].data_q[9]/CLK 1.503
    func   typ    hclk     1837   0.0573  u_ahb_regs.hrdata[0]/CLK 1.539 / u_ahb_regs.g_region[2].y_end[11]/CLK 1.597
    func   fast   clk     14021   0.0891  u_lbuf_ctrl.lb_ren[2]/CLK 0.945 / u_lane3.s4_first_pair[1][1][18]/CLK 1.034
    func   fast   hclk     1837   0.0512  u_ahb_regs.hrdata[27]/CLK 0.992 / u_ahb_regs.g_region[2].y_end[11]/CLK 1.043
    shift  slow   clk     14085   0.1372  u_fetch_sched.g_stream[1].odd_addr[7]/CLK 2.227 / u_lane0.s2_kept[0][18]/CLK 2.365
    shift  slow   hclk     1837   0.0680  u_ahb_regs.hrdata[6]/CLK 2.515 / u_ahb_regs.g_region[2].y_start[4]/CLK 2.583
    shift  typ    clk     14085   0.0960  u_lbuf_ctrl.lb_ren[2]/CLK 1.407 / u_lbuf_ctrl.g_buf[1].data_q[9]/CLK 1.503
    shift  typ    hclk     1837   0.0573  u_ahb_regs.hrdata[0]/CLK 1.539 / u_ahb_regs.g_region[2].y_end[11]/CLK 1.597
    shift  fast   clk     14085   0.0891  u_lbuf_ctrl.lb_ren[2]/CLK 0.945 / u_lane3.s4_first_pair[1][1][18]/CLK 1.034
    shift  fast   hclk     1837   0.0512  u_ahb_regs.hrdata[27]/CLK 0.992 / u_ahb_regs.g_region[2].y_end[11]/CLK 1.043
    worst: func slow clk, 0.1372 ns

``signoff run --only clocks,slack,power`` on the same layout (W6): clock skew
0.1387 ns at slow in both modes, 0.0940 at typical and 0.0922 at fast; power
86.5 mW (clock 13.9 mW); setup slack +0.823 ns; hold slack +0.061 ns; port
skew 0.064 ns; clock latency 2.53 ns; largest clock slew 69 ps.

Own check against sign-off on W4
--------------------------------

The 0.017 ns that ``make clock_skew`` read over sign-off on W4 comes from the
parasitics. The check read the final stage's SPEF, which the router extracts,
while sign-off extracts the final DEF again in OpenROAD. Both readings count
the same 14,021 ``clk`` register pins (14,085 in the shift mode), take the
same rising edge midway between early and late arrival under the same 5%
derates, and have the same two registers at the ends of the skew. Only the
arrivals differ, and they differ by branch.

Register by register at the slow corner, the own check read W4's pins from
3.2 ps earlier to 16.6 ps later than sign-off (median 5.6 ps later). The
latest register, ``u_host_fmt.head_valid``, came out 15.3 ps late and the
earliest, ``u_reset_sync.in_reset[0]``, 1.8 ps early, which adds up to the
0.017 ns. W6 has the same spread (3.3 ps earlier to 21.8 ps later), but its
largest gaps sit on ``u_fetch_sched.a_cover``, away from the ends, and its two
ends were 8.2 and 6.6 ps late, so the skew agreed within 1.5 ps. The agreement
on W6, and probably on W0, was therefore a matter of which branches lay at the
ends.

From the sink rows of W4 at the slow corner in the function mode
(``build/laychk/clock_skew_func_slow.tsv`` against
``build/so_clocks/timing/func/slow_1p08V_125C/sta.tsv``)::

    sink  func  slow  clk  u_reset_sync.in_reset[0]$_DFF_P_/CLK        2.114827
    sink  func  slow  clk  u_host_fmt.head_valid$_DFFE_PP0P_/CLK       2.4169925
    sink  clk  u_reset_sync.in_reset[0]$_DFF_P_/CLK        2.116636
    sink  clk  u_host_fmt.head_valid$_DFFE_PP0P_/CLK       2.401728

To separate the parasitics from the way the arrivals are read, one session of
the router loaded W4's final database, the slow libraries and the function
SDC, and read either the final stage's slow SPEF or sign-off's. With
sign-off's SPEF the router gave 2.4015 ns at ``head_valid`` and 2.1164 ns at
``in_reset[0]``, within 0.2 ps of sign-off's figures. So the sinks, edges,
derates and clock reconvergence play no part here. Past the last buffer that
the two ends share, the gap grows by 12.6 ps along the ``head_valid`` branch.
About half of that comes at two weak tree cells and the stage after them, a
``sg13g2_buf_1`` (``clkbuf_13_11_0_clk``) and a ``sg13g2_buf_2``
(``clkbuf_leaf_191_clk``):

=================================== ========== ========== ========
pin (midway rise, ns)               final SPEF sign-off   diff ps
=================================== ========== ========== ========
``clkbuf_4_0_0_clk/X`` (shared)     0.4825     0.4796     +2.9
``clkbuf_13_11_0_clk/A``            1.7315     1.7241     +7.3
``clkbuf_13_11_0_clk/X``            1.9229     1.9126     +10.3
``clkbuf_14_11__f_clk/X``           2.1070     2.0949     +12.1
``clkbuf_leaf_191_clk/X``           2.4161     2.4007     +15.4
``u_host_fmt.head_valid/CLK``       2.4170     2.4015     +15.5
``clkbuf_7_2_0_clk/X``              1.0334     1.0324     +0.9
``clkbuf_leaf_118_clk/X``           2.1145     2.1161     -1.6
``u_reset_sync.in_reset[0]/CLK``    2.1148     2.1164     -1.5
=================================== ========== ========== ========

The ``buf_1`` drives a short net to the next buffer, ``clknet_13_11_0_clk``,
which the two extractions give 3.91 and 3.42 fF (both files carry
``*C_UNIT 1.12 PF``)::

    build/pnr/6_final_slow.spef                   *D_NET *105226 0.00390763
    build/so_clocks/parasitics/slow_1p08V_125C.spef  *D_NET *75459 0.00342053

This is the difference between the two extractions that tools/README.rst
records (2.6% more capacitance in the router's, mostly on small nets). On W4
all nets together carry 2.3% more in the router's SPEF. The 3,054 clock nets
under 20 fF carry a median 9.8% more (up to twice as much), and the 143 over
50 fF only 0.4% more. A branch whose small nets are driven by weak cells
therefore comes out late in the own check.

Readings on both layouts
~~~~~~~~~~~~~~~~~~~~~~~~

Skew in ns from ``make clock_skew_table CLOCK_SKEW_SIGNOFF=...`` on each
layout. The function and shift modes read the same in every row.

====== ====== ===== ========== ==========
layout corner clock own check  sign-off
====== ====== ===== ========== ==========
W6     slow   clk   0.1372     0.1387
W6     slow   hclk  0.0680     0.0727
W6     typ    clk   0.0960     0.0940
W6     typ    hclk  0.0573     0.0589
W6     fast   clk   0.0891     0.0922
W6     fast   hclk  0.0512     0.0524
W4     slow   clk   0.3022     0.2851
W4     slow   hclk  0.1053     0.1036
W4     typ    clk   0.2343     0.2269
W4     typ    hclk  0.0730     0.0712
W4     fast   clk   0.1864     0.1824
W4     fast   hclk  0.0575     0.0572
====== ====== ===== ========== ==========

The own check keeps reading the flow's own extraction, which is what the
flow's stages optimize, so on any layout it can differ from sign-off by the
few picoseconds that the weakest branches at the ends of the skew gather.
Read with sign-off's SPEF in place of the final stage's, every ``clk``
register pin at the slow corner came within 1.4 ps of sign-off on both
layouts, and every row above within 0.5 ps. Sign-off's clocks check stays
the figure of record.

Runs
~~~~

All on 26 December 2026 (UTC), from commit 5394707, in a build folder of
its own.

===== ============================================================ =============
time  command                                                      result
===== ============================================================ =============
20:47 ``make gds``                                                 W6, DEF md5
                                                                   754f12d4...
20:54 ``make clock_skew``                                          0.1372 ns
20:54 ``signoff run signoff/scaler.toml --only clocks``            0.1387 ns,
      ``--out build/so_clocks`` (437 s)                            clocks pass
21:02 ``5_2_route.odb`` copied over ``5_3_clock.odb``, then        W4, DEF md5
      ``make gds -o build/pnr/5_3_clock.odb``                      828dcda1...
21:04 ``make clock_skew``                                          0.3022 ns
21:04 ``signoff run signoff/scaler.toml --only clocks``            0.2851 ns,
      ``--out build/so_clocks`` (508 s)                            clocks pass
===== ============================================================ =============

Both final DEFs came out as recorded for W6 (run R6) and W4. W0 was not
rebuilt, so its 2.5 ps agreement was not traced. The comparison with
sign-off's SPEF was made in one session of the router loading W4's and W6's
final databases, and is not a make target.
