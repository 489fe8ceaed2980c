Floorplan, clocks and power
===========================

The scaler is one hardened level. Its floorplan follows the data flow: GRAM
words enter at the north edge, low-resolution lines are written into six line
buffers, the window and the four lanes sit between the buffers, and the
source-driver bus leaves at the south edge.

Outline
-------

The outline is a wide 2:1 rectangle at 62% utilization, counting standard
cells and macros over the core. The six line buffers take 6 x 784.48 x 191.34
um = 0.90 mm2. With the logic estimate of 2.0 mm2 the core is (2.0 + 0.90) /
0.62 = 4.68 mm2, so about 3.06 x 1.53 mm. The figures measured at each run are
in runs/, and the outline is fixed at RTL freeze.

.. code-block:: text

    north:  GRAM pins
    +-----------------------------------------------------------+
    | north band: GRAM flops, scheduler, native pixel pipeline   |
    +----------+---------+----------+---------+----------+------+
    | LB0 (R0) | street  | LB1 (R0) | street  | LB2 (R0) |  pins face south
    +----------+---------+----------+---------+----------+
    | capture flops of LB0 to LB2, window registers              |
    | lane 0      lane 1      lane 2      lane 3                 | east: clk,
    | host formatter and register file at the west end           | rst_n, test
    | capture flops of LB3 to LB5                                |
    +----------+---------+----------+---------+----------+
    | LB3 (MX) | SD pins | LB4 (MX) | SD pins | LB5 (MX) |  pins face north
    +----------+---------+----------+---------+----------+
    south: source-driver and timing-controller pins in the two gaps

Three buffers of 784.48 um in a row leave 3.06 - 2.35 = 0.71 mm, so two
streets of about 0.35 mm. The streets carry fill data south from the north
band and the output bus to the south pins. Every buffer faces the lane band, so
no signal crosses one (Metal1 to Metal4 are blocked over the SRAMs and Metal5
runs across them only east to west).

Pins
----

============================= ======= ===========================================
ports                         edge    reason
============================= ======= ===========================================
``gram_*``                    north   the array block lies north
``host_*``, AHB, ``hclk``     west    DSI receiver and fabric
``sd_*``, ``tcon_*``          south   source drivers; pixels 0 and 1 in the west
                                      gap, 2 and 3 in the east gap
``clk``, ``rst_n``, test      east    clock root at the middle of the east edge
============================= ======= ===========================================

Clocks
------

``clk`` enters at the middle of the east edge and is built as one tree. The
SRAM clock pins sit on earlier taps, about 1 ns ahead of the flops around
them. The SRAM read then has about 1.6 ns of slack at the slow corner instead
of 0.6, and the SRAM's input hold (``A_DIN`` and ``A_BM`` up to 1.05 ns at the
slow corner, ``A_ADDR`` 0.85 ns) is met without hundreds of hold buffers.
``hclk`` has its own small tree at the west end. Every register bank and
pipeline group sits behind a clock gate (``sg13g2_slgcp_1``) whose test enable
is ``scan_en``.

Power
-----

The grid has Metal1 rails under the rows, Metal5 straps east to west and
TopMetal1 straps north to south, which are the block's supply pins. The Metal5
straps cross the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and
``VSS!``). TopMetal2 is left to the chip. The static IR drop is held to 3% of
1.08 V (32 mV) on each rail. This limit covers the block alone, and the chip's
share of the drop comes on top, so the chip-level budget must allow for it.

Test
----

Every flop becomes a scan flop after the floorplan, and 32 chains are stitched
by location after the first global placement, with ``clk`` and ``hclk`` flops
never in one chain and no chain ending on a synchronizer's first stage.
