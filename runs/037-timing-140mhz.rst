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

Both checks ran on a copy of the 2.0 layout that the main build folder
finished at 07:48 (UTC) from 3477f2e, with its synthesized netlist. The
constraint files that the sign-off reads are 3477f2e's but for the two period
lines of each at-speed mode.

Timing at 140 MHz
-----------------

``make signoff-140mhz SIGNOFF_THREADS=4`` (the target's default is 8 threads)
ran eight timing checks in 5.2 minutes:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 151 s
   PASS  electrical   37 of 37 items passed, 152 s
   PASS  corners      18 of 18 items passed, 152 s
   PASS  slack        78 of 78 items passed, 153 s
   PASS  constrained  33 of 33 items passed, 310 s
   PASS  clocks       29 of 29 items passed, 310 s
   PASS  exceptions   3 of 3 items passed, 310 s
   OPEN  sdc          37 of 39 items passed, 310 s
           fail target/core_clk: 7.142 ns (at most 6.25), the shortest period of any mode, against the design's target_ns [open: ...]
           fail target/reg_clk: 14.284 ns (at most 12.5), the shortest period of any mode, against the design's target_ns [open: ...]
   figures: period_ns=7.142 setup_slack_ns=0.99582 hold_slack_ns=0.05768
   SIGNOFF PARTIAL mikulov_ssc_140mhz (not signed off): 7 passed; open: sdc

The two target items cannot pass in this run. The sdc check compares the
shortest period of any mode with design.json's ``target_ns``, which is 2.0's
6.25 ns and 12.5 ns. We listed them on ``signoff/pending`` with that reason.
The rest of the sdc check passed in every mode (periods against the limits
file's 7.142 ns, uncertainty, derates, port budgets, drivers and loads). A
first run, made before the pending row on an earlier layout of the same build
folder, ended in ``SIGNOFF FAIL`` on those two items alone, and the make
target failed with it. The target also fails when a check is not seen to pass
or to be open in the printed results (tried once by hand on this run's log
with the clocks line taken out).

Worst slack in each mode, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - func
     - 0.996
     - 2.604
     - 0.230
     - 0.058
   * - shift (50 ns)
     - 22.638
     - 24.030
     - 0.230
     - 0.058
   * - capture
     - 0.996
     - 2.604
     - 0.230
     - 0.058
   * - mbist
     - 0.996
     - 2.604
     - 0.230
     - 0.058

The worst setup check at the slow corner is the same in the three at-speed
modes, ``u_input.sample_valid`` into the gate of
``u_context.g_antenna[3].u_engine_gate``. The worst hold path is
``u_fifos.write_data[30]`` into ``u_fifos.g_fifo[6].u_ram.u_macro/A_DIN[30]``
at the fast corner, in shift too. The resets are bounded at 7.142 ns and
14.284 ns in the at-speed modes and at 50 ns in shift. Clock latency was
2.242 ns, skew 0.161 ns and clock-pin slew 64.6 ps.

The same run on the 07:03 layout of that folder (29e9f25 with the scan_en
false path and the capture clock settings that 9b9b6c1 and 4d80948 then
committed) gave the same verdict, with setup 0.911 ns and hold 0.047 ns.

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
   antenna figures: 184 of 186 pins differ (bist_done, bist_en, bist_fail, core_rst_n, reg_clk and more)
   VIEWS EQUAL

With the antenna lines set aside, ``diff`` finds the two LEF files equal, and
the pin lists are equal byte for byte. 2.0's LEF has 1,510 antenna lines
against 1.5's 1,413.

Not run
-------

The rest of 2.0's hand-off views (SDC, Liberty, supply report, model
comparison) were not built here. The routine sign-off was not run on the
changed configuration files. Their resolved settings were compared with the
old ones and are equal, and the lock's comparison, called by hand against the
locked files, passed with the new pending list. A session that reads two mode
files in turn would keep the first one's periods in the second, and no flow
script does that today.
