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
in the run records, and the outline has been fixed since RTL freeze.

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

The outline was derived from the frozen netlist as it is placed, so every
flop counts at the area of its scan twin (``sg13g2_sdfrbpq_1`` at 63.50 um2 in
place of ``sg13g2_dfrbpq_1`` at 48.99 um2). Port buffers, the clock trees and
repair come later and are not counted. Of the outlines of whole rows (3.78 um)
and sites (0.48 um) whose die is exactly twice as wide as it is tall, with
margins of at least 10 um that are whole sites across and whole rows up, we
took the one nearest 62%:

=============================== ===========================================
figure                          value
=============================== ===========================================
synthesized cells               1,512,210 um2
scan twins of 15,852 flops      +230,095 um2
cells as placed                 1,742,305 um2
line-buffer SRAMs               900,614 um2
core needed at 62%              (1,742,305 + 900,614) / 0.62 = 4,262,773 um2
core                            6,118 sites x 384 rows = 2936.64 x 1451.52 um
                                = 4,262,592 um2, 62.00%
margins                         13.44 um across (28 sites), 15.12 um up
                                (4 rows)
die                             2963.52 x 1481.76 um = 4.391 mm2, 2:1
=============================== ===========================================

The die's height must be a whole number of rows, since the floorplan lifts
the core onto the row grid, and its width a whole number of sites, so exactly
2:1 holds only when the rows in the die's height are a multiple of four. The
margins across then take up the rest. Three buffers of 784.48 um leave
2936.64 - 2353.44 = 583.2 um of core width, so two streets of 291.6 um. The
north band is set to 150 um and comes out 148.86 um deep once the north row
is snapped to the row grid. The synthesized logic is smaller than the plan's
estimate (1.51 mm2 of cells against 2.0), so the die is 4.39 mm2 against the
plan's 4.7.

Since RTL freeze the outline is a fixed setting in the floorplan section of
the layout settings, and the floorplan stage lays it as given:

============= ============================
setting       value (um)
============= ============================
``DIE_AREA``  0 0 2963.52 1481.76
``CORE_AREA`` 13.44 15.12 2950.08 1466.64
============= ============================

The stage stops if the core is not whole rows and sites or a margin is off
its pitch, and again if the laid die or core differs from the settings. It
lays the same database as the search did for release 1.0, so the routed DEF of
release 1.0 is rebuilt unchanged.

Utilization bound
~~~~~~~~~~~~~~~~~

With the outline fixed, ``make floorplan_check`` bounds the netlist that has
to fit into it. It sums the synthesized netlist as it will be placed, every
flop at its scan twin's area and the SRAMs included, and divides by the fixed
core of 4,262,592 um2. The bound is ``FLOORPLAN_MAX_UTILIZATION`` in the
floorplan section of the layout settings.

Up to release 2.2 the check sized the netlist's own outline at 62% and let
its core differ from the fixed one by one row of area at most (2936.64 x 3.78
= 11,100 um2). Release 3.0 is synthesized for 7.0 ns on the same outline, and
its larger cells and any cloned or retimed registers need more room than
that. The bound is therefore one point above the freeze:

=================================== ==========================================
figure                              value
=================================== ==========================================
cells and macros at the freeze      1,742,305 + 900,614 = 2,642,919 um2, 62.00%
one row of core at 62% (old rule)   6,882 um2, 0.26% of the cells and macros
bound                               63.0% of 4,262,592 = 2,685,433 um2
room above the freeze               42,514 um2, 1.6% of the cells and macros
                                    (2.4% of the standard cells)
release 3.0, synthesized at 7.0 ns  1,750,582 + 900,614 = 2,651,196 um2, 62.20%
                                    (34,236 um2 under the bound)
release 3.0, routed (run F3)        2,833,772 um2, 66.48%, with the port
                                    buffers, the tree, hold cells and repair
=================================== ==========================================

The same bound is read on the database after the scan swap, over its laid
core, and the check fails there on any flop left without scan. It also checks
that the laid die and core are the settings.
``make floorplan_check_bad_input`` adds 1,400 plain flops to the netlist
(88,900 um2 at their scan twins' area) and passes only when the check fails
on the netlist's area.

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

Port and SRAM budgets at 7.0 ns
-------------------------------

At 7.0 ns the GRAM array keeps its 5.2 ns on each side, so the block has
1.8 ns on the read data and on the GRAM outputs, against 2.8 ns at 8.0 ns.
The SRAM's read takes 6.4 to 6.6 ns at the slow corner in its Liberty. These
three paths were the closest to the clock in the baseline at 7.0 ns
(runs/speed_baseline.rst), so their budgets are laid out here. The figures
are from the worst path of each class at the slow corner on release 3.0's
final layout (``make endpoint_classes``).

The input delay counts from the mean register arrival taken late, and the
capture flop's clock is taken early, so the 5% derates cost about a tenth of
the 2.7 ns insertion on every port path. A port register with a short path
also needs a hold cell, because the minimum input and output delays are 0
and the same spread of the clock then works against hold at the fast corner.

========================================== ============ ============
GRAM read capture                          ns           left, ns
========================================== ============ ============
period less the input delay                7.0 - 5.2    1.800
setup uncertainty                          0.240        1.560
clock derates (2.748 late, 2.458 early)    0.290        1.270
``sg13g2_sdfrbpq_2`` setup at ``D``        0.336        0.934
port buffer and wire                       0.147        0.787
hold cell (``sg13g2_dlygate4sd2_1``)       0.365        0.422
========================================== ============ ============

The capture flops are placed behind their pins (``flow/capture_place.tcl``).
Before global placement each flop that takes a ``gram_rd_data`` bit is put
in the four rows under the north edge at its pin's x, and it is held there
while the rest is placed. Without this, 114 of the 120 flops went into the
lane band toward their loads, up to 1,000 um from the pin, and the port
buffer spent 0.35 to 0.56 ns on that wire. The long wire now lies behind the
flop, on paths into the fetch scheduler that have a whole cycle. The pins
are denser than the flops, which are 17 to 19 um wide, so a flop lies at most
155 um across from its pin.

Two other means were held in reserve and not needed. A late clock tap for
the capture flops is limited by the port registers' window, read strictly as
2% of the period (140 ps), and the flops would pay it back on every path
that leaves them. A capture flop without the scan mux has less setup but
would drop the bits from the scan chains.

========================================== ============ ============
GRAM outputs                               ns           left, ns
========================================== ============ ============
period less the output delay               7.0 - 5.2    1.800
setup uncertainty                          0.240        1.560
clock derates (2.692 late, 2.481 early)    0.211        1.349
``sg13g2_sdfrbpq_1`` clock to ``Q``        0.375        0.974
hold cell and output buffer                0.278        0.696
common clock path credit                   0.040        0.736
========================================== ============ ============

========================================== ============ ============
SRAM read                                  ns           left, ns
========================================== ============ ============
period                                     7.0          7.000
setup uncertainty                          0.240        6.760
``sg13g2_sdfrbpq_1`` setup at ``D``        0.319        6.441
SRAM clock to ``A_DOUT``, derated          6.774        -0.333
clock advance as timed (1.177 to 2.439)    1.262        0.929
common clock path credit                   0.097        1.026
========================================== ============ ============

The SRAM read is closed by its clock advance, now 1.4 ns where it was
1.2, and by placing the 60 read data flops of each SRAM in the rows along its
pin edge, at the x of their pins. The address and write data paths into the
SRAM had 2.0 ns to spare at placement with 1.2 ns of advance, and 2.3 ns
with 1.4 ns once the capture flops were placed, so the extra 0.2 ns costs
them nothing that matters. In the baseline the read data crossed up to
732 um to its flop behind two inverters.

Clocks
------

``clk`` enters at the middle of the east edge and is built as one tree. Its
nets route on Metal4 and Metal5 alone, and the tree builder and its repair
take the mean of those two layers' wire (0.66 ohm/um, 0.126 fF/um, scaled by
corner as every estimate is). From release 2.1 the tree is built in three
steps, each against one cause of the skew that release 2.0 left
(runs/clock_skew.rst):

* Clock gates whose flops span more than 500 um either way, or lie on both
  sides of the north SRAM row, are split before the tree is built: each part
  of their flops gets a copy of the gate cell at its middle, with the same
  clock, enable and test-enable nets (``<gate>_part<n>``). Release 2.1 has
  202 ``clk`` gates, 67 from the RTL and 135 copies over 53 of them; the
  spare flops' gate is one of those split, into 12.
* The builder puts a cell at least every 600 um, so no clock net runs
  2,000 um or more on its own. Leaves take at most 8 flops within 150 um.
  The tree is 8 to 19 cells deep from the port; each gate has 0 to 4
  levels of cells beneath it.
* After detailed routing, stage ``5_3_clock`` evens out the routed tree on
  the slow corner's extraction, round by round, keeping a round only where
  the skew falls. It took the skew from 0.302 to 0.139 ns in four rounds.

After global routing, every clock driver whose edge is slower than 0.15 ns
at the slow corner is taken one size up before timing repair, the spare
branch included. The SRAM clock pins sit on earlier taps, about 1.4 ns ahead
of the flops around them (1.39 to 1.41 ns at the tree stage of release 3.0), so that the
SRAM read meets setup and the SRAM's input hold is met without hundreds of
hold buffers. ``hclk`` has its own small tree, with delay cells at its root
that bring its mean arrival behind ``clk``'s. Every register bank and pipeline
group sits behind a clock gate (``sg13g2_slgcp_1``) whose test enable is
``scan_en``, and from release 2.0 the lanes' and the window register's gates
close on native pixels.

Release 2.1's tree as sign-off reads it on its layout (run W6; the release
run repeats it), register pins midway between early and late arrival, the
SRAMs and the gates left out:

============== ========== ========== ===============
corner         ``clk``    ``hclk``   ``clk`` skew,
               mean ns    mean ns    both modes
============== ========== ========== ===============
slow           2.283      2.527      0.139 ns
typical        1.454      1.554      0.094 ns
fast           0.991      1.007      0.092 ns
============== ========== ========== ===============

The shift mode opens the spare flops' gates and reads the same skew, since
the spare flops lie inside the spread. Release 2.0 read 0.506 ns at slow.
The shift mode times the two clocks together. Hold into the scan flops' ``D``
pins is waived there, because the scan mux deselects them.

The reset synchronizer drives over 15,000 reset pins. It is placed in the
north rows between the ``gram_rd_en`` and ``gram_wr_en`` pins, because five
of those pins make outputs fall: ``host_ready``, ``gram_rd_en``,
``gram_wr_en``, ``sd_valid`` and ``sd_line`` are cleared through their flops'
clear pins at the reset edge, and the GRAM enables leave only about 1.4 ns from
the synchronizer's clock pin to the port. The five flops take the reset from
their own copy of the tree's root (the test-mode mux and the inverter behind
it), with a chain of strong buffers, one every 450 um, to the flops further
away. The flow bounds the assertion at their clear pins (0.8 ns for the GRAM
enables, 2.4 ns for the source-driver flags and 2.7 ns for ``host_ready``, from
the synchronizer's clock pin), and the routed repair also bounds their outputs
(0.8 ns from their own clock pins). The rest of the tree reaches the far corner
of the core with its recovery margin.

Power
-----

The grid has Metal1 rails under the rows and TopMetal1 straps north to south
(10 um wide at a 151.2 um pitch), which are the block's supply pins. The rails
climb straight to TopMetal1. Metal5 straps (2 um at 20.16 um) run east to west
only over the SRAMs, where they cross the SRAMs' Metal4 supply pins
(``VDD!``, ``VDDARRAY!`` and ``VSS!``). Over the cells, Metal5 straps would
run parallel to the rails and carry none of their current, and they would
block via stacks from the rails near them, so the plan's Metal5 straps over
the whole core were left out. TopMetal2 is left to the chip, and the metal
fill leaves it empty.

For 300 mW at 1.2 V (250 mA), a 10 um TopMetal1 strap at 151.2 um over the
1.4 mm core drops about 5 mV even if it were fed only at its ends, the Metal1
rails between straps 0.4 mV, and the Metal5 straps over each SRAM under 1 mV.
The static IR drop is held to 3% of the supply on each rail. This limit
covers the block alone, and the chip's share of the drop comes on top, so the
chip-level budget must allow for it.

Test
----

Every flop becomes a scan flop after the floorplan, and 32 chains are stitched
by location after the first global placement, with ``clk`` and ``hclk`` flops
never in one chain and no chain ending on a synchronizer's first stage.
