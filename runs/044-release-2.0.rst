044 Release 2.0, cut again from main
====================================

Run 039 cut release 2.0 at 0a010cd, and its layout missed two of the
project's own bounds beside the listed ones: the ``reg_clk`` spare flops
(0.099 ns after that clock's latest register, bound 0.05 ns) and the 56%
utilization bound of 1.5. The flow has since joined the spare gates through
inverters (run 041), the floorplan check allows 58% (run 039's record), and
the layout stages are remade by the contents of their scripts. This run cuts
2.0 again from 13b12c1, and this layout is the release.

A clean clone of 13b12c1 ran ``make signoff`` (eight threads, 34 minutes),
with the kit's whole DRC deck beside it (``signoff run
signoff/mikulov_ssc_fulldeck.toml --only drc -j 5``, 34 minutes). On the
same build then ran ``make signoff-140mhz``, ``make compare-views
VIEWS_EARLIER=`` release 1.5's views (run 034's build of 655ae9a), ``make
metal-trial METAL_RTL_COMMIT=13b12c1`` and ``signoff run
signoff/mikulov_ssc.toml --release``.

.. code-block:: text

   OPEN  goals        3 of 4 items passed, 0 s
   figures: bench_ksym_per_s=2502 ... power_mw=48.76 period_ns=6.25 setup_slack_ns=0.31801 hold_slack_ns=0.036095
   SIGNOFF OPEN mikulov_ssc (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record
   OPEN  goals        2 of 3 items passed, 0 s          (BIST run, power_mw=57.907)
   reg_clk spare flops: 5, 0.516 to 0.554 ns against registers 0.534 to 0.543 ns (window 0.484 to 0.593 ns)  ok
   cells 1036683 um2, macros 962666 um2, utilization 0.574 (limit 0.580), 0.582 with the spare groups
   FAIL skew with derates 0.683 ns over 0.6 ns

Every sign-off check but the goals passed. The goals are open on the power
goals, which ``signoff/pending`` lists, so ``make signoff`` ends with a
failure, from the own clock check on the skew with derates alone. The
``reg_clk`` spare flops now sit inside that clock's registers, and the
floorplan check passes.

Figures
-------

.. list-table:: Release 2.0 at 13b12c1 against the first cut at 0a010cd
   :header-rows: 1

   * - Figure
     - Run 039, 0a010cd
     - Run 044, 13b12c1
   * - Setup slack, every mode (ns)
     - 0.343
     - 0.318 (goal 0.313)
   * - Hold slack, fast corner (ns)
     - 0.029
     - 0.036
   * - Power, workload and BIST (mW)
     - 48.78, 57.93
     - 48.76, 57.91
   * - ``core_clk`` insertion (ns)
     - 1.938 to 2.426
     - 1.935 to 2.433
   * - ``core_clk`` skew, with derates (ns)
     - 0.489, 0.673
     - 0.498, 0.683
   * - ``reg_clk`` spare flops against registers (ns)
     - 0.611 to 0.644, 0.541 to 0.545
     - 0.516 to 0.554, 0.534 to 0.543
   * - Cell area (um2), utilization
     - 1,101,771, 57.4%
     - 1,102,070, 57.4%
   * - Drop at the measured power, workload and BIST
     - 0.44%, 0.50%
     - 0.44%, 0.50%
   * - Current density, workload and BIST
     - 26.6%, 32.1%
     - 26.6%, 32.1%
   * - 140 MHz setup and hold (ns)
     - 1.235, 0.029
     - 1.210, 0.036
   * - Whole DRC deck
     - no marker
     - no marker
   * - ``signoff run --release``
     - FAIL, goals alone (28 pass)
     - FAIL, goals alone (28 pass)

Synthesis gives the same 38,858 cells, and the chains are the same
(eight of 1,291 or 1,292 flops), the spare groups (128 groups within
133.7 um, 1,418 gates and flops, 2.84%), coverage (99.56% lines, 98.23%
branches) and mutants (29 of 30 and 20 of 20). The one survivor is the
never-reset ``stored_subcarrier_phase`` of one context, a register written
before any read (run 020's class). The models stay within 0.003 ns of flat
timing. The worst setup path is still a read of a macro's port A into its
lane register (FIFO 7, 0.318 ns, against FIFO 5 at 0.343 ns in run 039), now
0.005 ns over the goal. The new joins changed the tree and the draw after
it, and the reads took the difference.

The whole DRC deck passed (``PASS drc 3 of 3 items``, 2,034 s). At 140 MHz
every timing check of the sign-off passes, with setup 1.210 ns and hold
0.036 ns, and only design.json's 6.25 and 12.5 ns targets are open in its
``sdc`` check, as listed. ``compare-views``: pin order 204 shapes, outline,
196 pin shapes and the obstructions equal, antenna figures of 185 of 186 pins
differ, ``VIEWS EQUAL``.

Under the release bars the pending power goals fail and every other check
passes: ``SIGNOFF FAIL mikulov_ssc (not signed off): 28 passed; failed:
goals``.

Trial metal revision
--------------------

``make metal-trial`` passed on this layout, and it is never released. Bit 0
moved from its tie-low to its tie-high, with three blockages deleted and
three laid for the new straps.

.. code-block:: text

   nets before 55681, after 55681, wired anew or added or removed 2, kept word for word 55679
   metal and via masks that change: Metal2, Via1
   front-end layers that change: none
   FLOORPLAN CHECK PASSED          (revision 0x01, start at revision 0 passes as well)
   Verdict: EQUIVALENT (exit 0)    (METAL_STRAPS 8'h01)
   PASS  frozen       21 of 21 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1 drc_violations=0

On run 040's layout the strap changed Metal2, Via1, Via2 and Metal3. Here it
changes Metal2 and Via1 alone (2.5 um2 of XOR). The start no longer carries
a utilization miss.

Stage remaking by contents
--------------------------

A fresh clone of 13b12c1 got a copy of this build's synthesis, layout and
hand-off folders (dates kept) and ran ``make pnr-final handoff``. No layout
stage and no view was redone. The model comparison was timed again, and the
supply checks were made because their folder was not copied. The comparison's
stamps named their files by absolute path, which the next commit changes.

Not done
--------

Skew with derates stays over its bound (0.683 ns), and the power goals stay
missed. Both are listed in the README with their attempts. Placement draws 2
and 3 were not built again.
