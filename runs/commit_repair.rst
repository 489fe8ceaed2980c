Release 3.2: the commit through rst_n
=====================================

Release 3.2 repairs a fault that release 3.1 left in the commit handshake and
is laid out once, with release 3.1's function otherwise, and its pins,
outline, register map, clock and 10-cycle latency.

Cause
-----

Release 3.1's register file saw ``rst_n`` only through a two-flop synchronizer
on ``hclk``. For the two ``hclk`` edges after ``rst_n`` fell, the synchronized
acknowledge still stood, though the ``clk`` domain's reset had already cleared
it, and the request could be released on it. The set copied at the frame start
was then cleared by the reset, and nothing asked for it again. ``PENDING``
read 1 in or just after the reset, then fell with no frame start, and the
first frame start after the reset applied nothing. A reset that fell 12 to 20
``clk`` cycles after the copy lost the set, depending on the phase of
``hclk``: the last two ``hclk`` cycles before the request would fall.

Fix
---

``u_rst_sync`` is now asserted by ``rst_n`` directly and released through its
two flops, as a reset synchronizer is. The request is not released once
``rst_n`` has fallen, and is raised again while the reset is seen, so the
``clk`` domain copies the set at its first frame start after the reset. The
constraints bound ``rst_n``'s paths to one ``clk`` period, and the ``clk``
domain enters reset two ``clk`` edges after ``rst_n`` falls, so a release that
goes ahead comes before that reset. The path runs through the clear-to-Q arcs
of the synchronizer, which only ``make reset_outputs`` times: 3.740 ns at the
slow corner against the 7.0 ns bound.

``PENDING`` is now the request or a queue flop, which holds a ``COMMIT`` that
waits for the last acknowledge to fall. The queue empties on the edge after the
request has risen, so only the request flop sees ``rst_n``'s fall. Where
``rst_n`` falls within the setup time of the edge that would release the
request, ``PENDING`` tells which way it went.

Test
----

``make commit_hold`` now also resets the ``clk`` domain at every ``clk`` cycle
from the copy to 27 cycles after it (``PENDING`` falls by about 21), at 20
copy phases and 4 offsets of ``rst_n``'s fall within the ``clk`` cycle, with
resets of 4 ``clk`` cycles and 0.7 ns. ``STATUS`` is read back to back from the
``COMMIT`` through the reset. Wherever ``PENDING`` reads 1 in or after the
reset, it must stay 1 and the next frame start must apply the set; once it
reads 0 it must not read 1 again. A reset more than 1 ns before the edge at
which ``PENDING`` falls without a reset must keep the commit.

=========================================== ============ ================
case                                        release 3.1  release 3.2
=========================================== ============ ================
directed, resets 1 to 11 cycles (240)       pass         pass
sweep cases (2,240)                         458 fail     pass
sweep cases that kept the commit            --           1,569
latest reset that kept it (cycles)          --           20
``PENDING`` down after the frame start      146.8 ns     146.8 ns
=========================================== ============ ================

On release 3.1 the failing cases lie at 12 to 20 cycles after the copy, for
example::

    reset 13 cycles, shift 0: rst_n down 93.6 ns after the copy's edge: PENDING reads 1 at 109.8 ns and 0 at 149.8 ns with no frame start
    reset 13 cycles, shift 0: rst_n down 93.6 ns after the copy's edge: PENDING reads 1 at 109.8 ns, but the frame start after the reset applied nothing

``make commit_hold_release_3.1`` runs the check on release 3.1's register file
and passes only when the sweep fails it, and CI runs it. The inverted hold
count (``make commit_hold_bad_input``) still fails the check. The twelve
runs of the lock's testbench pass.

The sweep runs on the RTL with zero delays, so metastability is not modelled.
It uses one reset length, no back-to-back resets, no ``hresetn`` and no frame
start during the reset, and it checks ``ENABLE`` alone of the set.

Layout
------

T7 laid out the new RTL with release 3.1's flow. The routed repair left the
GRAM read capture 0.081 ns short at the slow corner, on five inputs that each
ran through two delay cells (0.95 ns) put in by hold repair at global route,
while the routed hold slack through them was +0.29 ns in every scene. The
routed repair does not shrink hold cells, so ``flow/hold_trim.tcl`` now runs
after it: each delay cell on a path under 0.10 ns of setup slack is taken one
size down, the change is kept only while every hold path through the cell keeps
0.10 ns in every scene, and the touched nets are routed again. T8 is T7 with
that step, which took 8 cells down::

    hold30730 sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd2_1, u_gram_if.rd_data[16]$_DFF_PP0_/D -0.081 to 0.219 ns, hold 0.172 ns
    hold26479 sg13g2_dlygate4sd2_1 to sg13g2_dlygate4sd1_1, u_gram_if.rd_data[17]$_DFF_PP0_/D 0.082 to 0.175 ns, hold 0.183 ns

================================== ========== ========== ==========
figure                             3.1 (T6)   T7         T8
================================== ========== ========== ==========
setup at slow, final stage (ns)    +0.024     -0.081     +0.108
hold, final stage (ns)             +0.047     +0.030     +0.030
hold cells                         1,410      631        631
skew at the flops, slow (ns)       0.170      --         0.150
``sd_*`` flags at the reset edge   +0.412     --         +0.060
================================== ========== ========== ==========

Sign-off's slack check read T8 at +0.107 ns setup and +0.032 ns hold (run
S7). The new placement brings back hold cells to 631, under the 782 of
release 2.1, where release 3.1 had 1,410. The ``sd_valid`` and ``sd_line``
flops lie further from their pins than in release 3.1, so their reset-edge
slack at the slow corner fell from +0.412 to +0.060 ns. It still meets the
port budget.

The skew row is ``make clock_skew``'s worst at the slow corner (run R11 for
3.1, R12 for T8), and the reset-edge row is ``make reset_outputs``'s.

Sign-off
--------

Run R12, ``make signoff`` from a clean checkout of commit b18e0f2, took 117
minutes. It rebuilt T8's layout byte for byte (final DEF md5
``fda5dabfef24e3d577e1a09adb8b67a1``), rebuilt releases 2.0 and 2.2 with
their recorded md5s, and ended in SIGNOFF PASS with ``--release``: 31 checks
passed, and lock, rebuilt and levels were not applicable (runs/signoff_r12.txt).
The lock check had no lock folder beside that checkout to compare, so run S8
ran it in the main tree, where it passed. Every own check passed::

    COMMIT_HOLD PASS: reset sweep, 2240 cases, resets 0 to 27 clk cycles after the copy at 20 shifts and 4 offsets; 1569 kept the commit (resets up to 20 cycles after the copy), the others came after PENDING fell (from 18 cycles); PENDING down 146.8 ns after the next frame start at worst
    rst_n to the commit request: arrival 3.740 ns, slack 2.938 ns
    reset_outputs slow: PASS
    reset_outputs fast: PASS

Sign-off read setup +0.107 ns, hold +0.032 ns, clock skew 0.146 ns, port
registers within 0.088 ns, 99.1 mW and IR drop 0.29% on VDD. Local CI
(``bash .ci/run`` with an empty ``HOME``) passed on a clean clone of
b18e0f2 in 20 minutes.

Not checked
-----------

The queued ``COMMIT`` (one written while the previous acknowledge is still
high) followed by a reset is reached by neither the testbench nor the sweep.
The fall of ``rst_n`` inside the setup window of the release edge is not
simulated, since the sweep runs on zero-delay RTL; the RTL takes that
decision in one flop, which ``PENDING`` shows.
