059 Placement draws of release 2.3 and the resize stage
========================================================

Release 2.3 adds one flag to each FIFO (its antenna's last word lay 256 or
more indices past k) and takes such a FIFO out of the alignment's pressure
until every steady FIFO is full. Synthesis of 5a60be9 gives 27,144 cells
and 10,369 flops (779,737 um2) against 2.2's 26,949 and 10,361 (778,144
um2), and places many cells of unchanged units differently, so the layout
is a new draw throughout.

Each draw was built with ``make pnr-final FLOW_VARIANT=drawN
GLOBAL_PLACEMENT_ARGS="-random_seed N"`` at three threads, held to the
floorplan and clock checks of ``scripts/layout_checks.mk`` and, where both
passed or only the skew with derates stood open, signed off with ``signoff
run signoff/mikulov_ssc.toml --only slack,power,clocks``. Skew is the flow's
final report at the slow corner for ``core_clk``, over all sinks.

A first netlist (818488d, far ahead from 257 past k and no every-full
term) was drawn nine times before design review RV23 changed the rule.
Its draw 7 alone passed every check (46.01 mW, 0.381 ns, hold 0.026 ns,
skew 0.581 ns); the others missed the power goal (base 46.79, default
46.78, draw 9 46.62 mW), hold (base -0.008, draw 6 -0.012 ns), the skew
(base 0.627, draw 2 0.622 ns), the spare reach (draws 3, 5 and 9, up to 206
um), the ``reg_clk`` spare window (default, draws 3 and 8) or the revision
ties' keep-out (draws 8 and 9). Those draws were set aside with their
netlist.

.. list-table:: Draws of the final netlist (5a60be9); mW and ns
   :header-rows: 1

   * - Draw
     - Own checks
     - Workload
     - Setup
     - Hold
     - Skew
   * - 4 (2.2's seed)
     - pass
     - 46.12
     - 0.269 (loop engine)
     - 0.005
     - 0.572
   * - default
     - revision tie covered on Metal2
     - 45.35
     - 0.224
     - 0.022
     - 0.554
   * - 3
     - skew
     - 46.77
     - 0.302
     - 0.042
     - 0.622
   * - 5
     - skew, revision tie
     - 45.61
     - 0.303
     - -0.024
     - 0.627
   * - 6
     - skew, utilization 58.0%
     - 45.87
     - 0.049
     - 0.019
     - 0.605
   * - 7
     - pass
     - 46.18
     - 0.325
     - 0.042
     - 0.597
   * - 11
     - pass
     - 45.88
     - 0.310 (pipeline S5 to S6)
     - 0.010
     - 0.536
   * - 2, 8, 9, 10, 12 to 19
     - spare reach (2, 8, 9, 10, 13, 14, 16), revision tie (9, 12), skew (13, 15, 18, 19), utilization (16, 17, 19), ``reg_clk`` spare window (8, 14, 17)
     - not run
     -
     -
     - 0.552 to 0.760

No draw of the final netlist meets every goal. Draw 11 misses only the
setup goal (0.313 ns), by 0.003 ns, at one endpoint: the next path has
0.336 ns. The path runs from ``u_pipeline.s5_antenna[1]`` through the
index adder's carry chain to ``u_pipeline.s6_index[15]``, and its inverter
``u_pipeline._2646_`` (``inv_1``) drives eight loads at 0.19 ns of slew:

.. code-block:: text

     8   36.4875    0.1922    0.2083    3.4195 v u_pipeline._2646_/Y (sg13g2_inv_1)
     ...
     1   24.4117    0.3474    0.3203    7.4923 ^ u_pipeline._2793_/X (sg13g2_xor2_1)
                                        0.3101   slack (MET)

The kit has no stronger XOR for the last gate. With the routed parasitics
kept, ``inv_2`` for the inverter gained 0.028 ns and ``nor2_2`` for the NOR
``_2784_`` before the last gate 0.008 ns, and the other gates of the path
less than 0.003 ns each. Both cells have fill beside them on their right
(0.96 um each), so a new stage after the trunk's wires
(``flow/eco_resize.tcl``) swaps them in place from ``flow/eco_resize.txt``,
grows each into its fill, routes only their five nets again and stops on any
violation. A first trial kept the origin of the mirrored NOR, which then
grew to the left over its neighbour and left eleven violations; the stage
now keeps each cell's left edge, and the five nets route with none.

With the stage, draw 11 signs off for slack, power and clocks at 45.88 mW,
setup 0.336 ns (a read lane of output macro 0, now the worst path) and hold
0.010 ns (FIFO 4's write address into its macro, as before the resizes),
with a skew of 0.536 ns (0.732 ns with derates). It is the release
draw (``GLOBAL_PLACEMENT_ARGS = -random_seed 11``, 6f98b3e), and a build at
four threads gives the same final DEF as run 060's at eight.

Not run: sign-off of draws that failed an own check, and the hold padding
count on draw 11.
