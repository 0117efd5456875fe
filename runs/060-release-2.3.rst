060 Release 2.3
===============

Release 2.3 is cut from commit ba67680 on a clean clone: ``make signoff``
(eight threads), the kit's whole DRC deck beside it, then ``make
signoff-140mhz``, ``make compare-views`` against 2.2's views (run 058's
build of b32de04), ``make metal-trial`` and ``signoff run
signoff/mikulov_ssc.toml --release``. The routed DEF is byte for byte that of
run 059's draw 11 with the resizes, built at four threads.

A first cut of 6f98b3e ran the resize stage after the trunk's wires. Its
route wrote two trunk segments back at 0.2 um near their pins (Metal3 on
``core_clk_trunk_net_4`` and ``core_clk_root``), and the own clock check
failed on them while sign-off passed (SIGNOFF PASS, 28 checks, 45.88 mW).
ba67680 runs the resizes on the filled layout before the trunk is written.

``make signoff`` exits 0:

.. code-block:: text

   SIGNOFF PASS mikulov_ssc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   XCHECK PASS
   OPEN skew with derates 0.732 ns over 0.6 ns (pending: core_clk skew with derates ...)
   CLOCK CHECK OPEN
   FLOORPLAN CHECK PASSED
   EM CHECK PASSED: 0 wires and via clusters at 1.25 times the analysed current reach 60% of the LEF limit

.. list-table:: Release 2.3 against 2.2 (run 058)
   :header-rows: 1

   * - Figure
     - 2.3
     - 2.2
   * - Power, workload and BIST (mW)
     - 45.88, 54.99
     - 45.64, 54.73
   * - Setup, func, capture and mbist (ns)
     - 0.336 (output macro 0 read, lane B1)
     - 0.363
   * - Hold, fast corner (ns)
     - 0.0095 (FIFO 4's write address)
     - 0.030
   * - ``core_clk`` insertion (ns)
     - 2.057 to 2.593
     - 1.954 to 2.550
   * - Skew, with derates (ns)
     - 0.536, 0.732
     - 0.595, 0.782
   * - Drop at the measured power, workload and BIST
     - 0.40%, 0.46%
     - 0.43%, 0.49%
   * - Utilization after routing
     - 57.9%
     - 57.9%
   * - Cells after synthesis, flops
     - 39,426, 10,369
     - 39,249, 10,361
   * - Spare groups, cells, gates and flops
     - 128, 1,935, 1,418 (2.83%)
     - 129, 1,956, 1,433 (2.85%)
   * - Coverage, lines and branches
     - 99.6%, 98.3%
     - 99.6%, 98.3%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Next states resting on random simulation
     - 90 of 10,369 registers
     - 89 of 10,361 registers
   * - 140 MHz setup and hold (ns)
     - 1.228, 0.010
     - 1.255, 0.030
   * - Hand-off models against flat timing
     - within 0.004 ns
     - within 0.005 ns

The current density reaches 25.1% of the LEF limit on the Metal5 straps at
the workload and 30.6% in BIST. The eight scan chains hold 1,296 or 1,297
flops, and the ``reg_clk`` spare flops arrive at 0.534 to 0.558 ns against
that clock's registers at 0.540 to 0.548 ns, within their window.

The whole DRC deck, 862 rules, leaves no marker (1,844 s). Timed at the 140 MHz grade every mode meets setup (1.228 ns)
and hold (0.0095 ns); the run is open only on the pending row of that
grade's targets. ``make compare-views`` finds the pin order (204 pin
shapes), the outline, the pin shapes (196 pins) and the obstructions equal
to 2.2's, and antenna figures that differ at 180 of 186 pins. The trial metal
revision passes: 2 nets wired anew, 1 rerouted, no cell added, removed,
resized or moved, the masks Metal2, Via1, Via2 and Metal3 changed and no
front-end layer, equivalence with ``METAL_STRAPS`` 8'h01 proved, and
sign-off's frozen, DRC and LVS checks pass.

The whole DRC deck was started beside ``make signoff`` as in run 058, but a
deck run left over from the first cut wrote into the new clone's folder
after that clone had replaced the first, and the new run refused the
folder. It was run again into ``build/signoff/fulldeck2`` after the
metal trial.

``signoff run --release`` then gives ``SIGNOFF PASS mikulov_ssc: 29 passed;
not applicable: lock, frozen, rebuilt, levels, faults``. As in run 058 the
command does not name the pending row ``clockcheck.skew_with_derates``, so
the release gate's "nothing open" is read from ``make signoff``, whose
clock check reports the row as OPEN. Release 2.3 is therefore not signed off
with nothing open.

Not run: density (a chip-level check), the timeout run's power, the power
at 140 MHz and the path classes' comparison with 2.2's.
