037 Release 2.0's layout timed at 140 MHz, and its views against 1.5's
======================================================================

Release 2.0 runs core_clk at 6.25 ns and reg_clk at 12.5 ns. We wanted to
show that the same layout also serves a 140 MHz chip, with core_clk at
7.142 ns, reg_clk at 14.284 ns and scan shift at 50 ns as before, and that its
abstract and pin order are still release 1.5's.

The 140 MHz run reads the release's own constraint files. The func, capture
and mbist files now set ``core_period`` and ``reg_period`` only where the
session has not set them already, so ``signoff/mikulov_ssc_140mhz.toml`` gives
those three modes the slower periods as mode variables, and shift keeps its
own file unchanged. The port budgets are absolute and stay as they are, and
they still meet the limits file at 7.142 ns. The four modes of the routine
configuration moved into ``signoff/mikulov_ssc_modes.toml``, because included
files add up and the 140 MHz configuration needs modes of its own. The
routine, BIST and whole-deck configurations resolve to the same settings as
before.

The layout
----------

Both checks ran on a copy of the 2.0 layout finished at 07:03 (UTC) in the
main build folder, with its synthesized netlist. That build was made from
29e9f25 with two changes that are not committed yet: a setup false path from
scan_en to reg_clk in ``constraints/flow.sdc``, and ``CLOCK_MACRO_LEAD_NS``
0.30, ``CAPTURE_CLOCK_LAG_NS`` 0.25 and ``CAPTURE_CLOCK_ROOM_NS`` 0.0 in
``flow/config.mk``. The mode files that the sign-off reads do not have the
false path, so every scan_en path was timed.

Timing at 140 MHz
-----------------

``make signoff-140mhz SIGNOFF_THREADS=4`` (the target's default is 8 threads)
ran eight timing checks in 6.3 minutes:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 199 s
   PASS  electrical   37 of 37 items passed, 199 s
   PASS  corners      18 of 18 items passed, 200 s
   PASS  slack        78 of 78 items passed, 201 s
   PASS  clocks       29 of 29 items passed, 377 s
   PASS  exceptions   3 of 3 items passed, 377 s
   PASS  constrained  33 of 33 items passed, 377 s
   OPEN  sdc          37 of 39 items passed, 377 s
           fail target/core_clk: 7.142 ns (at most 6.25), the shortest period of any mode, against the design's target_ns [open: ...]
           fail target/reg_clk: 14.284 ns (at most 12.5), the shortest period of any mode, against the design's target_ns [open: ...]
   figures: period_ns=7.142 setup_slack_ns=0.9114 hold_slack_ns=0.046712
   SIGNOFF PARTIAL mikulov_ssc_140mhz (not signed off): 7 passed; open: sdc

The two target items cannot pass in this run. The sdc check compares the
shortest period of any mode with design.json's ``target_ns``, which is 2.0's
6.25 ns and 12.5 ns. We listed them on ``signoff/pending`` with that reason.
The rest of the sdc check passed in every mode (periods against the limits
file's 7.142 ns, uncertainty, derates, port budgets, drivers and loads). A first
run, made before the pending row on the 06:52 layout of the same build
folder, ended in ``SIGNOFF FAIL`` on those two items alone, and the make
target failed with it.

Worst slack in each mode, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - func
     - 0.911
     - 2.467
     - 0.218
     - 0.049
   * - shift (50 ns)
     - 22.835
     - 24.097
     - 0.218
     - 0.047
   * - capture
     - 0.911
     - 2.467
     - 0.218
     - 0.049
   * - mbist
     - 0.911
     - 2.467
     - 0.218
     - 0.049

The worst setup path at the slow corner is the same in the three at-speed
modes, ``u_output.g_bank[0].u_ram.g_lane[2].b_lane_data[4]`` to the collar's
``fail`` flop. The worst hold path is ``u_fifos.write_data[5]`` into
``u_fifos.g_fifo[6].u_ram.u_macro/A_DIN[5]`` at the fast corner, and in shift
``scan_in[5]`` into a scan input (0.047 ns). The resets are bounded at 7.142 ns
and 14.284 ns in those modes and at 50 ns in shift. Clock latency was
2.210 ns, skew 0.204 ns and clock-pin slew 63.9 ps.

Views against 1.5
-----------------

Release 1.5's hand-off folder, built from 655ae9a in a clean clone, holds all
of ``make handoff``'s files. Its GDS equals the final GDS of that build. The
LEF and pin order of the 2.0 layout were written by the hand-off rule from the
copied final database (``make -o`` on it, so that the flow was not rerun).
``make compare-views VIEWS_EARLIER=<1.5 hand-off folder>`` then gave:

.. code-block:: text

   pin order: 204 pin shapes, equal
   outline: 14 lines, equal
   pin shapes: 196 pins, equal
   obstructions: 14 lines, equal
   antenna figures: 182 of 186 pins differ (bist_done, bist_en, bist_fail, core_rst_n, reg_clk and more)
   VIEWS EQUAL

With the antenna lines set aside, ``diff`` finds the two LEF files equal, and
the pin lists are equal byte for byte. 2.0's LEF has 1,445 antenna lines
against 1.5's 1,413.

Not run
-------

The rest of 2.0's hand-off views (SDC, Liberty, supply report, model
comparison) were not built here, and neither the routine sign-off nor its lock
check was run on the changed configuration files. A session that reads two
mode files in turn would keep the first one's periods in the second, and no
flow script does that today.
