019 Release 1.2
===============

This run is ``make signoff`` on a fresh clone at commit 1f3ca4f with an empty
build folder, followed on the same build by ``signoff run --release``, the
kit's whole DRC deck on the GDS, ``make compare-views`` against release 1.1's
views and ``make power-breakdown``. ``make signoff`` took 32.8 minutes, with a
continuous integration run on another clone beside it for the first half.
The 1.1 views came from ``make eco-handoff`` on a clone of commit 48f0986,
the build that run 017 measured.

Sign-off
--------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 145 s
   PASS  slack        78 of 78 items passed, 341 s
   PASS  power        4 of 4 items passed, 718 s
   PASS  drc          3 of 3 items passed, 737 s
   PASS  gatesim      24 of 24 items passed, 801 s
   PASS  ir           2 of 2 items passed, 827 s
   PASS  mutants      2 of 2 items passed, 960 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=39.077 period_ns=7.142 setup_slack_ns=0.59896 hold_slack_ns=0.046131 ...
   SIGNOFF PASS mikulov_ssc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack is 0.599 ns in func, capture and mbist at the slow corner, above
the 0.357 ns goal, and hold 0.046 ns at the fast corner. The workload draws
39.08 mW against the 51.7 mW goal, and the memory BIST run 46.78 mW against
its 67.3 mW goal (``make``'s BIST supply run judges that goal with the
figures it reads). Line and branch coverage are 99.3% and 97.8%. ``--record``
wrote the figures to ``runs/signoff.csv``.

Own checks, all passing: the four-state start-up check (XCHECK PASS), the
scan shift through all eight chains of the routed netlist (1,267 or 1,268
flops each), current density at both workloads (worst 20.9% and 25.4% of the
LEF limit, Metal5 straps), drop 0.340% and 0.389% at the measured power,
clock figures (insertion 1.825 to 2.219 ns, skew 0.393 ns and 0.567 ns with
derates against 1.2's bound of 0.575 ns, the trunk at 0.40 um on all 49
segments of its seven nets), the floorplan check (utilization 0.553, west
region 41.5%, channels 46 to 61%), the routed netlist proved equal to the RTL
and the table of path classes.

Release bars
------------

``signoff run signoff/mikulov_ssc.toml --release -j 8`` on the same build,
with the locked limits and testbench beside the clone, took 14.6 minutes and
passed every check, with the figures held to ``runs/signoff.csv`` as this run
wrote them and nothing pending:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 871 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mikulov_ssc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Whole DRC deck
--------------

``signoff run signoff/mikulov_ssc_fulldeck.toml --only drc -j 4`` ran the
kit's main deck and its extra rules on this run's GDS in 31 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1850 s
   gds/wires: 0 shapes of the database are missing from the GDS
   gds/cells: 0 cells differ between the GDS and the database
   deck: ran 862 KLayout rules

Views against release 1.1
-------------------------

.. code-block:: text

   pin order: 204 pin shapes, equal
   abstract: 1630 lines of outline, pins and obstructions, equal
   antenna figures: 177 of 186 pins differ (bist_done, bist_en, bist_fail, core_rst_n, reg_clk and more)
   VIEWS EQUAL

The supply taps and every signal pin are where 1.1 has them. The antenna
figures follow the wiring inside the block and cannot stay 1.1's on a new
layout, so the chip's antenna check must read 1.2's abstract.

Power by unit
-------------

``make power-breakdown`` on this run, against run 017 (mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.1
     - 1.2
   * - tracking pipeline
     - 17.10
     - 17.45
   * - clock tree buffers
     - 13.13
     - 8.79
   * - context file, sample, symbol, dump and moment groups
     - 8.42
     - 2.26
   * - context file, read path with the isolation gates
     - 3.36
     - 3.77
   * - FIFO bank, SRAMs, wrappers and collars
     - 6.86
     - 1.19
   * - register file
     - 2.11
     - 0.01
   * - loop engine and SNR estimator
     - 2.92
     - 1.19
   * - repair buffers
     - 1.64
     - 2.13
   * - everything else
     - 5.27
     - 2.29
   * - total
     - 60.81
     - 39.08

Of the 10,140 registers, 2,693 are now clocked on every cycle (5,554 in
1.1), drawing 19.7 mW. The tracking pipeline is now 45% of the block's power,
and its stage registers change in most cycles. 762 hold buffers were placed
(1,295 in 1.1).

Mutant draws
------------

The draws with seeds 2 and 3 (``signoff run signoff/mikulov_ssc.toml --only
mutants --seed N``) ran on 1.2's RTL, which has not changed since commit
da81528, and passed:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
   * - default (this run)
     - passes
     - passes
   * - seed 2
     - 27 of 30 caught, 3 equivalent
     - 18 of 20, 2 equivalent, 1 set aside
   * - seed 3
     - 27 of 30
     - 17 of 20

Survivors, with the test that would catch them. The testbench is locked, and
a pending row under a check that passes fails sign-off, so they stand here
and in the release notes:

* Lost resets of registers that are written before any read (context
  phases, pipeline stage registers, the mixer's products): seed 2 number 5,
  seed 3 numbers 10 and 12, default number 24. The start-up sweep and the
  valid bits hide them, so no test at the ports can catch them.
* ``u_output.taken`` never reset (seed 2, 2): a core reset while the decoder
  takes a word.
* BIST select terms of one collar stuck at 0 (seed 2, 13 and 102; seed 3,
  105): March C- finds nothing on a sound macro either way, so only a run
  with a faulty macro, or a count of the BIST accesses of each port, would
  catch them.
* The output buffer's write to bank 1 stuck at 1 (seed 2, 99): a run that
  fills both banks before it drains them.
* RUN stuck at 1 in the sample input's running term (seed 3, 21): a run that
  clears RUN while samples arrive and checks the counters.
* The pipeline's restart flag stuck at 1 (seed 3, 100): its effect reached no
  output in any run and was not analysed further.
* A FIFO write during the BIST hold (seed 3, 104): a BIST entry with a word
  for that FIFO in flight.
* The capture gate of an output buffer bank held open (default, 13 and 17):
  the capture then loads the value that the macro holds, so only power
  changes.
* The FIFO read side's 'read to issue' enable term inverted (default, 110):
  the read of a word then waits for the next arrival at that FIFO, so a run
  that ends one antenna's stream and waits for its last symbol would catch
  it.

Not run: density (a chip-level check) and the SRAMs' insides, which are the
kit's black boxes, as for 1.0 and 1.1.
