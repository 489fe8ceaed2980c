First synthesis
===============

The first full-size synthesis (RTL at ec9738c, ``make synth``) set the lane
count and the outline's starting area. Four lanes gave 94,541 cells, below the
110,000-cell estimate and well inside what one sign-off level holds on this
machine, so ``LANES`` stays at 4 as the specification fixes it.

.. code-block:: text

    cells 94541
    buffers 1638
    cells_without_buffers 92903
    flops 15102
    cell_area_um2 1501675.9
    macro_area_um2 900614.4
    setup_slack_ns -0.672

Of the 200 worst endpoints, 199 were in the lanes (s3 into s4 pairs, s2 into
s3 spreads, s4 into s5). The synthesis estimate of the layout put the clock at
+0.13 ns, and placement met it with +0.90 ns, so no RTL change was made for
setup at this point. Keeping registers as written cost 54 flops and 906 cells
(1%) against a free register policy.

The equivalence check proved the netlist equal to the RTL (exit 0), and the early sign-off
run on it passed lock, sdc, constrained and exceptions.
