024 Release 1.3
===============

This run is ``make signoff`` on a fresh clone at commit 7be8595 with an empty
build folder and an empty HOME, followed on the same build by ``signoff run
--release``, the kit's whole DRC deck on the GDS, ``make compare-views``
against release 1.2's views and ``make power-breakdown``. ``make signoff``
took 26.2 minutes, with a second ``make signoff`` of the same commit in the
working checkout running beside it for the first half and continuous
integration on a third clone for the second. The second ``make signoff``
gave the same figures. Release 1.2's views came from run 019's build.

Sign-off
--------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 174 s
   PASS  power        4 of 4 items passed, 416 s
   PASS  slack        78 of 78 items passed, 465 s
   PASS  rtl          7 of 7 items passed, 482 s
   PASS  drc          3 of 3 items passed, 707 s
   PASS  gatesim      24 of 24 items passed, 729 s
   PASS  mutants      2 of 2 items passed, 810 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=39.884 period_ns=7.142 setup_slack_ns=0.51609 hold_slack_ns=0.054241 ...
   SIGNOFF PASS mikulov_ssc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Power at the workload is 39.88 mW against the 40.3 mW goal, and the memory
BIST run draws 47.60 mW against its 48.2 mW goal (make's BIST supply run).
Setup slack is 0.516 ns in capture and 0.619 ns in func and mbist at the slow
corner, above the 0.357 ns goal, and hold 0.054 ns at the fast corner. Line
and branch coverage are 99.4% and 98.0%, and the default mutant draw catches
27 of 30 and 20 of 20 in control logic. ``--record`` wrote the figures to
``runs/signoff.csv``.

Own checks, all passing: the four-state start-up check (XCHECK PASS, 629
samples, none unknown), the scan shift through all eight chains of the
routed netlist (1,268 or 1,269 flops each, no spare on a chain), current
density at both workloads (worst 21.8% of the LEF limit on a Metal1 rail at
the workload and 26.1% on a Metal5 strap at the BIST run's activity, against
60%), drop 0.357% and 0.406% at the measured power, the clock figures
(insertion 2.114 ns, skew 0.395 ns and 0.558 ns with derates against 0.575
ns, spare flops included, the trunk at 0.40 um on all 62 segments of its six
nets), the floorplan check (utilization 0.555, 0.562 with the spares, worst
spare distance 134.53 um over 44,758 logic and 2,321 clock tree cells, 1,336
spare gates and flops or 2.98%, all 1,824 spares of the insertion report
found, the 16 revision cells in eight pairs in one row), the routed netlist
proved equal to the RTL and the table of path classes.

Release bars
------------

``signoff run signoff/mikulov_ssc.toml --release -j 6`` on the same build
took 17.6 minutes and passed every check, with the figures held to
``runs/signoff.csv`` as this run wrote them and nothing pending:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1057 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mikulov_ssc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Whole DRC deck
--------------

``signoff run signoff/mikulov_ssc_fulldeck.toml --only drc -j 4`` ran the
kit's main deck and its extra rules on this run's GDS in 27 minutes, beside
the release bars:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1639 s
   gds/wires: 0 shapes of the database are missing from the GDS
   gds/cells: 0 cells differ between the GDS and the database
   deck: ran 862 KLayout rules

Views against release 1.2
-------------------------

.. code-block:: text

   pin order: 204 pin shapes, equal
   abstract: 1630 lines of outline, pins and obstructions, equal
   antenna figures: 181 of 186 pins differ (bist_done, bist_en, bist_fail, core_rst_n, reg_clk and more)
   VIEWS EQUAL

The supply taps and every signal pin are where 1.2 and 1.1 have them. The
antenna figures follow the wiring inside the block, as in 1.2.

Worst setup paths
-----------------

The worst setup path of each mode at the slow corner, from the sign-off
timing reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Start, end and class
     - Slack
     - Largest stage delays
   * - func, mbist
     - ``u_core_reset.stage4`` to the D pin of
       ``u_regs.cfg_weight_shift[3]`` (core registers, the reset tree)
     - 0.619 ns
     - nand3_1 0.733 ns, three hold delay cells 0.699, 0.694 and 0.639 ns,
       and3_2 0.448 ns
   * - capture
     - ``core_rst_n`` (the reset bypass of test mode, under its one-period
       maximum delay) to the same D pin
     - 0.516 ns
     - as func, behind the port's input buffer and repair buffers
   * - shift
     - the scan lockup latch to ``u_combiner.sum[2]``
     - 22.571 ns
     - a delay cell of 1.215 ns, the latch's 0.879 ns

The func and capture paths share the register file's enable logic for the
SHIFTS register, which takes the core domain's going-down flag from the
reset synchronizer (*Clock gating and data isolation*). Of its 6.3 ns, 2.03
ns are four hold delay cells (dlygate4sd2 and dlygate4sd3) that the hold
repair put on the shared logic, for the hold of some shorter path through
it, which was not traced. Hold padding placed on that shorter path's own
branch, or the flag taken from a flop of its own near the register file,
would win most of them back. Neither was tried. 1.2's worst path (an SRAM read of FIFO 3,
0.599 ns) has 0.997 ns here, and run 021 traces how much the worst path moves
between placement draws.

Power by unit
-------------

``make power-breakdown`` on this run, against run 019 (mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.2
     - 1.3
   * - tracking pipeline
     - 17.45
     - 17.55
   * - clock tree buffers (the spares' joining buffers included)
     - 8.79
     - 9.39
   * - clock gates (the 128 spare gates included)
     - 0.26
     - 0.45
   * - context file, read path with the isolation gates
     - 3.77
     - 3.78
   * - repair buffers
     - 2.13
     - 2.11
   * - everything else
     - 6.68
     - 6.60
   * - total
     - 39.08
     - 39.88

Run 023 put 0.98 mW of the difference on the spares: 0.19 mW in their gates'
clock pins and 0.79 mW in the 99 buffers and delay cells that join them to
the trees, and their wires. 853 hold buffers were placed (762 in 1.2).

Mutant draws
------------

The three draws on 1.3's RTL, with the testbench of runs 020 (commit
520db11, whose RTL and bench equal this run's), are recorded in run 020:
default 27 of 30 and 20 of 20, seed 2 28 of 30 and 19 of 20, seed 3 28 of 30
and 18 of 20. This run's own draw is the default one and gives the same
counts.

Not run: density (a chip-level check) and the SRAMs' insides, which are the
kit's black boxes, as for the earlier releases.
