047 Release 2.0 with the hold repair keeping no slack in hand
=============================================================

Run 046 routed and signed off release 2.0's netlist with the hold repair
after global route padding only the endpoints that miss its margin, and found
hold met at every corner with 325 padding cells fewer and more setup slack.
The flow now does that by default (``ROUTE_HOLD_MISSED_ONLY = 1``, commit
e2486d4), and this run cuts 2.0 from that commit. Its layout is the release,
and run 044's at 13b12c1 is superseded. The routed DEF is run 046's variant
byte for byte (SHA-256 70ba17cb...).

A clean clone of e2486d4 ran ``make signoff`` (eight threads, 33 minutes),
with the kit's whole DRC deck beside it (``signoff run
signoff/mikulov_ssc_fulldeck.toml --only drc -j 5``). On the same build then
ran ``make signoff-140mhz``, ``make compare-views VIEWS_EARLIER=`` release
1.5's views (run 034's build of 655ae9a), ``make metal-trial
METAL_RTL_COMMIT=e2486d4`` and ``signoff run signoff/mikulov_ssc.toml
--release``.

.. code-block:: text

   OPEN  goals        3 of 4 items passed, 0 s
   figures: bench_ksym_per_s=2502 ... power_mw=48.681 period_ns=6.25 setup_slack_ns=0.32688 hold_slack_ns=0.032117
   SIGNOFF OPEN mikulov_ssc (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record
   OPEN  goals        2 of 3 items passed, 0 s          (BIST run, power_mw=57.828)
   reg_clk spare flops: 5, 0.518 to 0.559 ns against registers 0.537 to 0.545 ns (window 0.487 to 0.595 ns)  ok
   cells 1025960 um2, macros 962666 um2, utilization 0.571 (limit 0.580), 0.579 with the spare groups
   FAIL skew with derates 0.680 ns over 0.6 ns

Every sign-off check but the goals passed, and the goals are open on the
pending power goals alone. ``make signoff`` ends with a failure from the own
clock check's skew with derates, as in runs 039 and 044.

.. list-table:: Release 2.0 cuts
   :header-rows: 1

   * - Figure
     - Run 044, 13b12c1
     - Run 047, e2486d4
   * - Setup slack, every mode (ns)
     - 0.318
     - 0.327 (goal 0.313)
   * - Hold slack, fast corner (ns)
     - 0.036
     - 0.032
   * - Power, workload and BIST (mW)
     - 48.76, 57.91
     - 48.68, 57.83
   * - Hold padding cells, of them at ``u_regs`` (run 046's count)
     - 977, 265
     - 652, 3
   * - Cell area (um2), utilization
     - 1,102,070, 57.4%
     - 1,091,350, 57.1%
   * - ``core_clk`` insertion (ns)
     - 1.935 to 2.433
     - 1.931 to 2.428
   * - ``core_clk`` skew, with derates (ns)
     - 0.498, 0.683
     - 0.497, 0.680
   * - ``reg_clk`` spare flops against registers (ns)
     - 0.516 to 0.554, 0.534 to 0.543
     - 0.518 to 0.559, 0.537 to 0.545
   * - Drop at the measured power, workload and BIST
     - 0.44%, 0.50%
     - 0.44%, 0.50%
   * - Current density, workload and BIST
     - 26.6%, 32.1%
     - 26.5%, 32.0%
   * - 140 MHz setup and hold (ns)
     - 1.210, 0.036
     - 1.219, 0.032

Synthesis gives the same 38,858 cells, the chains are eight of 1,291 or
1,292 flops, the 128 spare groups lie within 133.7 um with 1,418 gates and
flops (2.87% of 49,421 logic cells), coverage is 99.56% of lines and 98.23%
of branches and the mutants 29 of 30 and 20 of 20, with run 044's one
survivor. The models stay within 0.003 ns of flat timing.

At 140 MHz every timing check of the sign-off passes (setup 1.219 ns, hold
0.032 ns), and only design.json's 6.25 and 12.5 ns targets are open in its
``sdc`` check, as listed. ``compare-views``: pin order 204 shapes, outline,
196 pin shapes and the obstructions equal, antenna figures of 185 of 186
pins differ, ``VIEWS EQUAL``.

The whole DRC deck passed (``PASS drc 3 of 3 items``, 1,970 s).

``make metal-trial`` passed on this layout, never released: bit 0 moved to
its tie-high, 2 nets wired anew of 55,181 (1 rerouted), Metal2 and Via1
changed alone (2.5 um2 of XOR), no front-end layer, the routed revision
check at revision 1, equivalence with ``METAL_STRAPS`` 8'h01, and sign-off's
frozen (21 of 21), DRC and LVS checks.

Under the release bars the pending power goals fail and every other check
passes: ``SIGNOFF FAIL mikulov_ssc (not signed off): 28 passed; failed:
goals``.

A fresh clone of bfa139d got a copy of this build's synthesis, layout,
hand-off and layout check folders (dates kept) and ran ``make pnr-final
handoff``. No layout stage, view or model comparison was redone; only the
supply runs, whose sign-off folders were not copied, ran again. In run 044's
copy the comparison was still timed again, before its stamps named their
files from the repository root.

Not done
--------

Skew with derates stays over its bound (0.680 ns), and the power goals stay
missed, with the attempts listed in the README. The hold padding figures are
run 046's ``make hold-cells`` on the same DEF, not counted again here.
Placement draws 2 and 3 were not built again.
