043 Power recovery in a session of one corner
=============================================

Run 038's first power attempt, the flow's power recovery after global route,
never ran: the stock helper reports power before it starts, and with the slow
and fast corners loaded that report stopped on ``[ERROR STA-0103] there are
several scenes: name one with -scene``. This run makes that attempt again,
as a fourth, in a session that loads the slow corner alone and calls the
recovery directly (``flow/power_recovery_probe.tcl``). It reads the global
route database of run 039's build (release commit 0a010cd) and writes
nothing back, so it measures what the recovery would give:

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk ... run CORNERS=slow \
     RECOVER_POWER=30 PROBE_SETUP_MARGIN=<margin> RUN_SCRIPT=flow/power_recovery_probe.tcl

The power is the flow's own report at its default activity, 99.9 mW at the
slow corner before recovery, not the workload's 48.78 mW, which sign-off
reads from the workload's activity.

.. list-table:: 30% of the paths, slow corner, global route estimate
   :header-rows: 1

   * - Setup margin kept (ns)
     - Cells resized (down, up)
     - Power after (mW)
     - Worst setup slack after (ns)
   * - 0.35 (the flow's repair margin)
     - 0
     - 99.9
     - 0.296
   * - 0.15
     - 3,223 (2,918, 305)
     - 99.3
     - 0.196
   * - 0.00
     - 3,456 (3,182, 274)
     - 99.3
     - 0.226

.. code-block:: text

   before: worst setup slack 0.296 ns
   Total                  6.54e-02   3.44e-02   7.26e-05   9.99e-02 100.0%
   [INFO RSZ-0051] Resized 3223 instances: 305 up, 0 up match, 2918 down, 0 VT
   after: worst setup slack 0.196 ns
   Total                  6.50e-02   3.42e-02   7.08e-05   9.93e-02 100.0%

At the flow's margin the recovery finds 56 endpoints inside the margin and
changes nothing. With less margin it downsizes about 3,000 cells for 0.6 mW
(0.6%) and takes 0.07 to 0.10 ns of setup. Scaled to the workload's power
that is about 0.3 mW against the 2.7 mW by which 2.0 misses its goal, and
the 0.07 to 0.10 ns of setup is more than the 0.030 ns that sign-off's
0.343 ns leaves over the 0.313 ns goal. The
recovery only resizes logic: the clock tree (17.9 mW of the report here) and
the sequential cells' internal power (39.0 mW), which set the miss (run 038),
are outside its reach. The workload and BIST power goals therefore stay
pending.

Not done: the recovered database was not routed or signed off, the fast
corner's hold after the resizing was not timed, and the workload's activity
was not applied to the probe.
