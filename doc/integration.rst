Integration notes
=================

These notes are for the chip team that places the scaler next to the GRAM
array, the DSI receiver, the timing controller and the source drivers.

Views
-----

``make handoff`` builds the views into ``build/handoff``: the GDS, the LEF
abstract, Liberty timing views for the slow, typical and fast corners, the
final netlist, one SPEF and the SDC of each mode. The kit has one set of
extraction rules, so the one SPEF serves every corner. The Liberty arcs count
from the ``clk`` port and so include the block's clock insertion delay (about
2.4 ns at the slow corner), and they carry no derate, so the chip's SDC applies
its own. Scan ports have no arcs in these functional views. The SDC copies
source the sign-off command's SDC procedures (``at_mean_arrival``).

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
commit request, the acknowledge, two status bits and the staged register set,
which the ``clk`` domain copies only while the synchronized request holds it
still. ``rst_n`` is synchronized inside the block and needs at least 4
``clk`` cycles with ``clk`` running.

Power
-----

The supply pins are the TopMetal1 straps (``VDD`` and ``VSS``). The block's
static IR drop is held to 3% of the supply at its TopMetal1 pins. The chip's
own grid adds its drop on top, so the chip-level budget must reserve its share
for the path from the bumps to these straps. TopMetal2 is free over the whole
block.

Test
----

In ``test_mode`` the reset synchronizer is bypassed and ``rst_n`` drives the
``clk`` domain directly. There are 32 scan chains, each on one clock, stitched
by location. ``scan_en`` also drives the test enable of every clock gate, and
``scan_out`` is 0 while ``scan_en`` is low. In shift mode both clocks run at
40 ns and every port has 25% of the period.
