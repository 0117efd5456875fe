058 Release 2.2
===============

Release 2.2 is cut from commit b32de04 on a clean clone: ``make signoff``
(eight threads), the kit's whole DRC deck beside it, then ``make
signoff-140mhz``, ``make compare-views`` against 2.1's views, ``make
metal-trial`` and ``signoff run signoff/mikulov_ssc.toml --release``. 2.1's
views come from a clean build of 0af75d7 (``make handoff``) made at the start
of this work, whose workload power equals run 055's (45.17 mW). The routed
DEF is byte for byte that of run 057's draw 4, which was built at three
threads from 45f4e87 (the commits between change no input of the layout).

``make signoff`` exits 0:

.. code-block:: text

   SIGNOFF PASS mikulov_ssc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   XCHECK PASS
   SCANSHIFT PASSED
   OPEN skew with derates 0.782 ns over 0.6 ns (pending: core_clk skew with derates ...)
   CLOCK CHECK OPEN
   FLOORPLAN CHECK PASSED
   EM CHECK PASSED: 0 wires and via clusters at 1.25 times the analysed current reach 60% of the LEF limit

.. list-table:: Release 2.2 against 2.1 (run 055)
   :header-rows: 1

   * - Figure
     - 2.2
     - 2.1
   * - Power, workload and BIST (mW)
     - 45.64, 54.73
     - 45.17, 54.28
   * - Clock network at the workload (mW)
     - 11.01
     - 10.68
   * - Setup, func, capture and mbist (ns)
     - 0.363 (FIFO 0 read, lane B1)
     - 0.380
   * - Hold, fast corner (ns)
     - 0.030
     - 0.021
   * - ``core_clk`` insertion (ns)
     - 1.954 to 2.550
     - 2.033 to 2.613
   * - Skew, with derates (ns)
     - 0.595, 0.782
     - 0.581, 0.774
   * - Drop at the measured power, workload and BIST
     - 0.43%, 0.49%
     - 0.40%, 0.45%
   * - Utilization after routing
     - 57.9%
     - 57.8%
   * - Cells after synthesis, flops
     - 39,249, 10,361
     - 39,117, 10,343
   * - Spare groups, cells, gates and flops
     - 129, 1,956, 1,433 (2.85%)
     - 124, 1,875, 1,374 (2.75%)
   * - Coverage, lines and branches
     - 99.6%, 98.3%
     - 99.6%, 98.3%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Next states resting on random simulation
     - 89 of 10,361 registers
     - 91 of 10,343
   * - 140 MHz setup and hold (ns)
     - 1.255, 0.030
     - 1.272, 0.021
   * - Hand-off models against flat timing
     - within 0.005 ns
     - within 0.002 ns

The current density reaches 36.0% of the LEF limit on a 0.185 um piece of a
Metal1 VSS rail and 24.8% on the Metal5 straps at the workload (30.3% in
BIST). The eight scan chains hold 1,295 or 1,296 flops and shift without
error, and the ``reg_clk`` spare flops arrive at 0.486 to 0.570 ns against
that clock's registers at 0.519 to 0.525 ns, within their window.

The whole DRC deck, 862 rules, leaves no marker (2,344 s). Timed at the
140 MHz grade every mode meets setup and hold; the run is open only on the
pending row of that grade's targets. ``make compare-views`` finds the pin
order (204 pin shapes), the outline, the pin shapes (196 pins) and the
obstructions equal to 2.1's, and antenna figures that differ at 181 of 186
pins. The trial metal revision passes: 2 nets wired anew, 1 rerouted, no
cell added, removed, resized or moved, the masks Metal2, Via1, Via2 and
Metal3 changed and no front-end layer, equivalence with ``METAL_STRAPS``
8'h01 proved, and sign-off's frozen, DRC and LVS checks pass.

``signoff run --release`` then gives ``SIGNOFF PASS mikulov_ssc: 29 passed;
not applicable: lock, frozen, rebuilt, levels, faults``. It does not name the
pending row ``clockcheck.skew_with_derates``: the command judges only rows
keyed by its own checks and leaves the others to the project, so the
release gate's "nothing open" is read from ``make signoff``, whose clock
check reports the row as OPEN. Release 2.2 is therefore not signed off with
nothing open.

Not run: density (a chip-level check), the timeout run's power, the hold
padding count (``make hold-cells``) and the path classes' comparison with
2.1's.
