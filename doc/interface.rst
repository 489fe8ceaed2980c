Scaler interface
================

This is what the scaler shows at its ports and registers. The arithmetic, the
scan-out timing and the resets are in the specification (doc/spec.rst).

Ports
-----

Inputs are sampled and outputs launched on the rising edge of their clock.
Every output but ``scan_out`` comes straight from a flip-flop.

======================== ===== ===== ======= ====================================================
port                     dir   width clock   use
======================== ===== ===== ======= ====================================================
``clk``                  in    1             main clock, 7.0 ns (8 ns up to release 2.2)
``rst_n``                in    1             ``clk`` domain reset, active low, asynchronous
``hclk``                 in    1             fabric clock, 20 ns, asynchronous to ``clk``
``hresetn``              in    1     hclk    ``hclk`` domain reset, active low, released on ``hclk``
``host_valid``           in    1     clk     host beat or command present
``host_ready``           out   1     clk     beat taken in a cycle with ``host_valid`` high
``host_cmd``             in    2     clk     0 pixels, 1 window, 2 and 3 reserved (taken, no effect)
``host_data``            in    120   clk     four pixels, pixel p at [30p+29:30p], or a command
``gram_rd_en``           out   1     clk     read request
``gram_rd_addr``         out   18    clk     read word address
``gram_rd_data``         in    128   clk     read data, two cycles after the request
``gram_wr_en``           out   1     clk     write request
``gram_wr_addr``         out   18    clk     write word address
``gram_wr_mask``         out   4     clk     one enable per pixel lane
``gram_wr_data``         out   128   clk     write data
``tcon_frame_start``     in    1     clk     one-cycle pulse a frame
``tcon_line_start``      in    1     clk     one-cycle pulse a line, the frozen latency ahead
``sd_valid``             out   1     clk     beat on ``sd_data``
``sd_line``              out   1     clk     last beat of a line
``sd_data``              out   120   clk     four pixels, pixel p (column 4k + p) at [30p+29:30p]
``hsel`` ``htrans``      in          hclk    AHB-Lite, 32-bit data, 12-bit address
``haddr`` ``hwrite``
``hsize`` ``hwdata``
``hready``
``hreadyout`` ``hresp``  out         hclk    AHB-Lite
``hrdata``
``test_mode``            in    1             test mode, 0 in function
``scan_en``              in    1             scan shift enable, 0 in function
``scan_in``              in    32            chain inputs
``scan_out``             out   32            chain outputs, 0 while ``scan_en`` is low
======================== ===== ===== ======= ====================================================

Host stream
-----------

A beat is taken in each cycle with ``host_valid`` and ``host_ready`` both
high. ``host_ready`` may fall while ``host_valid`` is high and the beat is then
held by the host. ``host_ready`` is low while the ``clk`` domain is in reset.

``WINDOW`` (``host_cmd`` = 1) sets the write window and its store:

============ ============== ==================================================
bits         field          meaning
============ ============== ==================================================
[10:0]       ``COL_START``  first column, in pixels of the store
[21:11]      ``COL_END``    last column, included
[33:22]      ``PAGE_START`` first row
[45:34]      ``PAGE_END``   last row, included
[63:46]      ``BASE``       word address of the store's pixel (0, 0)
[73:64]      ``STRIDE``     words from one row of the store to the next
============ ============== ==================================================

``COL_END`` must not be below ``COL_START``, nor ``PAGE_END`` below
``PAGE_START``.

Pixel beats (``host_cmd`` = 0) then fill the window row by row, left to
right, from (``COL_START``, ``PAGE_START``). Beats run on across rows: a window
6 columns wide and 2 rows high takes its 12 pixels in three beats, and the
second beat holds the last two pixels of row 0 and the first two of row 1.
After the last pixel of the window the position returns to its first pixel.
Pixel (c, r) of the store goes to lane c % 4 of word ``BASE + r * STRIDE + c /
4``, with only that lane's mask bit set. Consecutive pixels of one beat that
fall in one word and one row of the window are written together, a return to
the window's first column starting a new write, and a beat's runs are written
in pixel order, so an aligned beat in a row takes one cycle and any other at
most four. A ``WINDOW`` command waits until every earlier pixel
is written. Pixel beats before the first ``WINDOW`` after reset use the window
0 to 1079 by 0 to 2399 with base 0 and stride 270.

Source-driver bus
-----------------

Each line appears as ``WIDTH / 4`` consecutive beats with ``sd_valid`` high,
the first one launched exactly 10 cycles after the edge that sampled its
``tcon_line_start``. ``sd_line`` is high with the last beat. Between lines,
``sd_valid``, ``sd_line`` and ``sd_data`` are 0, except that ``sd_data`` is
free until the first ``clk`` edge after the ``clk`` domain enters reset.

From release 1.1, while the active ``CTRL.BLANK`` is 1, ``sd_data`` is 0 on
every beat. ``sd_valid`` and ``sd_line`` keep their timing, so the panel sees
black lines at the usual rate.

Timing controller
-----------------

The rules for ``tcon_frame_start`` and ``tcon_line_start`` are in the
specification, under scan-out.

Registers
---------

Word registers on AHB-Lite. A transfer whose ``hsize`` is not a word (2) or
whose ``haddr[1:0]`` is not 0 gets an ERROR response. Reserved bits read 0.
The slave adds no wait states: ``hreadyout`` is high except in the first cycle
of an ERROR response.

From release 2.2, a transfer to an offset where no register lives (0x01C to
0x03C, 0x080 to 0x0FC and 0x200 to 0xFFC) gets the same ERROR response, and so
does a write to ``STATUS``. Such a transfer changes nothing. Only a transfer
that is taken (``hsel``, ``hready`` and ``htrans[1]`` high) is refused, so an
IDLE or BUSY transfer at these offsets gets OKAY. Release 2.1 answers unmapped
offsets with OKAY, reads them as 0 and ignores writes to them and to
``STATUS``.

Registers marked staged are copied to the ``clk`` domain by a commit. A write
to a staged register while ``STATUS.PENDING`` is 1 gets ERROR and is not made.
Reads always return the staged value.

=========== ================= ====== =================================================== =============
offset      name              access fields                                              reset
=========== ================= ====== =================================================== =============
0x000       ``CTRL``          staged [0] ``ENABLE``, [1] ``BLANK`` (from release 1.1)    0, 0
0x004       ``COMMIT``        W      [0] write 1 to request a commit; no effect while    0
                                     pending. Reads 0.
0x008       ``STATUS``        R      [0] ``PENDING``, [1] ``UNDERRUN``, [2] ``SCANNING``  0
0x00C       ``GEOMETRY``      staged [10:3] ``WIDTH`` / 8, [27:17] ``HEIGHT`` / 2        1080, 2400
0x010       ``LOWRES_BASE``   staged [17:0]                                              0
0x014       ``LOWRES_STRIDE`` staged [9:0] words                                         135
0x018       ``EDGE``          staged [3:0] ``EDGE_SHIFT``                                4
0x040+4s    ``COEF[s]``       staged [7:0] C0, [15:8] C1, [23:16] C2, [31:24] C3,        see spec
                                     signed, for set s = 4d + p
0x100+16n   ``REG_X[n]``      staged [10:0] ``X_START``, [26:16] ``X_END`` (exclusive)   0, 0
0x104+16n   ``REG_Y[n]``      staged [11:0] ``Y_START``, [27:16] ``Y_END`` (exclusive)   0, 0
0x108+16n   ``REG_BASE[n]``   staged [17:0] GRAM word address                            0
0x10C+16n   ``REG_CFG[n]``    staged [9:0] ``STRIDE``, [16] ``EN``, [17] ``NATIVE``      0
=========== ================= ====== =================================================== =============

``GEOMETRY`` holds ``WIDTH`` in bits [10:3] and ``HEIGHT`` in [27:17], so the
register reads as the pixel counts themselves (1080 and 2400 at reset). Widths
of 8 to 1080 and heights of 2 to 2400 are supported.

``CTRL.BLANK`` (from release 1.1) is staged like ``ENABLE``: a read returns
the staged value, a write while ``STATUS.PENDING`` is 1 gets ERROR and is not
made, and ``hresetn`` clears the staged bit with the rest of the set. It is
applied at the frame start at which its commit lands, and ``rst_n`` clears the
active bit. While the active bit is 1, every beat on ``sd_data`` is 0.
``sd_valid``, ``sd_line``, the line timing, the GRAM reads and ``STATUS``
(``UNDERRUN`` included) do not depend on it. Release 1.0 reads bit 1 as 0 and
ignores it.

``STATUS.PENDING`` is 1 from the ``COMMIT`` write until the request falls,
five ``hclk`` edges after the synchronized acknowledge has risen. It falls
within 8 ``hclk`` cycles after the ``clk`` edge that samples the frame start
that takes the commit, or 9 where a synchronizer takes an extra edge to
settle. If the ``clk`` domain is reset while it is 1, the set is applied at
the first frame start after the reset. Where ``rst_n`` falls within the setup
time of the ``hclk`` edge at which ``PENDING`` would fall, either ``PENDING``
stays 1 and the set is applied after the reset, or ``PENDING`` falls at that
edge and the reset clears the set. ``UNDERRUN`` is set when a line start finds a row of
its window not yet fetched, and cleared when a commit is applied. ``SCANNING``
is 1 from a frame start with ``ENABLE`` 1 until the frame's last line is sent.
``UNDERRUN`` and ``SCANNING`` reach ``hclk`` through two-flop synchronizers
and lag by up to three ``hclk`` cycles.

Where requests meet
-------------------

============================================= ===========================================================
case                                          outcome
============================================= ===========================================================
host write and scan-out read of one GRAM word old or new word, as the array decides; not ordered here
write to a staged register during a commit    ERROR response, register unchanged
unmapped offset during a commit               (from release 2.2) ERROR response, the commit goes on
``STATUS`` write during a commit              (from release 2.2) ERROR response, the commit goes on
``COMMIT`` write during a commit              OKAY, no effect
two windows covering one pixel                the enabled window of higher index
native read and low-resolution fetch          the native read of a beat always takes its slot
two low-resolution rows being fetched         alternate slots between their buffers
frame start and a pending commit              the set is copied in that cycle and used from that frame
commit changing ``BLANK`` during a frame      (from release 1.1) the frame ends with the old ``BLANK``;
                                              the new one holds from the first beat of the next frame
                                              start that takes the commit
``BLANK`` and ``ENABLE`` 0                    no beats are sent, as with ``BLANK`` 0
``BLANK`` and a line with an underrun         the line is black; ``STATUS.UNDERRUN`` is set as ever
line start and an incomplete window row       the line is sent on time, ``STATUS.UNDERRUN`` set
``WINDOW`` command and earlier pixels         the earlier pixels are written first
============================================= ===========================================================
