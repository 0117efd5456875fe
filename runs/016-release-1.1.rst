016 Release 1.1
===============

This run is ``make signoff`` on a fresh clone at commit 48f0986 with an empty
build folder, followed on the same build by ``signoff run --release`` on the
ECO's configuration and the kit's whole DRC deck on the ECO's GDS.
``make signoff`` took 46.5 minutes, with a CI run on another clone beside it
for the first quarter hour: synthesis, 1.0's layout and hand-off views, the
patched copy with its synthesis and testbench, the ECO and its hand-off views
in ``build/handoff/1.1``, the whole sign-off run of each configuration with
``--record``, and the project's own checks of each.

Both layouts are those of run 015. The 1.0 DEF is identical to the one that
run 015's ECO started from, and the ECO's DEF to run 015's, so the ECO stage
repeats exactly. From the released database to the ECO's final reports and
picture it took 27 seconds here.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS mikulov_ssc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   PASS  bench        16 of 16 items passed, 98 s
   PASS  frozen       6 of 6 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  slack        78 of 78 items passed, 273 s
   PASS  coverage     3 of 3 items passed, 274 s
   PASS  lvs          10 of 10 items passed, 504 s
   PASS  gatesim      24 of 24 items passed, 543 s
   PASS  drc          3 of 3 items passed, 585 s
   PASS  rtl          7 of 7 items passed, 602 s
   PASS  mutants      2 of 2 items passed, 651 s
           note: survivor 22 (all): .../rtl/context_file.sv:222: u_context.g_antenna[5].stored_subcarrier_phase is never reset
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS mikulov_ssc_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

1.0's configuration passes as in run 014 on the rebuilt 1.0 layout. The ECO's
passes in all four modes, with equiv against the patched RTL's synthesis and
rtl against the patched RTL, gatesim running every testbench run on the ECO's
netlist (the reset set of the regs run among them), frozen against 1.0's DEF
and the goals of run 015 (26 cells added, none removed, resized or moved, 68
nets rerouted). The mutant survivor is the one argued equivalent in run 011.
The clone had no locked copy beside it, so lock was not applicable here, and
``--record`` wrote the ECO's figures to ``runs/signoff.csv``. The release run
below ran both.

Own checks, on the ECO's layout and the patched RTL as on 1.0's: four-state
start-up (XCHECK PASS), scan shift through all eight chains of the ECO's
netlist in 1.0's order (10,099 flops, 0 failed), current density at both
workloads (worst 33.3% and 37.2% of the LEF limit), drop 0.505% and 0.546% at
the measured power, clock figures (insertion 2.070 ns, skew 0.417 ns and
0.575 ns with derates, trunk at 0.40 um on every segment), floorplan and
chains, the routed netlist proved equal to the patched RTL, and the table of
path classes. Each equals 1.0's figure.

Release bars
------------

``signoff run signoff/mikulov_ssc_eco.toml --release -j 8`` on the same build,
with the locked limits beside the clone, took 12 minutes and passed every
check, with the figures held to ``runs/signoff.csv`` as this run wrote them:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        16 of 16 items passed, 152 s
   PASS  frozen       6 of 6 items passed, 246 s
   PASS  slack        78 of 78 items passed, 252 s
   PASS  gatesim      24 of 24 items passed, 575 s
   PASS  drc          3 of 3 items passed, 634 s
   PASS  mutants      2 of 2 items passed, 667 s
   PASS  lvs          10 of 10 items passed, 724 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mikulov_ssc_eco: 31 passed; not applicable: rebuilt, levels, faults

Setup slack is 0.719 ns (capture, slow), 0.821 ns in func and mbist, and hold
0.050 ns (fast). Nothing is pending.

Whole DRC deck
--------------

``signoff run signoff/mikulov_ssc_eco_fulldeck.toml --only drc -j 4`` ran the
kit's main deck and its extra rules on this run's ECO GDS in 26 minutes and
found no marker, as on run 015's GDS (27 minutes):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1551 s
   gds/wires: 0 shapes of the database are missing from the GDS
   gds/cells: 0 cells differ between the GDS and the database
   deck: ran 862 KLayout rules

Not run: density (a chip-level check) and the SRAMs' insides, which are the
kit's black boxes, as for 1.0. The mutant draws with seeds 2 and 3 were not
repeated.
