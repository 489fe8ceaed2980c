Design review
=============

The plan was reviewed by reading only, against the Statement of Work, before
design work started. A second reading of the plan added cases S1 to S5. Each
row gives the failing case, its severity, the fix and the test or run that
covers it. Testbench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Beat 0 needs words 0 and 1 of one single-port SRAM in one cycle, and
       the last beat asked for a word beyond the line.
     - high
     - Word 0 of each window row is read between lines and held in the
       window. The read address waits at word 1. Columns outside the row are
       clamped in the window and never read. Latency is counted at the ports.
     - Exact latency on every line of every run. First and last beats against
       the model in ``+test=edges``.
   * - R2
     - Thirteen thin stages cannot meet the 1.2 ns spread of stage slack.
     - high
     - Eight stages from the capture flops to the source-driver flops (window
       register, six lane stages, merge), each carrying 4 to 5 ns of logic at
       the slow corner. The frozen latency is 10 cycles.
     - Stage-slack table of the lane pipeline from the routed database
       (``make stage_slack``). Run R3: spread 0.682 ns, from stage 4
       (0.994 ns) to stage 3 (1.676 ns).
   * - R3
     - Native windows that meet inside a beat need two GRAM words in one slot,
       and the fill falls behind.
     - high
     - Native windows start and end on a beat (the two low bits of their X
       edges are read as zero), so a beat needs at most one native word.
     - ``+test=native16``: sixteen native windows side by side and
       overlapping at 347-cycle lines, a band and the scaled lines below it,
       with no underrun.
   * - R4
     - Half-pixel sampling needs five rows for one line pair.
     - medium
     - Co-sited sampling, so lines 2j and 2j+1 use rows j-1 to j+2. The
       specification gives the tap table of every direction and phase.
     - ``+test=ramps``: vertical and diagonal ramps and one-pixel lines
       against the model.
   * - R5
     - The first line pair after reset or frame start finds empty buffers.
     - medium
     - The role map restarts at frame start, rows 0 to 2 are fetched before
       the first line, and frame start leads the first line start by at least
       700 cycles.
     - ``+test=frame_start``: from reset with exactly 700 cycles to the first
       line start.
   * - R6
     - ``hresetn`` during a pending commit can hand the display a half-cleared
       set.
     - high
     - The staged set changes only while the request and the synchronized
       acknowledge are both low, and is held for four ``hclk`` edges of a
       reset (S2).
     - ``+test=commit_reset``: ``hresetn`` in each phase of a commit.
   * - R7
     - Ports could take transfers at the reset edges, and a synchronizer on
       ``hresetn`` would lose a first-cycle write.
     - medium
     - ``rst_n`` is synchronized in both directions, so port enables fall with
       their logic. The AHB slave uses ``hresetn`` directly.
     - ``+test=resets``: each reset alone in mid-traffic and together, with an
       access in the first cycle after each.
   * - R8
     - Two lanes would miss the throughput target.
     - medium
     - Four lanes, fixed (S3).
     - The first synthesis cell count (94,541 cells, runs/) and ``FIGURE
       pixels_per_cycle`` of ``+test=workload`` (4.000).
   * - R9
     - The SRAM data-input hold needs more than a 0.5 ns early clock.
     - medium
     - The SRAM clock pins are fed about 1 ns ahead of the flops around them.
     - Hold at both corners on the SRAM pins in the routed timing, and the
       count of hold buffers on the fill path. Run R3: hold met at every
       corner, and none of the 4,193 hold buffers lies on a path into an
       SRAM input (each of the 1,704 SRAM input pins traced back through
       buffers, inverters and delay cells).
   * - S1
     - The host formatter had no rule for where native pixels go, so native
       content could overwrite the low-resolution plane or arrive too late.
     - high
     - Each ``WINDOW`` command carries its own base and stride, independent of
       the region table, so native stores can be loaded before their region
       is committed.
     - ``+test=host``: writes to a native store and to the low-resolution
       plane, then scan-out of both.
   * - S2
     - ``hresetn`` during a pending commit let the staged set take its reset
       values while the ``clk`` side could still copy it.
     - high
     - The staged set is held for four ``hclk`` edges of the reset with the
       acknowledge synchronizer running, then waits for the acknowledge to be
       low. The minimum ``hresetn`` length is 8 ``hclk`` cycles.
     - ``+test=commit_reset``.
   * - S3
     - The rule for choosing ``LANES`` could pick two lanes and miss 500
       Mpixel/s.
     - medium
     - Four lanes, not a parameter.
     - First synthesis cell count, ``FIGURE pixels_per_cycle``.
   * - S4
     - The GRAM read latency could be read as two or three cycles.
     - high
     - The specification numbers the edges: address at n, array capture at
       n + 1, our capture at n + 2. The integration notes ask the array's
       owner to confirm it.
     - The testbench's GRAM model follows the edge table, and every run checks
       native and low-resolution data against the model.
   * - S5
     - Packing of host beats at the end of a window row was undefined.
     - medium
     - Beats run on across rows, and pixels past the window's last wrap to its
       first.
     - ``+test=host``: widths 1, 2, 3, 5 and 6 at every column alignment.

Release 1.0 review
------------------

Release 1.0 was reviewed after hand-off, and release 1.1 closes its four
findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - F1
     - The floorplan searched the outline from the netlist on every build,
       although the chip team places a fixed outline.
     - medium
     - The die and core of release 1.0 are settings of the floorplan stage
       (``DIE_AREA``, ``CORE_AREA``). ``make floorplan_check`` sizes the
       netlist's own 62% outline and fails when its core is more than one
       row of area off.
     - runs/outline.rst: the check passes on the frozen netlist, fails on one
       with raised inverters (+2.07 rows), and the rebuilt 1.0 DEF keeps md5
       ``450d6729c1b0b6d936852790e44858ec``.
   * - F2
     - No sign-off run with the release bars was on record.
     - medium
     - ``make signoff`` runs both configurations with ``--release``.
     - runs/release_1.1.rst.
   * - F3
     - The runs table did not parse as a table.
     - low
     - Line ends after its border lines.
     - The runs table parses as one table with docutils. Its row count grows
       with the runs and is not fixed here.
   * - F4
     - The kit's extra DRC rules had never finished on the layout.
     - low
     - Not closed. A drc run with the extra rules on the 1.1 layout, with
       patience 16, found no marker in the main rules and extra parts 1, 2,
       3 and 5. Parts extra0 and extra4 had not finished after 65 minutes
       and were stopped before landing. Release 2.0 repeats the run on its
       own layout (finding H3).
     - runs/release_1.1.rst, section Extra DRC rules, and
       runs/release_2.0.rst.

Release 1.1 review
------------------

Release 1.1 was reviewed after hand-off. Releases 2.0 and 2.1 answer its four
findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - H1
     - The flow timed other parasitics than sign-off, so the ECO's worst path
       read 0.47 ns better in the flow and no repair looked at it.
     - medium
     - Every estimate and extraction of the flow times the slow corner at
       1.12 and the fast corner at 0.88 times the nominal capacitance, with
       the technology LEF's cut resistance. The hand-off SPEF files follow the
       same corners.
     - runs/parasitic_corners.rst: the flow's worst setup and hold of each
       mode and corner within 0.05 ns of sign-off's on 8 of 8 rows
       (``make slack_compare``).
   * - H2
     - Clock skew at the flops was 0.366 ns in sign-off against 0.104 ns as
       built, and the routed-tree repair had not been tried.
     - medium
     - Release 2.0 did not close it (0.506 ns). Release 2.1 splits the
       far-reaching clock gates by place, has the builder put a cell at
       least every 600 um, and evens out the routed tree in a stage of its
       own: 0.139 ns in sign-off.
     - runs/clock_skew.rst (runs W0 to W6), sign-off clocks and goals in the
       release run.
   * - H3
     - The kit's extra DRC rules were still unchecked.
     - low
     - Closed for the extra rules. A drc run with them on release 2.1's
       layout (patience 64) finished every part in 2 h 38 min, with no
       marker in the main rules or in extra parts 0 to 5. Density still
       fails on the block alone, as the README lists.
     - runs/release_2.1.rst, section Extra DRC rules.
   * - H4
     - Rows F3 and F4 of this table were no longer true.
     - low
     - Each row says what was done and what is open.
     - This table.

Release 2.0 change review
-------------------------

The lane gating of release 2.0 was reviewed against the requirements before
it landed, with seven cases worked through the RTL and in simulation: a scaled
beat after native ones, a region edge inside a beat and overlapping regions,
``BLANK`` set and cleared, a commit in mid-frame, scan shift with shut gates,
reset in mid-line, and the first, last and only beats of a line. In each the
output matched release 1.1 beat for beat. The faults below were found.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - G1
     - The design list still named the ECO copy's files under
       ``build/eco/src``, so synthesis and the bench read release 1.1's RTL,
       and a clean checkout could not build.
     - high
     - The list names ``rtl/``, ``model/`` and ``tb/`` again (8c04fae).
     - CI's clean checkout, sign-off design and bench.
   * - G2
     - The simulation-only step checks fired before the first reset when the
       block started from random state, because the synchronized reset comes
       from flops without a reset.
     - low
     - The checks wait until the synchronized reset has been low once.
     - ``make bench_random_start``: fails on the RTL of 8979ead, passes now
       (tools/logs/bench_random_start.txt).
   * - G3
     - The specification still declared the RTL frozen, with any change as an
       ECO.
     - low
     - The RTL freeze section describes release 2.0's freeze.
     - The specification, section RTL freeze.

Release 2.1 plan review
-----------------------

The plan for release 2.1's clock tree was reviewed before the work began.
Each finding has a fix and a test or run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - J1
     - Judging the tree at global route decides nothing: sign-off has no
       wire delay there, and the flow's estimate was 0.05 to 0.1 ns off.
     - high
     - Every candidate was detail-routed and read with ``make clock_skew``;
       the chosen one (W6) and the same tree without the repair stage (W4)
       also with ``signoff run --only clocks,slack,power``. Runs W1 to W3
       and W5 have no sign-off reading, since their layouts were not kept.
       On release 2.0's layout the global-route estimate read 0.20 ns (slow)
       and 0.15 ns (fast) over the routed tree, so no run used it.
     - runs/clock_skew.rst, runs W0 to W6.
   * - J2
     - The skew figure counts the spare flops in the shift mode.
     - high
     - ``make clock_skew`` reads both modes at three corners, spare flops
       included, within 2.5 ps of sign-off on release 2.0's twelve rows.
       The routed-tree repair and the driver upsizing on global routes open
       the spare gates.
     - ``make clock_skew`` (an own check of ``make signoff``), sign-off
       clocks in both modes.
   * - J3
     - A gate split by placement cannot be an RTL wrapper instance.
     - medium
     - Gates are split in the layout, before the tree is built, as copies of
       the gate cell with the same clock, enable and test-enable nets,
       named after the original. The RTL is release 2.0's.
     - ``make equiv_final`` (run W2 and release run R6), and in R6
       sign-off's equivalence and clock checks and ``make scan_shift``
       (32 chains, 15,922 flops), all passed.
   * - J4
     - A leaf cluster size of 8 is a limit, since the kit's fanout limit of
       8 binds clock nets too.
     - medium
     - ``CTS_CLUSTER_SIZE`` stays 8; the gate copies and the distance
       setting change the structure above the leaves.
     - Sign-off's electrical check (19 of 19 items) in release run R6.
   * - J5
     - An extra-rule DRC run started before the layout exists checks one
       that will not ship.
     - low
     - The run started on a copy of run W6's DEF and GDS, the layout that
       the release run rebuilds.
     - runs/release_2.1.rst, section Extra DRC rules.

Release 2.1 review
------------------

Release 2.1 was reviewed after hand-off. Release 2.2 answers its two
findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - M1
     - ``make clock_skew`` read 0.017 ns over sign-off on run W4, and the
       difference was not traced.
     - low
     - Traced to the parasitics. The own check reads the flow's extraction,
       which gives the small clock nets of some weak branches more
       capacitance than sign-off's. With sign-off's SPEF every ``clk``
       register pin came within 1.4 ps. The check keeps the flow's
       extraction, and sign-off's clocks check stays the figure of record.
     - runs/clock_skew.rst, section Own check against sign-off on W4 (W4
       and W6 rebuilt and read both ways).
   * - M2
     - The integration notes' recipe for a spare flop has never been used.
     - low
     - Release 2.2's ECO needed no flop, so the recipe is still untried,
       and the notes say so beside the list of spares used and left.
     - doc/integration.rst, section Spare cells.

Release 2.2 plan review
-----------------------

The plan for release 2.2's metal-only ECO was reviewed before the work
began. Each finding has a fix and a test or run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - N1
     - A tapped net's wire above Metal3 is lost when the net is rerouted
       whole.
     - high
     - Only a cut net or a tie net is rerouted whole, and the patch stage
       stops if such a net has wire above Metal3. A tapped net keeps its
       old wire and gets a branch from its nearest old pin, routed in a
       session where every other wire is held as special shapes.
     - Sign-off's frozen check with ``layers`` from Via3 to TopMetal2 and
       ``base_layers`` (15 of 15 items, 0 changes); ``make mask_list``
       (only Metal2, Via1, Via2 and Metal3 differ).
   * - N2
     - Fill is on every layer of the start database.
     - medium
     - Fill on Metal1 to Metal3 is taken out over the area of the change
       only, and made again there with the fill rules of those three
       layers. Fill above stays as it is.
     - The frozen check on the filled DEF (in CI too), sign-off's drc and
       lvs on the ECO's GDS, the mask list.
   * - N3
     - ``data_write``'s next state changes with ``error``.
     - medium
     - The patch feeds ``error | refused`` into the gate whose output
       ``hreadyout``, ``hresp`` and ``data_write`` all read, so the RTL
       patch clears ``data_write`` on a refused transfer. A first RTL
       patch that left it set failed sign-off's equiv on exactly that
       register.
     - Sign-off's equiv (15,858 registers) and rtl checks, ``make
       eco_equiv`` and ``make eco_equiv_final``.
   * - N4
     - Random mutants may miss the new decode.
     - medium
     - Eight ``[[fault]]`` patches in the ECO's sign-off configuration:
       each range edge moved by one word (6/7, 15/16, 31/32, 63/64,
       127/128) and word 1023 accepted, the ``STATUS`` term without
       ``hwrite``, and the ``STATUS`` term dropped.
     - Sign-off's faults check, 8 of 8 caught by the bench.
   * - N5
     - CI time grows with the ECO's checks.
     - low
     - The ECO's function checks need only the sources and run beside the
       layout chain, two jobs at a time.
     - The clean-clone CI time in runs/release_2.2.rst.

Release 3.0 plan review
-----------------------

The plan for release 3.0, the 7.0 ns speed grade, was reviewed before the
work began. Each finding has a fix and a test or run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - P1
     - The floorplan check fails on any 3.0 netlist, because it holds the
       netlist's own 62% outline within one row (0.26% of cell area) of the
       fixed one.
     - high
     - The bound is restated on the fixed core: the synthesized netlist,
       flops at their scan twins' area, fills at most 63.0% of it. The
       floorplan document derives it.
     - ``make floorplan_check`` in CI and in ``make signoff`` (62.20% on the
       7.0 ns netlist), and ``make floorplan_check_bad_input``, which sees it
       fail at 64.28% (runs/floorplan_check_bad_input.txt).
   * - P2
     - The GRAM read capture has about zero margin at 7.0 ns and is already
       at the pins.
     - high
     - Its budget is derived in the floorplan document. The baseline showed
       that 114 of the 120 capture flops were not at the pins but in the lane
       band, so they are now placed behind their pins before global
       placement. The late clock tap and a capture flop without the scan mux
       were not needed.
     - Sign-off's slack and clocks checks (port registers within 0.093 ns of
       their mean against 0.140), runs/speed_baseline.rst and
       runs/speed_closure.rst (+0.237 ns to +0.422 ns), the release record.
   * - P3
     - A global-route baseline cannot be compared with routed figures.
     - medium
     - The baseline was routed and extracted, and read at global route,
       routed and final, so that the global route's offset is measured by
       class.
     - runs/speed_baseline.rst, section Global route against routing.
   * - P4
     - A period set by plusarg fails sign-off's bench check.
     - medium
     - ``clk`` is 7.0 ns in the design list, and the bench runs carry no
       period plusarg.
     - Sign-off's bench check.
   * - P5
     - The latency was stated from the line-buffer read.
     - low
     - The integration notes count the 10 cycles from the ``clk`` edge that
       samples ``tcon_line_start`` to beat 0, as the specification does.
     - The bench's latency check on the RTL and on the final netlist
       (sign-off's bench and gatesim).
   * - P6
     - A commit whose copy a reset of the ``clk`` domain undoes is lost: the
       register file dropped the request on the acknowledge alone, and nothing
       asked for the set again.
     - high
     - ``rst_n`` clears a reset synchronizer in the register file at once, so
       the request is not released once ``rst_n`` has fallen. The request
       stays up for five edges of the synchronized acknowledge, the
       acknowledge that a reset clears is ignored, and the request is raised
       again while the reset is seen. ``PENDING`` is the request or the queue
       of a ``COMMIT`` that waits for the last acknowledge to fall.
     - ``+test=resets`` (a commit taken up to 8 ``clk`` cycles before
       ``rst_n`` falls must land at the first frame start after the reset),
       which fails on release 3.0's register file, and ``make commit_hold``:
       resets 1 to 11 cycles after the copy, then a reset at every ``clk``
       cycle up to 27 after it with ``STATUS`` read through it, and
       ``PENDING`` down within 8 ``hclk`` cycles. The sweep fails release
       3.1's register file (``make commit_hold_release_3.1``), and ``make
       reset_outputs`` times ``rst_n`` to the request through the clears.
   * - P7
     - The five outputs that fall at the reset edge do so through clear-to-Q
       arcs, which the timer leaves untimed. On the domain's reset tree they
       missed their port budgets by up to 2.4 ns.
     - high
     - The synchronizer sits by the GRAM enables, the five flops take the
       reset from their own copy of the tree's root, and the flow bounds the
       assertion at their clear pins and, in the routed repair, their outputs.
       The GRAM address and data and ``sd_data`` keep no reset.
     - ``make reset_outputs`` at both corners, which fails on release 3.0
       (``make reset_outputs_bad_input``).
