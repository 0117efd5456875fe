012 Release bars and the kit's whole DRC deck
=============================================

Both runs read the layout of run 011 (commit 4d10a50, built from a clean
clone), with the limits now carrying the RTL-freeze outline as a goal
(``die_area_um2`` at most 3,691,089 um2).

Release bars
------------

``signoff run signoff/mikulov_ssc.toml --release -j 6`` passed every check,
with nothing pending. A release leaves the kit's extra DRC rules out on a
block of over 10,000 cells, which the second run below covers.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 171 s
   PASS  slack        78 of 78 items passed, 342 s
   PASS  power        4 of 4 items passed, 353 s
   PASS  lvs          10 of 10 items passed, 463 s
   PASS  ir           2 of 2 items passed, 545 s
   PASS  drc          3 of 3 items passed, 601 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  gatesim      24 of 24 items passed, 750 s
   PASS  mutants      2 of 2 items passed, 830 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mikulov_ssc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals read 2,190 ksym/s (at least 2,100) and a die of 3,691,088 um2. The
release bars on mutants (85% of all, 70% of control) were met with 29 of 30
and 20 of 20. The figures equal run 011's, so the record check passed.

Whole DRC deck
--------------

``signoff run signoff/mikulov_ssc_fulldeck.toml --only drc -j 8`` runs the
kit's main deck and its extra rules (``decks.extra_rules = true``) on the
same GDS. It took 26 minutes, with the extra rules split into six parts, and
found no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1552 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

   gds/wires   0 shapes of the database are missing from the GDS
   gds/cells   0 cells differ between the GDS and the database
   deck        ran 862 KLayout rules; markers in build/signoff/fulldeck1/drc

The routine run checks 590 rules, so the extra set added 272, among them the
latch-up rules (LU.a to LU.d1), the well and buried-layer rules and the slot
rules. Every part's log ends with "Number of DRC errors for maximum rule set:
0". With no marker there was nothing to fix in the flow, so the deck was run
once on this layout and again on the release layout (run 014).

Not checked: density, which is a chip-level check after the chip's fill
(integration notes), and the insides of the SRAMs, which are the kit's black
boxes.
