055 Release 2.1
===============

Release 2.1 is cut from commit 0af75d7 on a clean clone: ``make signoff``
(eight threads), the kit's whole DRC deck beside it
(``signoff run signoff/mikulov_ssc_fulldeck.toml --only drc -j 5``), then
``make signoff-140mhz``, ``make compare-views`` against 2.0's hand-off views
(run 047's build of e2486d4, which run 048 rebuilt byte for byte) and ``make
metal-trial``, and last ``signoff run signoff/mikulov_ssc.toml --release``.
The layout is byte for byte trial t11's (run 052), built there on seven
threads.

.. code-block:: text

   SIGNOFF PASS mikulov_ssc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   core_clk at slow: 10398 register and 40 macro clock pins
     insertion delay        2.613 ns (limit 3.0 ns)  ok
     skew over all sinks    0.581 ns (limit 0.6 ns)  ok
     skew with derates      0.774 ns (limit 0.6 ns)  OVER
   reg_clk spare flops: 5, 0.588 to 0.644 ns against registers 0.600 to 0.610 ns (window 0.550 to 0.660 ns)  ok
   FLOORPLAN CHECK PASSED   (utilization 0.578, limit 0.580)
   SCANSHIFT PASSED         (8 chains of 1,292 or 1,293 flops)

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 (this run)
     - 2.0 (run 047)
     - Goal
   * - Power at the workload
     - 45.17 mW
     - 48.68 mW
     - at most 46.1 mW
   * - Power in BIST
     - 54.28 mW
     - 57.83 mW
     - at most 55.1 mW
   * - Setup, func, capture and mbist
     - 0.380 ns
     - 0.327 ns
     - at least 0.313 ns
   * - Hold, fast corner
     - 0.021 ns
     - 0.032 ns
     - at least 0
   * - ``core_clk`` insertion
     - 2.033 to 2.613 ns
     - 1.931 to 2.428 ns
     - at most 3.0 ns
   * - Skew over all sinks, with derates
     - 0.581 ns, 0.774 ns
     - 0.497 ns, 0.680 ns
     - at most 0.6 ns, both
   * - Drop at 1.25 times, workload and BIST
     - 0.50%, 0.57%
     - 0.55%, 0.62%
     - at most 2%
   * - Current density, workload and BIST
     - 24.6%, 30.1%
     - 26.5%, 32.0%
     - below 60%
   * - Utilization after routing
     - 57.8%
     - 57.1%
     - at most 58%
   * - Coverage, lines and branches
     - 99.6%, 98.3%
     - 99.6%, 98.2%
     - at least 90%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - at least 85% and 70%
   * - Throughput
     - 2,502 ksym/s
     - 2,502 ksym/s
     - at least 2,400 ksym/s
   * - 140 MHz, setup and hold
     - 1.272 ns, 0.021 ns
     - 1.219 ns, 0.032 ns
     - -

The whole DRC deck ran 862 rules with no marker. ``make compare-views``
finds the pin order (204 pin shapes), the outline, the pin shapes (196
pins) and the obstructions equal to 2.0's, and antenna figures that differ
at 184 of 186 pins. The port budgets of the hand-off SDC files are 2.0's;
only their reference registers moved (``u_context.g_antenna[6]``'s
``stored_symbol_phase[3]`` for ``core_clk`` and ``u_axi.req_wdata[10]`` for
``reg_clk``). The hand-off models are within 0.002 ns of flat timing at every
corner (22 of 36 figures exact). Sign-off's RTL check proves the next states
of 10,252 of 10,343 registers and finds no difference in 64 random runs of
20,000 cycles for the rest.

The trial metal revision (revision bit 0's strap moved to its tie-high on
2.1's routed database, never released) passes: 2 nets changed, 1 of them
rerouted, no cell added, removed, moved or resized, the masks Metal2, Via1,
Via2 and Metal3 changed and no front-end layer, equivalence with
``METAL_STRAPS`` 8'h01 proved, and sign-off's frozen, DRC and LVS checks
pass.

``signoff run signoff/mikulov_ssc.toml --release`` passes with nothing
pending:

.. code-block:: text

   SIGNOFF PASS mikulov_ssc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``make signoff`` exits with an error at the own clock check on the skew with
derates alone, a listed miss (README, open items). Not run on this layout:
power at 140 MHz, placement draws other than the release draw (run 053 has
draws 2 and 3 of the same flow), and the timeout run's power (run 052 has it
on t8's layout).
