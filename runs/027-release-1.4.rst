027 Release 1.4
===============

This run is ``make signoff`` on a fresh clone at commit acab9dc with an empty
build folder, followed on the same build by ``signoff run --release`` on
release 1.4's configuration, the kit's whole DRC deck on its GDS and ``make
compare-views`` against 1.3's views of the same build. ``make signoff`` took
44.4 minutes, with continuous integration on another clone beside it for the
first 18. A first start at 8fb6f23 stopped after 3 minutes in the ECO's
netlist stage, which did not make its netlist's folder when asked for the
change list first; acab9dc fixes that.

``make signoff`` builds 1.3's layout from the committed sources, and the ECO
stage found its routed DEF equal to run 024's by digest
(``fd3ee417...f47``), so 1.3 rebuilt unchanged. The ECO then made release
1.4 on it as run 026 describes, and its DEF came out byte for byte as in the
working build.

Sign-off
--------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 163 s
   PASS  frozen       10 of 10 items passed, 214 s
   PASS  slack        78 of 78 items passed, 268 s
   PASS  power        4 of 4 items passed, 540 s
   PASS  equiv        6 of 6 items passed, 590 s
   PASS  rtl          7 of 7 items passed, 599 s
   PASS  lvs          10 of 10 items passed, 687 s
   PASS  drc          3 of 3 items passed, 739 s
   PASS  gatesim      24 of 24 items passed, 810 s
   PASS  mutants      2 of 2 items passed, 905 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: ... power_mw=39.886 period_ns=7.142 setup_slack_ns=0.51267 hold_slack_ns=0.054241 ...
   SIGNOFF PASS mikulov_ssc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check, against 1.3's routed DEF, keeps ports, pins, pin order,
outline, clock tree and base layers, and TopVia1, TopMetal1, TopVia2 and
TopMetal2: all pass. Its figures are 0 cells added, removed, resized and
moved, and 22 nets rerouted, the change's own count (run 026).

.. list-table:: Release 1.4 against 1.3 (run 024)
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - Power, workload (goal at most 40.3 mW)
     - 39.884 mW
     - 39.886 mW
   * - Power, memory BIST (goal at most 48.2 mW)
     - 47.60 mW
     - 47.61 mW
   * - Setup slack, slow, capture / func and mbist (goal at least 0.357 ns)
     - 0.516 / 0.619 ns
     - 0.513 / 0.616 ns
   * - Hold slack, fast
     - 0.054 ns
     - 0.054 ns
   * - core_clk insertion, skew, skew with derates (own check)
     - 2.114, 0.395, 0.558 ns
     - 2.114, 0.395, 0.558 ns, the hold flop a live sink
   * - Drop at the workload, worst rail
     - 0.357%
     - 0.357%
   * - Current density at 1.25 times, worst
     - 21.8% / 26.1%
     - 21.8% / 26.1%
   * - Line and branch coverage
     - 99.4%, 98.0%
     - 99.4%, 98.2%
   * - Mutants, default draw
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - Scan chains
     - 8, 1,268 or 1,269 flops
     - 1.3's, flushed through the ECO netlist

The worst setup paths are 1.3's: the going-down flag into SHIFTS' enable
(func and mbist) and ``core_rst_n`` through the test bypass to the same pin
(capture). Each is 3 ps less than in 1.3. The path's cells and wires are
1.3's, so the difference comes from the extraction of the wires around it,
which was not traced further.

Own checks
----------

All pass (``make eco-checks``): the wiring comparison (23 nets, all the
change's own), the four-state start-up check on the patched RTL (XCHECK PASS,
629 samples, none unknown, CONTROL read 0000ff01), the scan flush through
1.3's eight chains in the ECO's netlist (10,147 flops, 0 wrong), the current
checks at both workloads, the clock check (limits 3.0, 0.6 and 0.575 ns),
the floorplan check with ``--revision 1`` and the change list
(utilization 0.555, 0.562 with the spare groups; revision value 0x01; 7
spares used in groups 047, 059 and 068; 1,329 spare gates and flops left,
2.97%, worst distance 134.53 um), the two equivalence proofs (resynthesis
against the patched RTL, routed netlist against the resynthesis: both
EQUIVALENT) and the path-class margins.

Hand-off
--------

``build/handoff/1.4`` holds 1.4's views beside 1.3's in ``build/handoff``.
``make compare-views VIEWS_EARLIER=build/handoff`` against them:

.. code-block:: text

   pin order: 204 pin shapes, equal
   abstract: 1630 lines of outline, pins and obstructions, equal
   antenna figures: 0 of 186 pins differ
   VIEWS EQUAL

The LEF, the pin order and the four SDC files are byte for byte 1.3's. The
Liberty models differ by at most 0.015 ns at slow (``s_axi_rdata[14]``'s
clock-to-output at the largest load), 0.008 ns at typ and 0.004 ns at fast;
the models agree with the flat layout within 0.002 ns. The mask list
(``mikulov_ssc_masks.txt``):

.. code-block:: text

   36 layers, 9 changed
   metal and via masks that change: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5
   metal pin, text and boundary layers that change: none
   front-end layers that change: none
   MASK LIST PASS: only metal and via layers change

Metal1 changes by 0.09 um2, the revision strap. ``runs/spares.png`` is the
picture that ``scripts/spare_picture.py`` draws of this layout, with every
spare group boxed, the seven spares in use and the change's nets, and
``runs/layout.png`` the flow's picture of it. The hand-off's own copy
(``mikulov_ssc_spares.png``) and the mask list's header were written by this
commit's scripts and name the build's folders; the commit after it names the
files alone. ``runs/signoff.csv`` holds this run's figures under
``mikulov_ssc_eco`` (replacing release 1.1's ECO figures of that name).

Release bars and the whole deck
-------------------------------

``signoff run signoff/mikulov_ssc_eco.toml --release`` on the same build, with
the lock and the record against this run's figures, took 18.2 minutes, its first six beside
the whole deck:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 217 s
   PASS  mutants      2 of 2 items passed, 1087 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mikulov_ssc_eco: 31 passed; not applicable: rebuilt, levels, faults

Nothing is pending.

The kit's whole DRC deck, main and extra rules, on 1.4's GDS
(``signoff/mikulov_ssc_eco_fulldeck.toml --only drc``, 30.2 minutes):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1810 s
   deck: ran 862 KLayout rules (0 markers)
   gds/wires: 0 shapes of the database are missing from the GDS

Density was not checked (a chip-level check, as for every release), and the
SRAMs are the kit's black boxes.
