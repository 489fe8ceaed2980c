Integration notes
=================

These notes are for the chip team that places the scaler next to the GRAM
array, the DSI receiver, the timing controller and the source drivers.

Release 3.2
-----------

Release 3.2 is release 3.1 with one repair, laid out anew. A commit that
``rst_n`` met in the last two ``hclk`` cycles before ``PENDING`` fell could
still be lost. The outline, the pins and their order, the register map, the
clocks, the port budgets and the latency are release 3.1's.

For the chip:

* Every view changes; take them from ``make handoff``.
* ``rst_n`` clears a reset synchronizer in the register file at once and is
  released through its two ``hclk`` flops. A commit that is pending when
  ``rst_n`` falls lands at the first frame start after the reset, with
  ``PENDING`` 1 until then. Where ``rst_n`` falls within the setup time of the
  ``hclk`` edge at which ``PENDING`` would fall, ``PENDING`` tells whether the
  set will be applied after the reset.
* ``rst_n``'s wire keeps its bound of one ``clk`` period, now to the register
  file's synchronizer as well. Its minimum length stays 4 ``clk`` cycles.
* The five outputs that fall at the reset edge meet their port budgets at both
  corners (``make reset_outputs``): at the slow corner with +0.341 ns on the
  GRAM enables, +0.060 ns on the source-driver flags and +0.828 ns on
  ``host_ready``.
* Power on the sign-off workload is 99.1 mW at 7.0 ns. The layout has 631
  hold cells.

=========================== ========== ========== ==========================================
port group                  inside     slack      worst path
                            block, ns  ns
=========================== ========== ========== ==========================================
``gram_rd_data`` in         1.8        +0.108     ``gram_rd_data[12]``
GRAM outputs                1.8        +0.353     ``gram_rd_addr[16]``
``tcon_*`` in               3.4        +0.832     ``tcon_line_start``
``sd_*`` out                3.4        +0.945     ``sd_data[58]``
host stream in              3.8        +1.118     ``host_valid``
``host_ready`` out          3.8        over 2     ``host_ready``
AHB in and out (``hclk``)   11.0       over 8
=========================== ========== ========== ==========================================

The slacks are the slow corner's on release 3.2's final layout with its own
extraction (run T8, ``make port_groups``).

Release 3.1
-----------

Release 3.1 is release 3.0 with two repairs, laid out anew. A commit that a
reset of the ``clk`` domain undid is no longer lost, and the five outputs that
fall at the reset edge now meet their port budgets on that edge. The outline,
the pins and their order, the register map, the clocks, the port budgets and
the latency are release 3.0's.

For the chip:

* Every view changes; take them from ``make handoff``.
* The register file now samples ``rst_n`` on ``hclk`` as well, so a reset of
  the ``clk`` domain must span an ``hclk`` edge. Its minimum length, 4 ``clk``
  cycles, does so at the rated clocks.
* A commit that is pending when ``rst_n`` falls lands at the first frame
  start after the reset, and ``STATUS.PENDING`` stays 1 until then.
  ``PENDING`` now falls with the request, within 8 ``hclk`` cycles after the
  ``clk`` edge that samples the frame start that takes the commit.
* The GRAM address, mask and write data and ``sd_data`` have no reset. During
  and after a reset the GRAM address and data hold their last values with the
  enables low, and ``sd_data`` is 0 from the edge after the reset edge.
* ``host_ready``, ``gram_rd_en``, ``gram_wr_en``, ``sd_valid`` and ``sd_line``
  fall at the reset edge within their port budgets at both corners
  (``make reset_outputs``): at the slow corner with +0.173 ns on the GRAM
  enables, +0.412 ns on the source-driver flags and +0.865 ns on
  ``host_ready``.
* Power on the sign-off workload is 99.3 mW at 7.0 ns. The layout has 1,410
  hold cells, against release 3.0's 548.

=========================== ========== ========== ==========================================
port group                  inside     slack      worst endpoint
                            block, ns  ns
=========================== ========== ========== ==========================================
``gram_rd_data`` in         1.8        +0.019     ``u_gram_if.rd_data[50]``
GRAM outputs                1.8        +0.590     ``gram_rd_en``
``tcon_*`` in               3.4        +0.378     ``u_lbuf_ctrl.lb_men[5]``
``sd_*`` out                3.4        +1.581     ``sd_data[98]``
host stream in              3.8        +0.585     ``u_host_fmt.head_valid``
``host_ready`` out          3.8        over 2     ``host_ready``
AHB in and out (``hclk``)   11.0       over 2
=========================== ========== ========== ==========================================

The slacks are the slow corner's on release 3.1's final layout with the
flow's extraction (run T6, ``make endpoint_classes``). Sign-off read the
worst setup slack at +0.024 ns, on ``gram_rd_data[101]``.

Release 3.0
-----------

Release 3.0 is a speed grade: ``clk`` runs at 7.0 ns (142.9 MHz), so four
pixels a cycle give 571 Mpixel/s. It is a full-layer release of release
2.2's function, with the ERROR responses of release 2.2 in the RTL. The
outline, the pins and their order, the register map, the port behaviour
cycle for cycle and the latency are release 2.2's. The latency is 10
cycles from the ``clk`` edge that samples ``tcon_line_start`` to beat 0 on
the source-driver bus (specification, Scan-out), so the timing controller
issues line start as far ahead as before. The sign-off configuration's
``[frozen]`` table holds pins, pin order and outline against release 2.0's
final DEF, and ``make pin_table`` checks the pin table against it.

For the chip:

* The chip changes the clock only: ``clk`` at 7.0 ns with the same 0.24 ns
  setup and 0.05 ns hold uncertainty. ``hclk`` stays at 20 ns and scan shift
  at 40 ns on both clocks.
* The port budgets are the same in nanoseconds, so the block's share
  shrinks with the period. The GRAM array keeps 5.2 ns on each side, which
  leaves the block 1.8 ns on ``gram_rd_data`` and on the GRAM outputs. The
  source-driver bus keeps 3.6 ns, the host stream 3.2 ns and the AHB slave
  9.0 ns on ``hclk``. The worst slack of each at the slow corner is in the
  table below.
* Every view changes (netlist, parasitics, timing views, SDC at 7.0 ns);
  take them from ``make handoff``. The clock insertion at the slow corner is
  about 2.61 ns at the ``clk`` registers (1.14 ns fast), and the SRAM clock
  pins are tapped about 1.4 ns ahead of them.
* Power on the sign-off workload is 100.3 mW at 7.0 ns, against 86.5 mW
  for release 2.2 at 8.0 ns (section Power below).
* The spare cells are new cells of a new layout, 32 islands with nothing
  used, and every spare pin has an access point for the router (section
  Spare cells).

=========================== ========== ========== ==========================================
port group                  inside     slack      worst endpoint
                            block, ns  ns
=========================== ========== ========== ==========================================
``gram_rd_data`` in         1.8        +0.422     ``u_gram_if.rd_data[81]``
GRAM outputs                1.8        +0.736     ``gram_rd_addr[10]``
``tcon_*`` in               3.4        +0.837     ``u_lbuf_ctrl.lb_men[2]``
``sd_*`` out                3.4        +1.045     ``sd_data[78]``
host stream in              3.8        +0.820     ``u_host_fmt.u_head_gate`` enable
``host_ready`` out          3.8        +2.519     ``host_ready``
AHB in (``hclk``)           11.0       +4.989     ``u_ahb_regs.hrdata[5]`` from ``haddr[5]``
AHB out (``hclk``)          11.0       +9.374     ``hreadyout``
=========================== ========== ========== ==========================================

The slacks are the slow corner's on release 3.0's final layout with the
flow's extraction (run F3, ``make endpoint_classes``), from which sign-off
read the worst setup slack within 2 ps (+0.421 ns).

Release 2.2
-----------

Release 2.2 is release 2.1 with a metal-only ECO: a transfer to an offset
where no register lives, or a write to ``STATUS``, now gets the two-cycle
ERROR response instead of OKAY (interface specification, Registers). Six
spare gates of one island make the change, and only Metal2, Via1, Via2 and
Metal3 differ from release 2.1 (section Spare cells, and the mask list below).
The base layers, the clock tree, the grid, the pins and every layer from Via3
up are release 2.1's, which the ECO's sign-off configuration checks against
release 2.1's final DEF.

For the chip:

* A driver that reads or writes an unmapped offset now sees ERROR on the
  bus. Software that relied on unmapped offsets reading 0 must change.
* The masks to remake are Metal2, Via1, Via2 and Metal3. ``make handoff``
  writes ``mask_list.txt`` with the views, from ``make mask_list``, which
  XORs the two GDS files layer by layer.
* The netlist, the parasitics and the timing views change only in the
  slave's response logic; take them from ``make handoff``. The clock
  insertion and skew are release 2.1's.

Release 2.1
-----------

Release 2.1 is release 2.0 with a new clock tree inside the block. Function,
latency, throughput, the lane gating, the spare cells, the outline, the pins
and their order are release 2.0's: the sign-off configuration's ``[frozen]``
table holds pins, pin order and outline against release 2.0's final DEF,
rebuilt from its commit by ``make release_2.0``, and ``make pin_table``
checks the pin table against the same DEF.

For the chip:

* Every view changes again (netlist, parasitics, timing views, SDC); take
  them from ``make handoff``.
* The clock insertion at the slow corner rises from about 2.08 to 2.28 ns at
  the ``clk`` flops (1.45 ns typical, 0.99 ns fast) and the skew at the flops
  falls from 0.506 to 0.139 ns. The Liberty arcs count from the ``clk`` port
  and include the new insertion.
* Clock gates whose flops lay far apart are split into copies by place,
  named ``<gate>_part<n>``, with the same enable and test enable. The spare
  flops' gate is split into 12 such copies (section Spare cells).
* Power on the sign-off workload is 86.5 mW against release 2.0's 88.8 mW,
  with the tree at 13.9 mW against 16.0.

Release 2.0
-----------

Release 2.0 is a full-layer respin of release 1.1's function, ``BLANK``
included, at the same 125 MHz, the same 10-cycle latency and the same
registers. Its lanes and window register rest on native pixels, which cuts
the block's power on the sign-off workload (specification, Interpolation).
The outline, the pins and their order are those of release 1.1: the
floorplan places every pin from a table written from release 1.1's final DEF
(``flow/pins.tcl``, checked by ``make pin_table``), and the sign-off
configuration's ``[frozen]`` table holds pins, pin order and outline against
that DEF, rebuilt from its commit by ``make release_1.1``. The netlist at the
RTL freeze of release 2.0 fits release 1.1's core within 0.13 rows of area
(``make floorplan_check``), so nothing was resized.

For the chip:

* Every view changes (netlist, parasitics, timing views, SDC), and the
  chip team takes them from ``make handoff`` as before.
* The block's clock tree now runs on Metal4 and Metal5 inside the block. The
  block's obstructions in the LEF cover it as before.
* Spare cells are placed over the core for later metal-only changes (section
  Spare cells).
* Capture in scan test must pulse one clock at a time. The shift mode no
  longer times hold into the scan flops' ``D`` pins, and the functional mode
  never timed hold from ``hclk`` to ``clk``, so a capture that pulses both
  clocks together is not covered.

Release 1.1 added ``CTRL.BLANK`` as an ECO on release 1.0's routed database
(runs/eco_blank.rst). Both earlier releases are rebuilt from their commits by
``make release_1.0`` and ``make release_1.1`` (README, Releases).

Views
-----

``make handoff`` builds the views of release 3.0 from its routed layout into
``build/handoff`` and then reads them all back in a fresh session. It takes
about a minute.

===================== ======================================= ================================================
file                  content                                 how it is made
===================== ======================================= ================================================
``scaler.gds``        layout with the kit's cells and SRAMs   copy of the layout flow's final GDS
``scaler.lef``        abstract: outline, pins, obstructions   ``write_abstract_lef`` on the routed database
``scaler.v``          final netlist, flat                     ``write_verilog`` on the routed database, without
                                                              fill and tap cells (antenna diodes stay in)
``scaler_slow.spef``  parasitics of the slow corner           the typical SPEF with 1.12 times its capacitance
``scaler_typ.spef``   parasitics of the typical corner        extraction of the routed database with the
                                                              kit's nominal rules
``scaler_fast.spef``  parasitics of the fast corner           the typical SPEF with 0.88 times its capacitance
``scaler_slow.lib``   timing model, 1.08 V, 125 C             ``write_timing_model`` on the routed database
                                                              and that corner's SPEF, from
                                                              ``scaler_func.sdc`` without driving cells, with
                                                              only that corner's Liberty loaded
``scaler_typ.lib``    timing model, 1.20 V, 25 C              as the slow view
``scaler_fast.lib``   timing model, 1.32 V, -40 C             as the slow view
``scaler_func.sdc``   constraints of the functional mode      ``flow/handoff_sdc.tcl``, which runs the
                                                              project's functional SDC on the routed database
                                                              with the tree built and writes it out resolved
``scaler_shift.sdc``  constraints of scan shift               as the functional SDC, from the shift SDC
``stage_slack.rpt``   worst setup slack of each lane stage    the table of ``make stage_slack``, slow corner,
                      and the port paths                      handed on whatever its verdict
``run/``              session logs, the read-back report      the sessions above
                      and the model's SDC
===================== ======================================= ================================================

The kit has one set of extraction rules, and they are nominal. Sign-off
reads the slow corner with 1.12 times their capacitance and the fast corner
with 0.88 times, and the SPEF files carry exactly that. The slow and fast
files are the typical one with only the ``*C_UNIT`` line changed (``1.12
PF`` and ``0.88 PF``), so a reader that takes the unit from the header sees
the scaled values. As in sign-off, every via cut has the technology LEF's
resistance (20 ohm on ``Via1`` to ``Via4``) and the metal fill is left out
of the extraction. The Liberty arcs count from the ``clk`` port and so include the
block's clock insertion delay (about 2.3 ns at the slow corner), and they
carry no derate, so the chip's SDC applies its own. Scan ports have no arcs
in these functional views.

The SDC files are plain SDC and source nothing. The project's own SDC counts
every port budget from the mean clock arrival at the registers, through a
procedure of the sign-off command. In the hand-off files each budget is given
against the clock pin of the register nearest that mean (``-reference_pin``),
so it holds at every corner, and a comment above it gives the mean arrival
at the slow and fast corners. For example, the functional file of run R3
times ``gram_rd_data`` against the clock pin of
``u_fetch_sched.row_base[6]$_DFFE_PP0P_``, the register nearest the mean
``clk`` arrival of 2.188 ns at the slow corner as the layout session reads
it. The block therefore takes the data to settle at most about 7.4 ns
(5.2 + 2.2) after the ``clk`` edge at its port. The register names change
with every layout. The exceptions name the synchronizer and staged-set cells
one by one, each with its reason as a comment, and ports and clocks are
named as in the project's SDC.

The read-back (``make handoff_check`` runs it alone on the views as they
stand) reads the LEF over the kit's technology LEF, the three Liberty views,
the netlist linked against the kit's cells and the SRAM views, the SDC of
each mode and the SPEF of each corner. It fails on any error or warning but two: the
warning that ``scan_out`` has no arcs in the Liberty views, and the one that
a session with two modes gives for commands that name no scene. It also fails
where the pins of the LEF or a Liberty view differ from the netlist's ports,
where a net with a load has no parasitics, or where the worst setup or hold
slack of a mode at the slow or fast corner differs by more than 0.5 ps from
the project's SDC on the routed database. The top four read data bits of
each line-buffer SRAM (``A_DOUT[60]`` to ``A_DOUT[63]``) drive nothing, so
their 24 nets have no parasitics.

Spare cells
-----------

The block carries spare gates and scan flops for a later change in metal
only. They sit in 32 islands on an 8 x 4 grid over the core, placed after
global placement and before the clock tree, and every island holds the same
mix:

=================== ========== ========
cell                per island in block
=================== ========== ========
``sg13g2_inv_1``    2          64
``sg13g2_nand2_1``  2          64
``sg13g2_nor2_1``   2          64
``sg13g2_mux2_1``   1          32
``sg13g2_a21oi_1``  1          32
``sg13g2_o21ai_1``  1          32
``sg13g2_xor2_1``   1          32
``sg13g2_buf_4``    1          32
``sg13g2_sdfrbp_1`` 2          64
``sg13g2_tielo``    3          96
``sg13g2_tiehi``    1          32
=================== ========== ========

In release 2.0 one ``sg13g2_slgcp_1`` (``spare_clock_gate``, near the core
centre) clocked all 64 spare flops. From release 2.1 that gate is split by
place like the other far-reaching gates: ``spare_clock_gate`` and
``spare_clock_gate_part1`` to ``_part11`` each clock the four to eight spare
flops of nearby islands. Their enables and test enables are all on
``scan_en``, so the spare flops clock only in scan shift. Repair upsized some of them to
``sg13g2_sdfrbp_2``. The spares take 8,740 um2 at global placement, 0.49% of
the standard cells.

The islands' centres lie on columns at about x = 194, 562, 929, 1298, 1668,
2029, 2401 and 2767 um, and on rows at about y = 223 (above the south line
buffers), 563 and 926 (lane band) and 1334 um (north band). Islands 02, 05,
26 and 29 sit in the streets between the line buffers (y = 201 and 1289 um),
and the other islands of the outer rows moved off the line buffers to their
nearer free side. ``build/pnr/reports/3_1_spares.tsv`` lists every spare
with its cell and position.

======================== ================ =============
utilization              without spares   with spares
======================== ================ =============
after global placement   63.28%           63.49%
placed                   63.80%           64.01%
routed                   66.55%           66.75%
======================== ================ =============

Every spare gate input is tied low by its island's tie cells (at most 8 pins
each), and its output has no net. The gates, ties and tie nets carry
dont_touch in the database. A spare flop has its D tied low, its reset tied
high, its scan enable on ``scan_en`` and its clock from its
``spare_clock_gate`` copy. The spare flops end their ``clk`` chains, one to four to
a chain, ahead of the scan-out gate.

To use a spare gate, its inputs move from the tie net to the new signals and
its output is connected to the loads. To use a spare flop, D and Q are
connected, its clock pin moves from the spare tree to a ``clk`` leaf net or a
clock gate output near the island, and its reset moves onto the reset of the
registers around it where the new register needs one. The flop keeps its
scan input, scan enable and place in its chain, so full scan still holds.
The ECO script must clear dont_touch on the cells and nets it edits. Only the
routing layers change.

Release 2.2 used six spare gates of island 17 for its metal-only ECO (ERROR
for unmapped words and ``STATUS`` writes, runs/eco_unmapped.rst). Positions
are the cells' origins in the final layout:

======================= ================== ============== ==============================
spare                   cell               x, y (um)      function in release 2.2
======================= ================== ============== ==============================
``spare_17_4_nor2_1``   ``sg13g2_nor2_1``  573.60, 918.54 word below 16
``spare_17_2_nand2_1``  ``sg13g2_nand2_1`` 568.80, 926.10 word above 3
``spare_17_7_a21oi_1``  ``sg13g2_a21oi_1`` 564.00, 926.10 neither COMMIT nor a STATUS read
``spare_17_8_o21ai_1``  ``sg13g2_o21ai_1`` 566.40, 926.10 transfer accepted
``spare_17_1_inv_1``    ``sg13g2_inv_1``   576.48, 926.10 no error
``spare_17_3_nand2_1``  ``sg13g2_nand2_1`` 571.68, 918.54 error or refused, into the
                                                          response registers' nand2
======================= ================== ============== ==============================

Release 3.0 is a new layout, so its spares are all unused: 32 whole
islands. Each island's unconnected spare pins are routed on a net of their
own during detailed routing, which the final stage removes, so that other
nets leave a way into every pin. The final stage then asks the router's
access search for every spare pin and stops on one without an access point
(run F3: 0 of 416 unconnected pins without one). In release 2.1's layout,
which had no such nets, 24 spare pins had none, ``spare_17_0_inv_1``'s
output among them.

The ECO's inputs were release 2.1's own address decodes, tapped at a cell
pin on Metal1 with their old wire kept, so the wires above Metal3 of the
tapped nets stayed as they were. The recipe for a spare flop above has not
been used by any ECO yet, so it is untried.

Neighbours
----------

GRAM array
  The scaler launches ``gram_rd_addr`` at edge n and captures
  ``gram_rd_data`` at edge n + 2, with 5.2 ns of output and input delay on
  each side. The array's owner must confirm that the array returns data by
  5.2 ns after edge n + 1. An array that needs one more cycle would shift
  every native and low-resolution word by one read and is not supported.
  Writes carry a per-pixel mask. A read and a write of one word in one cycle
  are not ordered by the scaler.

DSI receiver
  The host stream runs on ``clk``. ``host_ready`` comes from a flop and may
  fall while a beat is offered. Beats before the first ``WINDOW`` command
  after a ``clk`` reset go to the default window (the interface
  specification, host stream).

Timing controller
  ``tcon_line_start`` must lead each line by exactly the frozen latency of 10
  cycles, and ``tcon_frame_start`` must lead the first line of a frame by at
  least 700 cycles. Lines must be at least ``WIDTH / 4 + 16`` cycles apart,
  and four lines must leave ``WIDTH / 4 + 32`` read slots free of native
  beats (347-cycle lines meet this for every region table).

Fabric
  The AHB-Lite slave runs on ``hclk`` and uses ``hresetn`` directly, which
  must be asserted for at least 8 ``hclk`` cycles and released on an ``hclk``
  edge.

Clocks and resets
-----------------

``clk`` and ``hclk`` are asynchronous. The only paths between them are the
commit request, the acknowledge, two status bits and the staged register set
(from release 1.1 with ``BLANK``), which the ``clk`` domain copies only while
the synchronized request holds it still. ``rst_n`` is synchronized inside the
block and needs at least 4 ``clk`` cycles with ``clk`` running. It also clears
a reset synchronizer in the register file at once, so that a commit that a
reset undoes is made again.

``host_ready``, ``gram_rd_en``, ``gram_wr_en``, ``sd_valid`` and ``sd_line``
fall at the edge at which the ``clk`` domain enters reset, through their
flops' clear pins. Those paths are timed to the port budgets by ``make
reset_outputs``, with the clear and preset arcs turned on. The GRAM address,
mask and write data keep no reset and hold their last value through a reset,
since the enables qualify them. ``sd_data`` has no reset either, and is 0 from
the edge after the reset edge.

Power
-----

Release 3.0 draws 100.3 mW on the sign-off workload at the typical corner
and 7.0 ns. At the same energy per pixel, release 2.1's 86.5 mW at 8.0 ns
(run W6, runs/clock_skew.rst) would be 98.9 mW. The 1.4 mW above that is
mostly the clock tree, with 4,009 buffers and inverters against 3,798, while
the hold cells fell from 782 to 548.

============================= ========= ========= =================
group                         2.1 mW    3.0 mW    2.1 mW x 8/7
============================= ========= ========= =================
flip-flops                    44.8      51.3      51.2
clock tree buffers, inverters 13.3      16.7      15.2
combinational logic           17.9      20.2      20.5
SRAMs                         9.5       10.8      10.9
hold cells                    0.3       0.6       0.3
clock gates                   0.6       0.7       0.7
total                         86.5      100.3     98.9
============================= ========= ========= =================

Release 2.0 drew 88.8 mW and release 1.1 114.3 mW at 8.0 ns
(runs/release_2.0.rst). About a third of
that workload's beats are native, and the saving comes mostly from lanes
resting on them, so a frame that is scaled throughout gains little from
release 2.0.

The supply pins are the TopMetal1 straps (``VDD`` and ``VSS``). The block's
static IR drop is held to 3% of the supply at its TopMetal1 pins. The chip's
own grid adds its drop on top, so the chip-level budget must reserve its share
for the path from the bumps to these straps. TopMetal2 is free over the whole
block.

Test
----

In ``test_mode`` the reset synchronizer is bypassed and ``rst_n`` drives the
``clk`` domain directly. There are 32 scan chains, each on one clock, stitched
by location, with the spare flops at the ends of ``clk`` chains. Capture must
pulse one clock at a time: hold from ``hclk`` to ``clk`` is timed in neither
mode. ``scan_en`` also drives the test enable of every clock gate, and
``scan_out`` is 0 while ``scan_en`` is low. In shift mode both clocks run at
40 ns and every port has 25% of the period.
