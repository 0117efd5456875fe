032 Release 1.5
===============

``make signoff`` on a clean clone of 655ae9a took 34 minutes and ended with
``SIGNOFF PASS mikulov_ssc: 28 passed`` and every own check passing
(``EM CHECK PASSED`` at both workloads, ``SCANSHIFT PASSED``, ``CLOCK CHECK
PASSED``, ``FLOORPLAN CHECK PASSED``, the routed netlist proved equal to the
RTL). A first candidate at a762c21 passed the same way in 35 minutes and was
superseded by the design review's RV5-1 to RV5-3 (unit benches, and the
crossing padding's setup guard and load pins).

.. code-block:: text

   figures: power_mw=40.166 setup_slack_ns=0.740 hold_slack_ns=0.0565
   core_clk: insertion 2.008 to 2.330 ns, skew 0.322 ns, 0.513 ns with derates
   spare groups: 123, 1860 cells, worst distance 133.93 um
   scan chains: [1268, 1267, 1268, 1267, 1268, 1267, 1268, 1267]
   func VDD 0.301 %, VSS 0.364 %; bist VDD 0.340 %, VSS 0.412 % (measured)
   compare-views against 1.4: pin order, outline, pin shapes, obstructions equal;
   antenna figures: 185 of 186 pins differ

``signoff run --release`` on this build: ``SIGNOFF PASS mikulov_ssc: 29
passed; not applicable: lock, frozen, rebuilt, levels, faults``. The whole
DRC deck (``signoff/mikulov_ssc_fulldeck.toml``) was started on this build
but had not finished when these records were written, and the build was lost
with its machine. Run 034 built the same commit again, with equal sign-off
figures, and ran the whole deck on it: 862 rules, no marker. CI (``.ci/run`` on a clean clone of a4026e2, whose design files are
655ae9a's, with an empty HOME): 11 of 11 checks passed in 19 minutes. ``runs/layout.png`` and ``runs/spares.png`` are this run's
pictures.
