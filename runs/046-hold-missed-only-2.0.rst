046 Hold repair without slack in hand, routed and signed off on release 2.0
============================================================================

Run 045 found that the hold pass of the repair after global route pads
endpoints that already meet its 0.1 ns margin, up to about 0.2 ns of slack,
and that the router's pass without slack in hand adds 59 hold cells instead
of 362 on the stage rebuilt in a session of its own. This run builds the
whole layout that way and signs it off, to see whether hold still holds once
the wires are routed and extracted.

The flow setting is ``ROUTE_HOLD_MISSED_ONLY`` in the global route section of
``flow/config.mk``. It is 0 by default, which is the release flow. At 1,
``tools/flow_tools.mk`` gives the router's option in ``ROUTE_REPAIR_TOOL_ARGS``
and ``flow/route_setup.tcl`` adds it to the stage's call of the repair. The
route stage's settings file records the value, so that a variant set on the
command line reruns that stage and no other. The stage log shows the call:

.. code-block:: text

   5_1_grt.log (variant missed)
     [INFO FLW-0129] Repair after global route adds <the router's option>.
     repair_timing -setup_margin 0.35 -hold_margin 0.1 -repair_tns 100 <option> -verbose
     [INFO RSZ-0046] Found 134 endpoints with hold violations.
     [INFO RSZ-0032] Inserted 62 hold buffers.
     ...
     [INFO RSZ-0032] Inserted 1 hold buffers.

   5_1_grt.log (variant base)
     [INFO RSZ-0046] Found 134 endpoints with hold violations.
     [INFO RSZ-0032] Inserted 384 hold buffers.
     ...
     [INFO RSZ-0032] Inserted 1 hold buffers.

Runs
----

Both layouts come from one clone at commit 30854cf and from its own
synthesis, which is byte for byte the netlist of release 2.0 (13b12c1). Each
flow took about three and a half minutes on eight threads.

.. code-block:: text

   make synth
   make pnr-final                                          # variant base
   make pnr-final FLOW_VARIANT=missed ROUTE_HOLD_MISSED_ONLY=1
   signoff run signoff/mikulov_ssc.toml -D variant=missed \
     --only slack,clocks,power,electrical,drc,lvs,antenna,routing -j 8 --out build/signoff/missed
   signoff run signoff/mikulov_ssc_bist.toml -D variant=missed --only power -j 8 \
     --out build/signoff/missed_bist
   make FLOW_VARIANT=<variant> LAYOUT_DIR=build/layout_checks_<variant> \
     build/layout_checks_<variant>/clock.passed build/layout_checks_<variant>/floorplan.passed
   make hold-cells FLOW_VARIANT=<variant> HOLD_DIR=build/hold_cells/<variant>_6_final_func

The base variant's ``6_final.def``, ``6_final.v`` and ``6_final_fast.spef``
have the same SHA-256 as release 2.0's, and ``strmcmp`` finds the two GDS
files equal (they differ only in their header dates). The base column below
therefore takes the sign-off figures from release 2.0's own sign-off run,
which read that same DEF, and the sign-off run was not repeated on it. The
variant's sign-off read
``build/flow/results/ihp-sg13g2/mikulov_ssc/missed/6_final.def`` (SHA-256
70ba17cb...), as its ``report.json`` lists.

Result
------

Hold is met at sign-off in every mode and corner. The fast corner keeps
0.032 ns against the release's 0.036 ns, on an SRAM data pin in both
layouts (``u_fifos.g_fifo[5].u_ram.u_macro/A_DIN[0]`` against
``u_output.g_bank[1].u_ram.u_macro/A_DIN[20]``). Setup improves from 0.318
to 0.327 ns, so the 0.313 ns goal is met with more room. The register file's
padding is gone: 3 padding cells at ``u_regs`` instead of 265, and 652 in
the design instead of 977 as ``make hold-cells`` counts them. The layout
loses 499 cells and 10,723 um² of cell area, and utilization falls from
57.4% to 57.1%. Power falls by 0.08 mW at both the sustained and the BIST
workload.

.. code-block:: text

   build/signoff/missed (report.json)
     PASS  antenna      1 of 1 items passed
     PASS  electrical   37 of 37 items passed
     PASS  slack        78 of 78 items passed
     PASS  routing      6 of 6 items passed
     PASS  power        4 of 4 items passed
     PASS  clocks       29 of 29 items passed
     PASS  drc          (drc_violations 0)
     PASS  lvs          10 of 10 items passed
     figures: wire_length_um=3.3648e+06 power_mw=48.681 period_ns=6.25 setup_slack_ns=0.32688 hold_slack_ns=0.032117

   build/layout_checks_missed/floorplan.log
     cells 1025960 um2, macros 962666 um2, utilization 0.571 (limit 0.580), 0.579 with the spare groups
   build/layout_checks_missed/clock.log
     skew with derates      0.680 ns (limit 0.6 ns)  OVER

.. list-table:: Release 2.0 (base) and the repair without slack in hand (missed), both from 30854cf
   :header-rows: 1

   * - Figure
     - Base
     - Missed
   * - Hold cells after global route (stage log)
     - 385
     - 63
   * - Padding cells at ``u_regs`` (``make hold-cells``)
     - 265
     - 3
   * - Padding cells at the ``reg_clk`` to ``core_clk`` crossings
     - 153
     - 125
   * - Padding cells in all (``make hold-cells``)
     - 977
     - 652
   * - Padding area (um²)
     - 12,897
     - 8,591
   * - Cells, fill cells left out (``6_report.log``)
     - 56,230
     - 55,731
   * - Design area (``6_report.log``, um²)
     - 2,064,740
     - 2,054,017
   * - Utilization (floorplan check)
     - 57.4%
     - 57.1%
   * - Setup slack, slow, typical, fast (ns)
     - 0.318, 1.373, 1.751
     - 0.327, 1.263, 1.677
   * - Hold slack, slow, typical, fast (ns)
     - 0.139, 0.088, 0.036
     - 0.095, 0.144, 0.032
   * - Power, sustained workload and BIST (mW)
     - 48.76, 57.91
     - 48.68, 57.83
   * - Clock skew, sign-off (ns)
     - 0.181
     - 0.167
   * - ``core_clk`` skew with derates, clock check (ns)
     - 0.683
     - 0.680
   * - Wire length (um)
     - 3,330,796
     - 3,364,820
   * - DRC, LVS, antenna
     - 0, clean, pass
     - 0, clean, pass

The slacks are those of the functional mode. The capture and memory BIST
modes give the same figures, and the shift mode's hold figures are within
0.1 ps of them. Of the 325 padding cells fewer, 262 are at the register
file, 28 at the crossings, 22 at SRAM data and address pins, 9 on scan shift
paths and 4 at inputs and rebuffered crossing nets. The cells that the repair
no longer adds at ``u_regs`` were on pins that met the margin (median slack
of the class 0.378 ns with them and 0.308 ns without). The crossings' median
slack falls from about 0.5 ns to 0.22 to 0.29 ns, which is still above the
margin. The classes of the SRAM BIST pins, the SRAM output bank pins and the
spare clock joins do not change.

Notes
-----

The flow's own timing report of the final layout, on the layout tool's timer, gives
the variant 0.292 ns of setup at the slow corner against 0.337 ns for the
base, on a ``u_pipeline`` path whose capture register is 0.2 ns early on the
tree. Sign-off's timer gives 0.327 against 0.318 ns. The two were not
reconciled, and the cause of the flow report's drop was not traced.

The hold slack at the slow corner falls from 0.139 to 0.095 ns and at the
fast corner from 0.036 to 0.032 ns. Both are met, but the fast corner has
4 ps less in hand than the release. The flow does not change the tree stage,
so the clock figures move only with the routed wires.

The clock check still fails on the skew with derates (0.680 ns against the
0.6 ns limit), as release 2.0 does (0.683 ns, run 041). This run neither
causes nor mends that.

A variant set on the command line must be given on every make call that may
rebuild it. A later ``make hold-cells FLOW_VARIANT=missed`` without
``ROUTE_HOLD_MISSED_ONLY=1`` found the route settings changed, rebuilt the
variant from global route without the option and timed that layout instead.
Its tables and a BIST power run made on it were set aside. The variant was
built again with the setting, gave the same ``6_final.def`` as the one signed
off, and both were run again on it.

Not done
--------

Only the checks listed above were run on the variant. The rest of sign-off
(bench, equivalence, the RTL check, crossings, placement, static drop and
the whole DRC deck among them) was not, nor were the hand-off views, the
current density checks and ``make margins``. The base variant's sign-off
was not repeated, because its layout is the release's. The tables stay in
``build/`` and are not kept. The next commit makes 1 the flow's default, and
run 047 signs off release 2.0 that way in full.
