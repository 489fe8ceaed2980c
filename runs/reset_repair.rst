Release 3.1: the reset repair
=============================

Release 3.1 repairs two faults of release 3.0 and is laid out once, with
release 3.0's function, pins, outline, register map, clock and 10-cycle
latency.

Lost commit
-----------

A commit whose copy a reset of the ``clk`` domain undid was lost. The register
file dropped the request on the synchronized acknowledge alone, and a
``rst_n`` that came in the next few cycles cleared the copied set and the
acknowledge, with nothing on ``hclk`` to ask again. The lock's testbench
requires that a commit taken up to 8 ``clk`` cycles before ``rst_n`` falls
lands at the first frame start after the reset. Its ``+test=resets`` run
failed on release 3.0's RTL::

    ERROR at 153674.5 ns: line 0 beat 0: expected valid 1 last 0 data b148d6c65f36e469d5d785380ad4f7,
    got valid 0 last 0 data 000000000000000000000000000000

The register file now samples ``rst_n`` on ``hclk`` through a two-flop
synchronizer. It keeps the request up for five edges of the synchronized
acknowledge, so that a reset up to 11 ``clk`` cycles after the copy is seen
while the request still stands, and the ``clk`` domain copies the set again
after the reset. The acknowledge that the reset clears is ignored until it has
had time to fall. ``PENDING`` now falls with the request. All twelve bench
runs pass in the simulator, and ``+test=resets`` and ``+test=commit_reset``
pass on seeds 1 to 40 (each seed draws another ``hclk`` phase). Sign-off's
crossings check passes with the new synchronizer (``signoff run --only
crossings`` on layout T4).

Reset paths to the outputs
--------------------------

``host_ready``, ``gram_rd_en``, ``gram_wr_en``, ``sd_valid`` and ``sd_line``
fall through their flops' clear-to-Q arcs at the reset edge. Neither the flow's
timer nor sign-off's times those arcs by default, and the layout tool's has none
(tools/logs/reset_arcs.txt). ``make reset_outputs`` times every path from the
reset synchronizer to the ``clk`` outputs in OpenSTA with the arcs turned on,
one corner a session, and fails on negative slack or on one of the five
without a path. On release 3.0 it failed 293 ports (run B0,
runs/reset_outputs_bad_input.txt). There the five and the GRAM address and
data took the reset from the domain's tree of over 15,000 pins, which reached
them 2.6 to 4.3 ns after the synchronizer's clock pin.

The fix, in the RTL and the flow:

* The GRAM address, mask and write data and ``sd_data`` keep no reset. The
  enables qualify the GRAM outputs, and ``sd_data`` follows the merge, which is
  0 while no beat is valid.
* The synchronizer sits in the north rows between the GRAM enable pins, which
  leave about 1.4 ns from its clock pin.
* The five clear pins take the reset from their own copy of the test-mode mux
  and the root inverter, and the flops beyond 450 um from it get a chain of
  ``sg13g2_buf_16``, one every 450 um (six to the source-driver flags, two to
  ``host_ready``). Repair had buffered the long net for slew every 170 um, at
  0.7 ns a millimetre, against 0.11 ns a stage for the chain.
* From placement on, the flow bounds the assertion at the five clear pins
  (flow/reset_bounds.tcl), and the routed repair also bounds their outputs
  from their own clock pins (flow/reset_eco_bounds.tcl). Global placement runs
  without these bounds: in T3 the missed bounds took the timing weight from
  the GRAM outputs, and the 18 read address flops went to their logic, 360 um
  from the pins.

==== ============================================ ======== ======== ======== ==========
run  layout                                       GRAM en  sd flags host     data ports
==== ============================================ ======== ======== ======== ==========
B0   release 3.0                                  -1.636   -2.035   -0.489   -2.370
T1   synchronizer by the GRAM, inverter copy      -0.722   -0.678   +0.118   no path
T2   mux and inverter copy, flops at pins, bounds +0.205   -0.058   +1.142   no path
T4   T2 with chains, no bounds in global place    +0.295   +0.679   +1.186   no path
T6   T4 with the flops placed freely, and output  +0.173   +0.412   +0.865   no path
     bounds in the routed repair (release 3.1)
==== ============================================ ======== ======== ======== ==========

Worst slack in ns at the slow corner from ``make reset_outputs``. T6 is
release 3.1's layout; at the fast corner it reads +0.975, +1.963 and +2.452,
and the smallest early slack is +0.447.

Clock skew
----------

T4 met the reset paths but failed the clock goals: the routed tree's skew was
0.397 ns (goal 0.20) and the port registers' 0.190 ns in ``signoff run --only
slack,electrical,clocks,crossings``. The router's tree repair had taken back
its first round, which cut the skew from 401 to 235 ps, because a met setup
check failed after it. Layouts that differ only in placement then gave these
routed skews after the tree repair (the layout tool's figure), and these hold cells:

==== ======================================================== ========= ==========
run  change from T4                                           skew (ps) hold cells
==== ======================================================== ========= ==========
V1   only the GRAM enable flops at their pins                 357       --
V2   no port flop placed at its pin                           175       1,410
V3a  tree root at the core centre, no flop at its pin         243       1,684
V3b  tree root at the centre, GRAM enables at their pins      297       2,843
V3c  tree root at the centre, every flop at its pin           248       594
V4   no reset bounds at all                                   355       2,011
V5   release 3.0's flow, with the commit repair alone         168       570
V6   release 3.0's flow, with all of release 3.1's RTL        139       990
V7   T4's flow, with the GRAM and ``sd_data`` resets kept     336       457
W1   V3c, the tree repair blind to data checks                248       --
W2   T4, the tree repair blind to data checks                 235       --
==== ======================================================== ========= ==========

No setting brought both figures back to release 3.0's (159 ps and 548 hold
cells). The skew after the tree repair follows where placement happens to put
the sinks, and the hold cells follow the skew at global route, where most are
inserted. V2 was the only layout with the reset branch that met the skew
goal (sign-off 0.173 ns, port registers 0.097 ns, setup +0.024 ns). T6 is V2
with the routed repair's output bounds, which left the tree as it was.

Release 3.1 therefore has 1,410 hold cells, over the 782 of release 2.1 that
release 3.0 was held to. That figure is a miss. Setup slack at sign-off fell
from +0.421 to +0.024 ns (T6). The worst path is the GRAM read capture of
``gram_rd_data[101]``: its input carries three hold cells (0.84 ns), and its
flop's clock arrives 0.25 ns before the mean arrival from which the port
budgets count. T6 draws 99.3 mW, with clock skew 0.173 ns and the port
registers within 0.097 ns.

Sign-off
--------

Run R11, ``make signoff`` from a clean checkout of commit 302e720, took
112 minutes. It rebuilt T6's layout byte for byte (final DEF md5
``fce66a4509dfdb695539a52e965625a3``), rebuilt releases 2.0 and 2.2 with
their recorded md5s, and ended in SIGNOFF PASS with ``--release``, 32 checks
passed and rebuilt and levels not applicable (runs/signoff_r11.txt). Every own
check passed, ``make reset_outputs`` and ``make commit_hold`` among them::

    SIGNOFF PASS scaler: 32 passed; not applicable: rebuilt, levels
    figures: ... power_mw=99.315 period_ns=7 setup_slack_ns=0.023894 hold_slack_ns=0.046512 ...
    throughput_mpixel_s=571.43

Run R10 on commit 02a8e07, the same design and flow, was stopped after 22
checks had passed: the record of figures still held release 3.0's, whose
setup slack (+0.421 ns) lies more than 2% of the period from release 3.1's.
Run S6 renewed it with ``--record`` on T6's layout before R11.

Commit check
------------

In run R10 the bench let a new control mutant pass: bit 1 of the request's
hold count read inverted, which holds the request two ``hclk`` edges longer.
``make commit_hold`` resets the ``clk`` domain 1 to 11 cycles after a copy,
at 20 ``hclk`` phases, and requires ``PENDING`` to read 1 and the next frame
start to apply the set. Without a reset it requires ``PENDING`` to fall within
8 ``hclk`` cycles after the edge that samples the frame start. The RTL passes
(240 cases, ``PENDING`` down 146.8 ns after that edge at worst), and the
mutant fails (up to 186.8 ns, ``make commit_hold_bad_input``). The mutants
check itself passed in R10, with all 30 mutants of the general draw and 18 of
the 20 decided control mutants caught. The other survivor is release 3.0's, in
``rtl/lbuf.sv``.

Not run: a directed test of a ``COMMIT`` written while the previous
acknowledge is still high and followed by a reset. The testbench writes
``COMMIT`` only after ``PENDING`` has read 0 or a staged write has passed, so
it does not reach that case, and the design's handling of it rests on reading
the RTL.
