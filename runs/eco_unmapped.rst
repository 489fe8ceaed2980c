Metal-only ECO: ERROR for unmapped words and STATUS writes
==========================================================

Release 2.2 refuses, with the two-cycle ERROR response, a transfer to a word
where no register lives and a write to ``STATUS`` (interface specification,
Registers). Release 2.1's base layers are fixed for the chip, so the change is
made on its final routed database (``build/pnr/6_final.odb``, fill included)
with spare gates and new wiring on Metal1 to Metal3 only. The 2.1 sources and
flow stay as they are, and ``make`` still builds release 2.1 byte for byte
(final DEF md5 754f12d4..., as in run R6). The RTL and bench changes stand as
patches in ``eco/`` that ``make eco_src`` applies to a copy under
``build/eco/src``. The figures below are from run E4, ``make eco_layout`` in
the main build at commit 2c5f580 (final DEF md5 ``a052494e...``), and from
the ``signoff run --only`` runs S3 on that layout, unless a line says
otherwise. Run E3 was the same stage before the splice fix described below.
The release run R7 built the same DEF again (runs/release_2.2.rst).

The patch
---------

The patched RTL adds one term, ``refused``, beside the existing ``error``:

.. code-block:: text

   refused = !is_staged(word) & !(word == 1) & !(word == 2 & !hwrite)

A refused transfer takes the same branch as an erroring one, so its response
is ERROR and ``data_write`` stays low. Resynthesized (``make eco_synth``), the
patched RTL changes the next state of three registers: ``hreadyout``,
``hresp`` and ``data_write``. Sign-off's equiv check of the resynthesized
netlist against release 2.1's own final netlist (a scratch copy of the ECO's
configuration with release 2.1's DEF, ``--only equiv``, 27 December 00:31)
lists exactly those:

.. code-block:: text

   fail registers: 3 of 15858 registers' next states differ from the synthesised netlist:
        u_ahb_regs.data_write, u_ahb_regs.hreadyout, u_ahb_regs.hresp

In release 2.1's netlist all three read one nand2 (``_140641_``), which
gives ``!(take & error)``. The patch therefore feeds that gate ``error | refused`` in place of ``error``, and the three
registers follow from it. A first version of the RTL patch left
``data_write`` set on a refused write. Sign-off's equiv check then found
``data_write`` differing from the resynthesized netlist (1 of 15,858
registers), because the gates that make ``data_write`` read ``hresp``'s next
state. Clearing ``data_write`` in the RTL, as for an erroring transfer, is
also what the interface asks for (nothing changes).

The word's decodes already exist in release 2.1's netlist, so the patch reads
them instead of rebuilding them from ``haddr``. ``eco/decode_nets.py``
evaluates each net it uses, through the cells' Liberty functions, for every
value of the inputs it depends on, and the ECO stops if one is not what the
patch takes it for. It was seen to fail with one net swapped for another.

============ ============================ ===================================
net          function                     layers in release 2.1
============ ============================ ===================================
``_006464_`` ``haddr[11:9] != 0``         Metal1 to Metal3
``_024626_`` ``haddr[8:6] != 0``          Metal1 to Metal5
``_006461_`` ``haddr[5:4] == 0``          Metal1 to Metal3
``_006690_`` ``haddr[3:2] == 1``          Metal1 to Metal5
``net7513``  ``haddr[3:2] == 2``          Metal1 to Metal4
``_006106_`` ``!hwrite``                  Metal1 to Metal4
``_042564_`` ``!is_staged``               Metal1 to Metal4
``_054567_`` ``error``                    Metal1 and Metal2 (cut)
============ ============================ ===================================

Six gates make the change (``eco/unmapped_gates.tcl``):

====================== ============== ===================== ===========================
spare (island 17)      x, y (um)      output                inputs
====================== ============== ===================== ===========================
``spare_17_4_nor2_1``  573.60, 918.54 word below 16         ``_006464_``, ``_024626_``
``spare_17_2_nand2_1`` 568.80, 926.10 word above 3          word below 16,
                                                            ``_006461_``
``spare_17_7_a21oi_1`` 564.00, 926.10 not COMMIT, not a     ``net7513`` and
                                      STATUS read           ``_006106_``, ``_006690_``
``spare_17_8_o21ai_1`` 566.40, 926.10 accepted              word above 3, the a21oi,
                                                            ``_042564_``
``spare_17_1_inv_1``   576.48, 926.10 no error              ``_054567_``
``spare_17_3_nand2_1`` 571.68, 918.54 ``error | refused``   no error, accepted;
                                                            drives ``_140641_/A``
====================== ============== ===================== ===========================

Island 17 (x = 550 to 578 um, y = 915 to 930 um) is the island nearest the
slave's logic by the sum of the distances to the nearest pin of each net the
patch uses (1,835 um in all). The stage picks it by that measure among the
islands that still hold every kind the patch needs. Its first inverter,
``spare_17_0_inv_1``, lies with its output under release 2.1's Metal2 wires,
and the router found no access point on that pin (DRT-0073), so the ECO
skips it (``ECO_SKIP_SPARES``) and takes the second.

Routing with the old wires held
-------------------------------

``eco/patch.tcl`` (stage 8_1_patch) moves the spares' inputs from their tie
nets to the patch's nets, connects their outputs, and moves ``_140641_/A``
to the new ``eco_error``. The nets that change are listed with the layers
of their wire in release 2.1:

=============================== ======= =====================================
nets                            count   treatment
=============================== ======= =====================================
new nets (the gates' outputs)   6       routed whole
cut net ``_054567_``            1       wire removed, routed whole (it lay on
                                        Metal1 and Metal2)
island 17's tie nets            3       wire removed, routed whole (Metal1 to
                                        Metal3)
tapped nets                     7       old wire kept, only the branch to the
                                        new pin routed
=============================== ======= =====================================

The stage refuses to remove the wire of a net that has any shape above
Metal3. Five of the tapped nets climb to Metal4 or Metal5, so each is tapped
at the old pin nearest the new one (a cell pin on Metal1), and its old wire
stays.

A first try kept the tapped nets as ordinary routed nets in the router's
session. The router then routed the five nets with wire above the top
routing layer anew (DRT-9675, Via3 and Metal4 shapes lost), and with the top
layer raised to Metal5 it took the new branches up to Metal4 and Metal5.
``eco/route.tcl`` (8_2_route) therefore works in a session of its own, read
from the patched DEF. Every net that is not routed is made special, with its
wire as fixed special shapes, so the router can neither move nor reroute it.
A tapped net is held the same way, and its new pin and its anchor pin go to
a branch net of their own. The held shapes over the anchor's cell are left
out of that session, or the anchor has no access point. The changed nets
route on Metal2 and Metal3 alone. The route left 0 violations on the routed
nets, and 7 minimum-area marks on the cut held shapes, which the splice
makes whole again.

``eco/splice.py`` puts the routes into the patched DEF. A net routed whole
takes its route, and a tapped net keeps its old wiring, with the branch's
paths added. Each branch starts on the access via that the old wire already
has on the anchor pin. The first splice added that via a second time, and
sign-off's routing check read the seven duplicates as Via1 cut shorts. The
splice now adds each via once (commit 2c5f580).

The new wire is 908 um on Metal2 and 1,056 um on Metal3. The picture below
(``make eco_picture``) shows the area of the change with the 17 changed nets
highlighted, the tapped nets' old wires included. Island 17 sits at the top
right of the bundle, and the slave's logic at the left.

.. image:: eco_unmapped.png
   :width: 720

Fill on Metal1 to Metal3 is taken out over the area of the change (x = 414 to 684 um,
y = 800 to 950 um) and made again there with the platform's fill rules for
those three layers alone (``eco/fill.tcl``): 120 shapes out, 118 in. Fill on
every other layer is untouched. The release's final stage then extracts and
writes the views on the ECO's folder. The whole ECO takes about a minute.

Frozen check and masks
----------------------

Sign-off's frozen check compares the ECO's final DEF with release 2.1's
(``[frozen]`` in ``signoff/scaler_eco.toml``):

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 134 s
   base_layers, placement, ports, pins, pin_order, outline, clock_tree: 0 changes
   layer/Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 18

The goal on ``nets_rerouted`` (at most 24) was set from the patch before the
first ECO run: 6 gates with 20 pins and one cut pin, the cut pin's old net
and the island's 3 tie nets. 17 nets differ in the DEF's wiring. Sign-off
counts 18, and the difference was not traced.

The mask list (``make mask_list``, ``scripts/mask_list.py``) XORs the two
GDS files layer by layer:

=================== ============== =========================================
layer               result         note
=================== ============== =========================================
Metal2              differs        184.6 um2 of XOR; filler 165.4 um2
Via1                differs        0.36 um2 (6 vias on new pins)
Via2                differs        3.39 um2
Metal3              differs        207.9 um2; filler 227.0 um2
Metal1              same           6 more shapes, inside existing pin metal
every other layer   same           34 layers and datatypes
=================== ============== =========================================

The chip team remakes four masks: Metal2, Via1, Via2 and Metal3. The list
fails on any change outside Metal1 to Metal3 and their vias, and it was seen
to fail on a copy of release 2.1's GDS with one nand2 moved
(runs/mask_list_bad_input.txt).

Timing
------

``make eco_timing`` reads both final databases with their extracted
parasitics (the flow's extraction):

============ ================================= ========== ==========
scene        endpoint                          2.1        2.2
============ ================================= ========== ==========
slow setup   ``hreadyout`` D                   8.596 ns   6.248 ns
slow setup   ``hresp`` D                       8.558 ns   6.211 ns
slow hold    ``hreadyout`` D                   0.484 ns   0.491 ns
fast hold    ``hreadyout`` D                   0.164 ns   0.166 ns
slow         worst setup of the block          0.840 ns   0.839 ns
fast         worst hold of the block           0.064 ns   0.064 ns
============ ================================= ========== ==========

The refused term costs the response registers 2.35 ns of their 20 ns
``hclk`` period. No hold or slew problem arose, so no ``buf_4`` was needed.
The sign-off figures are in runs/release_2.2.rst.

What was not checked
--------------------

* The 18th net that sign-off counts as rerouted was not identified.
* ``spare_17_0_inv_1``'s output stays unreachable without moving release
  2.1's Metal2 wires. The integration notes say so.
* No spare flop was used, so the notes' recipe for one is still untried.
