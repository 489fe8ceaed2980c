Testbench for CTRL.BLANK
========================

Release 1.1 adds ``CTRL.BLANK``, which sends black beats while the line timing
runs on. The locked release 1.0 model and testbench stay as they are, and the
ECO changes them through ``eco/blank_bench.patch``, which ``make eco_src``
applies to the patched copy beside the RTL patch. We wrote the checks from the
specification (sections Output merge, Configuration and Resets) and the
interface specification (sections Source-driver bus, Registers and Where
requests meet), not from the RTL patch.

Model
-----

The model decodes bit 1 of ``CTRL`` with the rest of the register set, so a
read returns the staged bit and the bench follows it through a commit exactly
as it follows ``ENABLE``. While the decoded bit is 1, every beat that the
model predicts is 0. The native-window reads of a beat are still predicted,
so the bench keeps checking the GRAM port on black lines. The testbench was
already tracking which register set each frame start takes, and it gives a
write to a staged register ERROR while a commit is pending, so the ERROR on a
``CTRL`` write and the black frame at the commit's frame start follow from
the same bookkeeping.

What the bench checks
---------------------

The checks sit in five of the twelve runs. No run was added, and the
plusargs list is the same.

============= ===================================================================
run           BLANK checks
============= ===================================================================
commit_reset  Six frames at 68 cycles a line, with commits that set and clear
              ``BLANK`` (once together with ``EDGE``) made during the second line
              of a frame. Each frame is counted: all 16 beats valid, none black
              before the frame that takes the commit, all 16 black in it, and the
              data of the committed set back after the clearing commit. Black
              lines have a latency of exactly 10 cycles.
resets        ``CTRL`` written to 3 before ``hresetn`` and read as 0 right after
              it. The release sweep is repeated with a set that differs only in
              ``BLANK``, so a commit pending through ``rst_n`` lands black.
ahb           ``CTRL`` written with eight values (upper bits set and clear) and
              read both right behind the write and again from the flops. A
              commit left pending while ``CTRL`` is written with ``BLANK``
              toggled, both ways, gets ERROR, and the bit reads unchanged.
random        Two more random frames with ``BLANK`` set, which check black beats
              with random geometry, windows and fill periods.
tcon          A frame with an early line start while black: the beats must be 0
              although an underrun line is otherwise left unchecked, and
              ``STATUS.UNDERRUN`` is set as usual. The next commit clears both.
              ``BLANK`` with ``ENABLE`` 0 sends no beats and leaves ``SCANNING``
              low.
============= ===================================================================

In every run the existing per-cycle comparison still covers ``sd_valid``,
``sd_line``, the GRAM reads and ``STATUS`` on black frames, because the model
predicts them whatever ``BLANK`` holds.

Before the patch, the release 1.0 bench failed on the patched RTL only in the
ahb run (``read of 000 returned 00000003, expected 00000001``). After it, the
new bench fails on the release 1.0 RTL in commit_reset, resets, ahb, random
and tcon, and passes the other seven runs.

Runs
----

``signoff run signoff/scaler_eco.toml --only design,bench`` passes 16 of 16
items. The cycles are from the runs' ``FIGURE cycles`` lines, and the times
are those of the Verilator binary that sign-off built, run one after another
on a loaded machine.

============= ============= ============ =========
run           cycles before cycles after time (ms)
============= ============= ============ =========
workload      9,913         9,913        609
edges         14,737        14,737       551
native16      6,477         6,477        250
directions    5,164         5,164        160
reset700      6,007         6,007        435
commit_reset  28,595        34,432       416
resets        74,361        82,919       817
ahb           6,521         6,706        128
host          1,643         1,643        52
random        6,251         8,373        246
tcon          10,199        16,011       657
slots         9,186         9,186        506
total                                    4,827
============= ============= ============ =========

The twelve runs together take under 5 s against the 40 s budget. The workload
run is unchanged, so ``bench_cycles`` stays at 9,913. ``make eco_bench_sim``
runs the same twelve runs in the simulator and prints
``12 runs in 5168 ms`` and ``BENCH_SIM PASS``, with each run ending in
``BENCH PASS``. On a copy that carries the early-copy fault below, the target
fails on commit_reset, so the script is seen to fail.

Sign-off of the function
------------------------

``make eco_function`` took 4 min 14 s and ended in ``SIGNOFF PARTIAL`` with
every selected check passed:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 95 s
    PASS  coverage     3 of 3 items passed, 144 s
    PASS  mutants      2 of 2 items passed, 253 s
            note: survivor 99 (control): .../eco/src/rtl/lbuf.sv:32: '!wen' stuck at 1, in the logic of u_lb0.read_q

============== ================== =========
item           figure             bar
============== ================== =========
lines          948 of 950, 99.8%  90%
branches       358 of 360, 99.4%  90%
all mutants    30 of 30 caught    26 of 30
control        19 of 20 caught    14 of 20
============== ================== =========

One mutant of the draw lies on a line that the ECO adds (``!beat_valid``
stuck at 1 in ``!beat_valid | blank``), and the host run catches it. The one
survivor is in the line buffer, which the ECO does not touch. It differs from
the RTL only in a cycle where one line buffer is read and written at once,
which the fill schedule never allows, so we found no test for it. The proof
gave up before deciding it, and the bar allows it.

Faults
------

Each fault edits one line that the RTL patch adds, so the RTL patch still
applies and carries the bug. They are listed at the end of the ECO sign-off
configuration with ``build = "make eco_src"`` and ``fails = "bench"``. We
checked each by hand on a copy of the project: patch, ``make eco_src``, then
``signoff run signoff/scaler_eco.toml --only design,bench`` and
``make eco_bench_sim``. The clean copy passed both.

==================== ======================================= ============================
fault                change                                  failing runs (both simulators)
==================== ======================================= ============================
blank_gate_removed   output merge ignores ``blank``          commit_reset, resets, random,
                                                             tcon
blank_gate_inverted  output merge gated by ``!blank``        all twelve
blank_staged_stuck   staged flop never written               commit_reset, resets, ahb,
                                                             random, tcon
blank_hresetn_kept   staged flop keeps its value on reset    resets
blank_read_lost      ``CTRL`` read drops bit 1               ahb
blank_forward_mask   read behind a write drops bit 1         ahb
blank_copied_early   output merge takes the staged bit       commit_reset
blank_not_copied     active flop never takes the staged bit  commit_reset, resets, random,
                                                             tcon
==================== ======================================= ============================

The early copy is the one that only the mid-stream frames see. Its log
reads ``12 of 16 beats black in a frame with BLANK 0``.

``signoff run signoff/scaler_eco.toml --only faults --out build/signoff_eco_faults``
took 5 min 29 s and reported ``PASS  faults  8 of 8 items passed, 328 s``.
It names the first failing run of each fault, for example
``blank_hresetn_kept pass caught by bench:run/test=resets`` with
``read of 000 returned 00000002, expected 00000000``.

Not checked
-----------

``rst_n`` clears the active ``BLANK``, but it also clears ``ENABLE``, so no
beat is sent until a commit loads both again and the cleared bit can't be seen
at the pins. The bench only follows it in its model of the reset set.
Gate-level runs, the layout and the timing of the ECO were not part of this
work.
