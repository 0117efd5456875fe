039 Release 2.0
===============

A clean clone of 0a010cd ran ``make signoff`` (eight threads, 34 minutes),
with the kit's whole DRC deck beside it (``signoff run
signoff/mikulov_ssc_fulldeck.toml --only drc``). On the same build then ran
``make signoff-140mhz``, ``make compare-views
VIEWS_EARLIER=`` release 1.5's views (run 034's build of 655ae9a), ``make
metal-trial METAL_RTL_COMMIT=0a010cd`` and ``signoff run --release``.

.. code-block:: text

   OPEN  goals        3 of 4 items passed, 0 s
   figures: bench_ksym_per_s=2502 ... power_mw=48.783 period_ns=6.25 setup_slack_ns=0.34311 hold_slack_ns=0.028886
   SIGNOFF OPEN mikulov_ssc (not signed off): 27 passed; open: goals
   OPEN  goals        2 of 3 items passed (BIST run, power_mw=57.925)
   FAIL skew with derates 0.673 ns over 0.6 ns
   FAIL reg_clk spare flop at 0.644 ns, 0.099 ns after the latest register, over 0.05 ns
   FAIL utilization: 0.574 over 0.560

Every sign-off check but the goals passed, among them slack, hold, clocks,
electrical, drc, lvs, antenna, equiv, rtl, gatesim and mutants. The goals
are open on the power goals, which ``signoff/pending`` lists (run 038), so
``make signoff`` ends with a failure, from the own clock and floorplan
checks above. Current density is at most 32.1% of the LEF limit, drop 0.44%
and 0.50% per rail, eight chains of 1,291 or 1,292 flops, 128 spare groups
within 133.7 um (2.84%), coverage 99.56% and 98.23%, mutants 29 of 30 and
20 of 20, the models within 0.003 ns of flat timing.

The whole DRC deck passed (``PASS drc 3 of 3 items``, 32 minutes). At
140 MHz the sign-off's timing checks pass, with setup 1.235 ns and hold
0.029 ns, and only design.json's 6.25 and 12.5 ns targets open, as listed.
``compare-views``: pin order 204 shapes, outline, 196 pin shapes and the
obstructions equal, antenna figures of 185 of 186 pins differ, ``VIEWS
EQUAL``.

The trial metal revision stopped at its route:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:u_regs._0227_ obstruction:
           bbox = (1309.5400, 1036.2050) - (1309.5750, 1036.9500) on Layer Metal2
   [WARNING DRT-9910] 1 violations are left after 1 rounds; this layout does not close.
   [ERROR FLW-0461] The strap's route leaves violations or no report

So no trial layout, mask list or nets rerouted exist for 2.0: its strap,
which the router laid over 2,537 um, meets frozen wiring on Metal2 beside the
revision row. On 1.5's layout the same stage passed (run 036). Not tried:
another route for the strap.

``signoff run --release`` gives ``SIGNOFF FAIL mikulov_ssc (not signed
off): 28 passed; failed: goals``: under the release bars the pending power
goals fail, and every other check passes.
