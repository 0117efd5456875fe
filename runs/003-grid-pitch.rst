003 Grid pitch and rail vias
============================

The grid was first drawn with the kit's usual pitch of about 50 um
(TopMetal1 and TopMetal2 straps of 5 um, 10 um where they feed the central
band) and with via stacks from the Metal1 rails as wide as the TopMetal1
strap above them. Each such stack closes the Metal2 and Metal4 tracks under
it in every row, which shows up as congestion along every strap.

The grids below were compared on the placement of run 002, each rail fed
only at its five taps (``make pnr-grid``: a flat input activity of 0.2, slow
corner, 92 mW, no clock tree yet). Along a row the drop peaks halfway
between two straps of the same net, so a shorter pitch helps more than
wider straps.

.. list-table::
   :header-rows: 1

   * - Grid
     - Drop VDD / VSS
     - Tracks over the adjusted capacity
   * - 50 um pitch, 5 and 10 um straps, full-width rail vias
     - 1.05% / 1.06%
     - 1,050
   * - 50 um pitch, 10 and 15 um straps, full-width rail vias
     - 0.83% / 0.75%
     - 2,424
   * - 30 um pitch, 6 and 9 um straps, full-width rail vias
     - 0.61% / 0.57%
     - 2,952
   * - 30 um pitch, 6 and 9 um straps, six via columns (run 002)
     - 0.64% / 0.63%
     - 6

The settled grid has a 30 um pitch, straps of 6 um, 9 um over the central
band, from the street to the east edge and under each tap, and rail via
stacks of at most six columns. The TopMetal1 and TopMetal2 straps then
cover 40% of their layer, 60% where widened, under the 70% density limit.

Largest currents of the settled grid in the same analysis, against 48% of
the LEF limit:

.. list-table::
   :header-rows: 1

   * - Layer
     - Largest current
     - 48% of the limit
   * - TopMetal1, 9 um strap under the south tap at W/4
     - 21.9 mA
     - 65 mA
   * - TopMetal2, 6 um strap
     - 6.7 mA
     - 46 mA
   * - Metal5, 3 um strap across a macro
     - 0.87 mA
     - 2.9 mA
   * - Metal4, macro supply stripe
     - 0.55 mA
     - 4.2 mA

The current of a single via cut was not checked: the analysis reports a
via array as one resistor. Decap, the clock tree and the workload's own
activity are still to come, so these figures are an early read only.
