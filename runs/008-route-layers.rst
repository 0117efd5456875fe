008 Clock layers and global-route capacity
==========================================

Two settings of the global route were decided on the tree of run 007: which
layers the clock nets may use, and how much capacity each layer keeps back for
detailed routing. Both were judged at the global route, with the congestion
report and the clock arrivals on global-route parasitics at the slow corner.

Clock layers
------------

The first global route kept every clock net that reaches no register (the
trunk and the upper levels of the tree) on Metal3 and Metal4, so that no clock
would cross a macro on Metal5. The tree then came apart, though the tree
builder had balanced it within 0.07 ns:

.. code-block:: text

   core_clk at slow: 10030 register and 40 macro clock pins
     insertion delay (late)          1.924 to 2.483 ns
     registers: min 1.924, 1% 2.166, median 2.246, 99% 2.429, max 2.483, mean 2.257 ns

The latest registers all sat in the east column between FIFO 5 and OUT 1
(x 1,740 to 1,915 um, y 396 to 446 um), at the end of the longest horizontal
branches. With Metal5 barred those run on Metal3, whose resistance per micron
is 2.4 times that of Metal4 and Metal5. The upper levels of the tree now may
use Metal3 to Metal5 (``CLOCK_LAYERS``), and the tree builder is given the same
range so that it prices its wires alike. Only the six trunk nets keep to
Metal3 and Metal4 (``CLOCK_TRUNK_LAYERS``). The trunk runs over the west
logic region and the central band and crosses no macro, so it needs no Metal5
at all.

.. list-table::
   :header-rows: 1

   * - Global route, slow corner
     - Tree and trunk on Metal3 and Metal4
     - Tree on Metal3 to Metal5, trunk on Metal3 and Metal4
   * - Insertion delay (ns)
     - 1.924 to 2.483
     - 1.832 to 2.222
   * - Skew over all sinks, late arrivals (ns)
     - 0.559
     - 0.390
   * - Skew with derates (ns)
     - 0.742
     - 0.565
   * - Hold buffers added at the global route
     - 804
     - 317

Both columns are from the macro lead of 0.3 ns. In the final layout (run
009) the trunk holds 1,886 um of wire on Metal3 and Metal4 at the rule's
width and no Metal5. At the pins 16 um is written as taper, 10.6 um of it on
Metal3 at the port.

Capacity
--------

The adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, which
halved detailed routing elsewhere, left 339 gcell edges over their adjusted
capacity by 440 tracks, 368 of them on Metal2. Nearly all of it was vertical,
in the street at the mouths of channel S (y 200 to 300 um) and channel N
(y 1,100 to 1,300 um), where the capture data of the FIFOs run north and
south. The street holds few cells, so Metal2 there is free for wires, and it
was the layer to give back. Each trial below is a first global route of the
same tree, changing only the layer that the report named:

.. list-table::
   :header-rows: 1

   * - Metal2 / Metal3 / Metal4 / Metal5
     - Tracks over the adjusted capacity
     - Where
   * - 0.65 / 0.5 / 0.15 / 0.15
     - 440
     - street, vertical, mostly Metal2
   * - 0.5 / 0.5 / 0.15 / 0.15
     - 5
     - street at channel S
   * - 0.4 / 0.5 / 0.15 / 0.15
     - 0, then 1 with the new clock layers
     - street at channel N, Metal4
   * - 0.4 / 0.5 / 0.1 / 0.15
     - 0, then 3 with the lead of 0.25 ns
     - east edge of the street at channel S, Metal3
   * - 0.4 / 0.4 / 0.1 / 0.15 (settled)
     - 0
     -

A cut of the capacity in the street alone
(``set_global_routing_region_adjustment``) was tried too, and overflowed
more (1,512 tracks with 0.3 in the street and 0.65 elsewhere). It appears to
take its share on top of the layer's own, and was dropped.

With the settled values the first global route and the final incremental
route after timing repair have no edge over capacity. The incremental route
after the design repair had one edge over by one track, at (1,584, 1,166) um,
which the next route cleared. The router writes a congestion report only where
some edge is over, so the flow now deletes the old reports before the global
route.

.. list-table::
   :header-rows: 1

   * - Global route stage, settled flow
     - Slow
     - Fast
   * - Worst setup slack (ns)
     - 0.234
     - 2.223
   * - Worst hold slack (ns)
     - 0.205
     - 0.101
   * - Insertion delay (ns)
     - 1.782 to 2.147
     - 0.834 to 1.016
   * - Skew over all sinks, late arrivals / with derates (ns)
     - 0.365 / 0.534
     - 0.183 / 0.262
   * - Macro lead on the mean register (ns)
     - 0.211
     - 0.088

The repair at the global route added 195 hold buffers, for 865 with those of
the tree stage.
