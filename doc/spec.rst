Scaler specification
====================

The scaler is the scan-out path of a phone OLED display driver. It writes host
pixels into the frame memory (GRAM) of the neighbouring array block, reads them
back line by line, doubles the low-resolution content in both directions by
edge-directed interpolation, merges it with the regions stored at native
resolution and drives the source-driver bus with four pixels per cycle. It runs
on ``clk`` at 142.9 MHz (7.0 ns) on IHP SG13G2 from release 3.0, 125 MHz
(8 ns) up to release 2.2, with an AHB-Lite register port on ``hclk`` at
50 MHz. At four pixels a cycle the 7.0 ns grade carries 571 Mpixel/s. The ports and registers are given in the interface
specification (doc/interface.rst). The requirements are the Statement of Work
for Ullswater-SCL.

The block is hardened as one level, ``scaler``. Its size parameter ``LANES``
is 4: the Statement of Work asks for four pixels per cycle and relaxes no
target, and the sign-off machine fits the four-lane design in one level, so two
lanes are not considered.

Pixels and planes
-----------------

A pixel is RGB101010 in 30 bits: red in [29:20], green in [19:10] and blue in
[9:0]. The panel is ``WIDTH`` x ``HEIGHT`` pixels, at most 1080 x 2400.
``WIDTH`` is a multiple of 8 and ``HEIGHT`` a multiple of 2. Output pixel
(x, y) has column x and line y, both counted from 0 at the top left.

The GRAM is addressed in 128-bit words of four pixels. Pixel lane p (0 to 3)
of a word lies in half-word p / 2, at bits [29:0] of the half for even p and
[59:30] for odd p, so at bit 64 * (p / 2) + 30 * (p % 2). Bits [63:60] of each
half are written as zero and ignored on read.

The GRAM holds two kinds of store, both described by a base word address and a
stride in words:

* The low-resolution plane, ``WIDTH / 2`` x ``HEIGHT / 2`` pixels. Its pixel
  (i, j) is lane i % 4 of word ``LOWRES_BASE + j * LOWRES_STRIDE + i / 4``.
  The default stride is 135 words, one 540-pixel row.
* Native stores, one per native window of the region table. Pixel (x, y) of
  the panel, shown from native window n, is lane x % 4 of word
  ``BASE[n] + (y - Y_START[n]) * STRIDE[n] + (x - X_START[n]) / 4``.

The host addresses both the same way, through the write window of its
``WINDOW`` command, so native content can be loaded before its region is
committed. Address arithmetic wraps modulo 2^18.

Region table
------------

Sixteen windows, numbered 0 to 15, each with an enable, a kind (native or
scaled), a column range ``X_START <= x < X_END``, a line range ``Y_START <= y
< Y_END`` and, for native windows, a GRAM base and stride. A pixel belongs to
the enabled window of highest index that contains it. Pixels in no window are
scaled. For a native window the two low bits of ``X_START`` and ``X_END`` are
read as zero, so native windows start and end on a beat. Scaled windows may
start and end at any pixel.

Because of that rule all native pixels of one beat belong to one window: if
two native windows covered pixels of the same beat, the higher one would cover
the whole beat. Each beat therefore needs at most one native GRAM word, and a
fully native line needs ``WIDTH / 4`` reads.

Interpolation
-------------

Sampling is co-sited. Output pixel (2i + a, 2j + b), with a and b each 0 or 1,
sits at low-resolution position (i + a/2, j + b/2), and ``p = a + 2b`` is its
phase. Its window is the 4 x 4 block ``P[r][c]`` of low-resolution pixels at
column ``i - 1 + c`` and row ``j - 1 + r`` (r and c from 0 to 3), with columns
clamped to 0 and ``WIDTH / 2 - 1`` and rows to 0 and ``HEIGHT / 2 - 1``. The
output point lies at (r, c) = (1 + b/2, 1 + a/2) inside it.

Luma
  ``Y[r][c] = (R + 2G + B) >> 2``, 10 bits.

Gradients
  Direction 0 is horizontal, 1 is 45 degrees (up to the right), 2 is vertical
  and 3 is 135 degrees (down to the right). Each sum runs over the window:

  * ``S0 = sum |Y[r][c+1] - Y[r][c]|`` for r in 0..3, c in 0..2 (12 terms)
  * ``S1 = sum |Y[r+1][c] - Y[r][c+1]|`` for r, c in 0..2 (9 terms)
  * ``S2 = sum |Y[r+1][c] - Y[r][c]|`` for r in 0..2, c in 0..3 (12 terms)
  * ``S3 = sum |Y[r+1][c+1] - Y[r][c]|`` for r, c in 0..2 (9 terms)

  The gradients weight the sums to 36 terms each: ``G0 = 3 S0``, ``G1 = 4
  S1``, ``G2 = 3 S2``, ``G3 = 4 S3``, 16 bits unsigned.

Direction choice
  The first direction ``d1`` has the lowest gradient, and the second ``d2``
  the lowest of the other three. Ties go to the lower index in both choices.
  For example G = (100, 40, 40, 40) gives d1 = 1 and d2 = 2.

Weight
  ``w = min(64, 32 + ((G[d2] - G[d1]) >> EDGE_SHIFT))``, from 32 to 64.
  ``EDGE_SHIFT`` is 0 to 15.

Filters
  Each direction d and phase p has four taps ``T[d][p][t]`` (window positions
  in the table below) and a coefficient set ``C[4d + p][t]`` of four signed
  8-bit values. For each channel (R, G and B separately)::

      F = clamp((sum over t of C[4d+p][t] * P[T[d][p][t]] + 32) >>> 6, 0, 1023)

  where ``>>>`` is an arithmetic shift (floor), and the sum is exact (at least
  20 bits signed). Each coefficient set is meant to sum to 64; the hardware
  does not check it.

Blend
  ``out = (w * F[d1] + (64 - w) * F[d2] + 32) >> 6`` per channel, 10 bits.

Tap positions ``(r, c)`` for t = 0 to 3. ``B`` is the block ``(1,1) (1,2)
(2,1) (2,2)``, used where a direction's line through the output point meets no
four samples of the window.

===== ============================ ============================ ============================ ============================
phase direction 0                  direction 1                  direction 2                  direction 3
===== ============================ ============================ ============================ ============================
0     (1,0) (1,1) (1,2) (1,3)      B                            (0,1) (1,1) (2,1) (3,1)      (0,0) (1,1) (2,2) (3,3)
1     (1,0) (1,1) (1,2) (1,3)      B                            B                            B
2     B                            B                            (0,1) (1,1) (2,1) (3,1)      B
3     B                            (3,0) (2,1) (1,2) (0,3)      B                            (0,0) (1,1) (2,2) (3,3)
===== ============================ ============================ ============================ ============================

The reset coefficient sets make the co-sited pixel exact and the others cubic
along their line or bilinear in B:

===== ======================= ======================= ======================= =======================
phase direction 0             direction 1             direction 2             direction 3
===== ======================= ======================= ======================= =======================
0     0, 64, 0, 0             64, 0, 0, 0             0, 64, 0, 0             0, 64, 0, 0
1     -4, 36, 36, -4          32, 32, 0, 0            32, 32, 0, 0            32, 32, 0, 0
2     32, 0, 32, 0            32, 0, 32, 0            -4, 36, 36, -4          32, 0, 32, 0
3     16, 16, 16, 16          -4, 36, 36, -4          16, 16, 16, 16          -4, 36, 36, -4
===== ======================= ======================= ======================= =======================

With these sets a flat image stays flat, and pixel (2i, 2j) equals
low-resolution pixel (i, j) exactly.

Output merge
  Each output pixel is the interpolated value if its window is scaled, and the
  native store's pixel if it is native.

Lanes on native pixels (from release 2.0)
  A lane computes only the beats in which its own pixel is scaled, and the
  window register loads only beats with at least one scaled pixel. The flags
  come from the region lookup, registered in step with the window, so the
  latency stays 10 cycles on every line. The window's two-word history still
  loads on every beat, because a scaled beat after native ones needs the
  columns read during them. The output is the same as in release 1.1 for
  every region table; only the power changes.

Blank (from release 1.1)
  While the active ``BLANK`` bit is 1, every pixel of every beat is 0 (black).
  ``sd_valid``, ``sd_line``, the line timing, the latency of 10 cycles, the
  GRAM reads and ``STATUS`` are the same as with ``BLANK`` at 0: only the
  pixel values change. ``BLANK`` is a staged bit of ``CTRL`` and takes effect
  at the frame start at which its commit is applied, with the rest of the
  set. Since a frame start never falls within a line's beats, the first
  black beat is the first beat of that frame, and the last black beat is the
  last beat of the frame before the commit that clears it. The panel team
  uses it to send black while the panel changes mode, with the line timing
  running on.

Scan-out
--------

The timing controller pulses ``tcon_frame_start`` once a frame and
``tcon_line_start`` once for each of the ``HEIGHT`` lines. Counted from the
``clk`` edge that samples ``tcon_line_start`` as edge 0, beat k of the line
(pixels 4k to 4k + 3) is launched on ``sd_data`` by edge ``10 + k``. The frozen
latency is therefore 10 cycles, and the line's ``WIDTH / 4`` beats follow on
consecutive cycles with ``sd_valid`` high. ``sd_line`` is high with the last
beat of each line.

The testbench checks this latency cycle by cycle on every line of every run,
against the reference model. Its twelve runs pass on the RTL, and with the
same check on the synthesized netlist and on the final netlist of the layout
(four start states each, at gate level). All three give 10 cycles (run R3).

Rules for the timing controller:

* ``tcon_frame_start`` comes at least 700 cycles before the first
  ``tcon_line_start`` of the frame, and not within the ``WIDTH / 4 + 16``
  cycles after a line start.
* Line starts are at least ``WIDTH / 4 + 16`` cycles apart. A line start less
  than ``WIDTH / 4 + 16`` cycles after the last line start that counted is
  ignored, does not count as a line and does not restart the spacing.
* Line starts after the frame's ``HEIGHT``-th, and all line starts while
  ``ENABLE`` is 0 or before the first frame start after reset, are ignored.
* A frame start ends the frame in progress, whether or not all its lines have
  come.
* For the fill to keep up, every four consecutive lines must leave at least
  ``WIDTH / 4 + 32`` read slots that no native beat takes, because four lines
  consume two low-resolution rows of ``WIDTH / 8`` words each. The 144 Hz
  timing (347-cycle lines, 100 lines of vertical blanking) meets this for any
  region table: a fully native line at full width leaves 77 slots, so four
  lines leave 308 against 302 needed.

At frame start the committed register set is applied (see configuration), the
line buffers restart, and rows 0 to 2 of the low-resolution plane are fetched
before the first line. While the active ``ENABLE`` is 0 the scaler makes no
GRAM read. When a line start finds its window not yet preloaded
(a row of it not fetched, or completed less than about three cycles before),
the line is still sent on time, with the window's previous contents and no
line-buffer reads, and ``STATUS.UNDERRUN`` is set. The fill carries on
undisturbed, so the next lines recover.

GRAM port
---------

The scaler owns one read and one write per cycle. Edges are numbered from the
one at which our address flop launches a read (edge n):

===== ============================================================
edge  event
===== ============================================================
n     ``gram_rd_en`` and ``gram_rd_addr`` launched from our flops
n + 1 the array registers the address and starts the read
n + 2 ``gram_rd_data`` (valid 5.2 ns after edge n + 1) is captured
===== ============================================================

Writes (``gram_wr_en``, ``gram_wr_addr``, ``gram_wr_mask``, ``gram_wr_data``)
are registered by the array at edge n + 1. ``gram_wr_mask`` bit p enables
pixel lane p. A read and a write of one word in one cycle return the old or the
new word, as the array decides. The scaler does not order them, so the host
avoids writing a region while it is scanned out (tearing effect control is
outside this block).

Read slots
  Native reads are made just in time: the word for beat k of a line is read
  with its address launched at edge ``5 + k`` of that line. Every other slot
  may carry a low-resolution read. Low-resolution rows are fetched in order,
  two rows at a time, alternating between their buffers because a 128-bit word
  takes two writes of a line buffer.

Line buffers
------------

Six 512 x 64 single-port SRAMs, ``u_lb0`` to ``u_lb5``. A line-buffer word
holds two low-resolution pixels, at [29:0] (even column) and [59:30] (odd
column). Low-resolution row j lives in buffer j mod 6. While output lines 2j
and 2j + 1 are sent, buffers of rows j - 1 to j + 2 feed the window and rows j
+ 3 and j + 4 are filled. Row j may be written once line 2j - 9 (the last user
of row j - 6) has been read, and must be complete before line 2j - 4 starts.

Word 0 of each window row is read between lines and held in the window. From
the line start, words 1 to ``WIDTH / 4 - 1`` are read on consecutive cycles,
one word a beat. Columns beyond either end of the row are clamped in the window
and never read.

Configuration
-------------

Software writes the staged registers and then writes ``COMMIT``. The request
crosses to ``clk`` through a two-flop synchronizer. At the next frame start the
``clk`` domain copies the whole staged set in one cycle, uses it from that
frame on and raises the acknowledge, which returns through a two-flop
synchronizer. The request stays up for five more ``hclk`` edges and then
falls, and the acknowledge after it. The staged set is held while the request
is high, so the copy is a qualified crossing. A ``COMMIT`` written before the
last acknowledge has fallen raises its request once it has. A write to a
staged register while a commit is pending gets an ERROR response and changes
nothing. From release 1.1 the set holds ``BLANK`` too, which crosses with it.

Resets
------

``rst_n`` resets the ``clk`` domain. It is synchronized in both directions by
``reset_sync``, so the domain enters and leaves reset at ``clk`` edges. It
enters reset at the second ``clk`` edge after ``rst_n`` falls. ``host_ready``,
``gram_rd_en``, ``gram_wr_en``, ``sd_valid`` and ``sd_line`` fall at that edge,
within their port budgets. The other outputs of the ``clk`` domain keep no
reset. Its minimum length is 4 ``clk`` cycles, with ``clk`` running, which at
the rated clocks also spans an ``hclk`` edge. With ``rst_n`` alone:

* the ``clk`` domain returns to its reset state: no frame, the line buffers'
  state cleared (their contents are kept but not used until refilled after the
  next frame start), and the active register set at its reset values, with
  ``ENABLE`` 0;
* a host beat accepted before the reset but not yet written may be lost, and
  the host resends after the reset;
* the register file keeps its contents, and a pending commit completes at the
  first frame start that the ``clk`` domain takes after the reset, with
  ``PENDING`` 1 until then. ``rst_n`` clears a reset synchronizer in the
  register file at once, so the request is not released once ``rst_n`` has
  fallen, and the ``clk`` domain copies the set again. A reset after the
  request has fallen clears a set whose commit has completed;
* the domain leaves reset at the third ``clk`` edge after ``rst_n`` rises.
  ``host_ready`` rises at that edge, so the first beat and the first frame
  start that can be taken are those sampled at the fourth edge.

``hresetn`` resets the ``hclk`` domain. It is asserted asynchronously and
released on an ``hclk`` edge, and the slave uses it directly, so a transfer in
the first cycle after release is taken. Its minimum length is 8 ``hclk``
cycles, with ``hclk`` running. With ``hresetn`` alone:

* the bus state and the commit request clear at once, and ``hreadyout`` is
  high and ``hresp`` OKAY while in reset;
* the staged set is held for 4 ``hclk`` edges of the reset, with the
  acknowledge synchronizer running, and then takes its reset values once the
  synchronized acknowledge is low, so the ``clk`` domain never copies a set
  that is changing;
* the display keeps its last committed set.

In ``test_mode`` the reset synchronizer is bypassed, so ``rst_n`` drives the
``clk`` domain's resets directly. A frame start sampled from the second ``clk``
edge after ``rst_n`` rises takes a pending commit.

Test
----

Every flip-flop is a scan flop. There are 32 chains (``scan_in[31:0]`` to
``scan_out[31:0]``), each of one clock, stitched by location. ``scan_en`` is
the shift enable and the test enable of every clock gate. ``scan_out`` is
gated by ``scan_en``, so it is constant in functional mode.

RTL freeze
----------

Release 1.0's RTL was frozen at commit 480bb41, and release 1.1 added
``CTRL.BLANK`` as an ECO on its routed database. Release 2.0 is a respin: the
BLANK change is part of the sources, and the RTL of release 2.0 is frozen as
of commit 8c04fae (the lanes and window register on scaled pixels). Its
netlist fits release 1.1's outline within 0.13 rows of area, so the outline
below stands, and the pins keep release 1.1's places and order. The
derivation of the outline is in the floorplan document, section Outline.

======================= ==========================================
figure                  value
======================= ==========================================
standard cells          1,743,239 um2 with scan flops (1,512,609
                        um2 as synthesized), release 2.0 without
                        its spare cells
line-buffer SRAMs       900,614 um2 (six macros)
core                    2936.64 x 1451.52 um (6,118 sites, 384 rows),
                        from (13.44, 15.12)
die                     2963.52 x 1481.76 um = 4.391 mm2, 2:1
utilization             62.02% of the core, as placed (release 1.0:
                        62.00%)
======================= ==========================================
