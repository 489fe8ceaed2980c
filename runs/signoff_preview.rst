First whole sign-off run
========================

The first whole ``signoff run`` (P1) read the routed database of B1, the first
layout of the rebalanced lanes, through a copy of the configuration that
pointed at that run's files. DRC, LVS, IR drop, power, routing, gate-level
simulation, equivalence, coverage and mutants passed on it. Four groups
failed:

.. code-block:: text

    FAIL  structure    fail unread_input: 9 unread inputs not listed under [[allow]] what = "unread_input":
                       gram_rd_data[124], gram_rd_data[125], gram_rd_data[126], gram_rd_data[127], gram_rd_data[60] and 4 more
    FAIL  crossings    fail unlisted/func: 1780 crossings with no [[crossing]] entry: u_ahb_regs.ctrl_enable (hclk)
                       to u_cfg_sync.enable (clk), ...
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 6 pins over; worst u_host_fmt.skid_data[82]$_DFF_PP0_/SCE 2.753 ns (at most 2.507)
    FAIL  slack        fail hold/func/fast_1p32V_m40C: -0.084498 ns (at least 0), host_data[59] to u_host_fmt.head_data[59]$_DFF_PP0_/D

Causes and fixes:

* The unread inputs are the four spare bits of each GRAM half-word, which the
  specification ignores on read, and ``htrans[0]``, since the slave treats SEQ
  like NONSEQ and BUSY like IDLE. They are now listed with those reasons.
* The staged set's qualified crossing named a port-level signal that is not a
  register in the netlist. It now names the staged registers and their copies.
* The scan enable reached the host formatter's flops with 2.75 ns of slew,
  because only placement repaired its tree. The flow now repairs it in every
  repair step.
* ``host_data`` reached the host formatter's input registers too early at the
  fast corner, since the flow had not yet buffered and held every port. Every
  port now has a buffer, and hold repair covers the input paths.

The rtl check was stopped after 20 minutes of random runs, since the run that
followed (R1) repeats every check. R1 passed all four groups above.
