050 Flush length of the output buffer, proved on the whole block
================================================================

The bench fault ``taken_held`` leaves the output buffer's taken record
(``valid_before``) without its reset and without its clear in a flush. The
held bench cannot see it, so it stays a strict expected failure. We had
reasoned that the record is rewritten in the first cycle of a flush and that
RUN is low after every core reset, so the fault needs a flush of a single
cycle, and that none exists. This run proves that on the RTL of release 2.1
(``rtl/`` as at 909cc1f). Every flush of the output buffer lasts at least four
core cycles, and with the fault patched in, the record equals the release
RTL's in every cycle out of reset and out of a flush.

Method
------

``make flush-proof`` (``tests/flush/run.sh``) runs SymbiYosys v0.68 with
Yosys 0.69 (``read_slang``) and ABC's PDR engine, which is unbounded: a pass
is an inductive invariant over every reachable state, not a bounded search,
so no depth has to be argued. The equivalence checker of the flow compares
two designs and has no property mode, so it was not used here.

``flush_harness.sv`` holds the whole ``mikulov_ssc`` with the ports as the
interface allows them, and more:

- ``core_clk`` and ``reg_clk`` come from one step counter, ``reg_clk`` at half
  the rate with its rising edges on those of ``core_clk``.
- Both resets are held low for four ``reg_clk`` cycles at power-on. After
  that they are free at every step, so a reset of any length can come at any
  time.
- ``test_mode`` and ``scan_en`` are 0, as in the func and mbist modes.
- Every other input is free at every step: any AXI sequence, legal or not,
  samples, ``sym_ready`` and ``bist_en`` pulses of one cycle.
- The SRAM wrapper is replaced by an empty module, so its read data is free.
  The RTL's own simulation assertions are dropped, not assumed.

The state before the power-on reset is free. The checks in
``flush_check.sv`` read the output buffer's own ``flush`` (``!cfg_run |
bist_hold``), ``sym_valid`` and ``valid_before`` by hierarchical name, and
start when the power-on reset ends:

- The length check asserts that a flush that ends has lasted at least
  ``FLUSH_SHORTEST`` cycles (2 by default, which rules out a flush of one
  cycle).
- The record check keeps the record as the release RTL does (reset, and
  cleared in a flush) and asserts that ``valid_before`` equals it whenever
  the core domain is out of reset and not flushing. ``taken`` reads only
  ``valid_before`` and registers that the patch leaves alone, so it is then
  the release RTL's too. In reset and in a flush, ``reserved`` and ``stored``
  do not read ``taken``.

Yosys keeps only the cone of the checks. For the length check that is the two
reset synchronizers, the AXI slave, the register file's request decode,
response and CONTROL register and the BIST controller, 211 latches of the
AIGER model after the clocks are turned into logic. The record check also
takes in the datapath behind ``sym_valid`` (13,406 latches).

Each check must fail on a bad input of ``tests/cases/flush``.
``one_cycle_hold.patch`` lets the BIST hold follow ``bist_en`` alone, and
``run_reset_high.patch`` resets RUN to 1, so that no flush follows a core
reset. A proof that errs, stops at the time limit (600 s,
``FLUSH_PROOF_TIMEOUT``) or ends without PASS or FAIL fails the target, and
``tests/flush/test_flush_proof.py`` shows that with a limit of 1 s.

Result
------

.. code-block:: text

   PASS flush proof length: PASS as expected (2 s)
   PASS flush proof length_one_cycle_hold: FAIL as expected (5 s, flush_check.sv:49.13-49.86 step 101)
   PASS flush proof shortest_4: PASS as expected (7 s)
   PASS flush proof shortest_5: FAIL as expected (16 s, flush_check.sv:49.13-49.86 step 145)
   PASS flush proof record_taken_held: PASS as expected (14 s)
   PASS flush proof record_run_reset_high: FAIL as expected (26 s, flush_check.sv:42.13-42.64 step 49)
   6 passed, 0 failed

.. list-table:: Checks of ``make flush-proof`` at 3d27992 (steps are half core cycles)
   :header-rows: 1

   * - Check
     - RTL
     - Result
     - PDR
   * - Length, at least 2 cycles
     - release 2.1
     - proved
     - converged at frame 2, 0.92 s
   * - Length, at least 2 cycles
     - with ``one_cycle_hold.patch``
     - fails
     - counterexample at step 101
   * - Length, at least 4 cycles
     - release 2.1
     - proved
     - frame 59, 5.22 s
   * - Length, at least 5 cycles
     - release 2.1
     - fails
     - counterexample at step 145, a flush of 4 cycles
   * - Record
     - with ``taken_held.patch``
     - proved
     - frame 20, 0.50 s
   * - Record
     - with ``taken_held.patch`` and ``run_reset_high.patch``
     - fails
     - counterexample at step 49

The shortest flush is four cycles. The counterexample of the five-cycle check
shows it: with RUN set, ``bist_en`` high for one cycle raises the BIST hold,
which stays up while the controller passes through ENTRY, DISABLE and SETTLE.
The bad BIST hold's counterexample resets the block, sets RUN by an AXI write
and then pulses ``bist_en`` for a single cycle, so the environment reaches
flushes from both sources. The counterexample of ``run_reset_high.patch``
leaves reset with RUN set and a record held from before the reset, which is
the fault of ``taken_held``. The whole target took 70 s of wall time and
0.96 GB, each proof on one thread.

Open and unchecked
------------------

k-induction (``smtbmc yices``, depth 40) did not decide the length check. Its
induction step fails from unreachable states that the free step clock can
stretch at will, so it ends UNKNOWN, and only PDR is used. PDR's
counterexamples are not the shortest, and their steps change from run to run
(89 to 101 for the bad BIST hold).

The proofs hold for the clocks as specified. The scan modes are left out,
because scan shift can load any state. They cover ``taken_held`` alone, on the
RTL, and the netlist rests on the equivalence sign-off. The fault's effect at
the ports is argued from the record check above, which rules out ``taken``
differing out of reset and flush. No sequential equivalence of the two RTLs was
run. The held bench still cannot drive the fault, so ``taken_held`` stays a
strict expected failure.
