031 Skew with derates and spare reach on 1.5's layout
====================================================

The first layouts of release 1.5 signed off, but two of the project's own
checks failed on them. The clock check found the ``core_clk`` skew with
derates at 0.698 ns on main's baseline (9b7f743, eight flow threads) and
0.679 ns on run 029's layout, against the bound of 0.575 ns, and the
floorplan check found five cells 159 to 187 um from every spare group
against the reach of 150 um. This run traces both and fixes them in the
flow (b48bacf). The trials below were made with scratch scripts on the
baseline's placement and are not part of the flow.

Cause of the skew
-----------------

At the clock tree stage the skew with derates was 0.536 ns (run 029). It is
the latest register arrival less the earliest early arrival. The earliest
sinks are the SRAM clock pins, which the tree builder sets 0.23 ns ahead of
the flops, and the spare flops, whose window reached 0.25 ns below the median
register. Comparing every register's arrival at the clock tree stage
(placement estimates) with its arrival after global routing showed where the
rest came from:

.. list-table:: Arrival growth from the placement estimate to global routing, baseline
   :header-rows: 1

   * - Registers
     - Mean growth
     - Largest
   * - FIFO 0 to 7 (171 each)
     - 0.119 to 0.172 ns
     - 0.244 ns
   * - combiner, output buffer, alignment, register file
     - 0.102 to 0.117 ns
     - 0.141 ns
   * - context file, pipeline, engine, estimator
     - 0.057 to 0.063 ns
     - 0.122 ns
   * - median over all registers
     - 0.062 ns
     -

The wires into the macro strips come out longer than the estimate, and the
latest sinks after routing are registers behind FIFO 0's and FIFO 1's
read-side gates (2.27 ns against a median of 2.06 ns). The macros' own
clock pins grew by only 0.016 ns, so the lead between them and their
neighbours widened from 0.246 to 0.276 ns.

Trials
------

.. list-table:: Trials on the baseline placement (global-route estimates unless named)
   :header-rows: 1

   * - Trial
     - Skew with derates
     - Outcome
   * - tree builder's skew bound 0.10 ns instead of 0.15 ns
     - 0.696 ns
     - the same tree (the builder reports the same latencies)
   * - clock wire estimate from the Metal3 and Metal4 layers
     - 0.696 ns
     - the same tree, the builder keeps its own wire model
   * - a second tree with each register's growth set as a pin latency
     - 0.715 ns
     - worse, the SRAM pins spread from 1.69 to 2.20 ns
   * - the router's own tree repair after global routing
     - 0.612 ns (spares not counted)
     - the median rises 0.12 ns and hold slack falls from 0.210 to 0.126 ns
   * - larger cells above the latest registers after global routing
     - 0.697 ns
     - five cells upsized, no gain, the delay is in the wires
   * - macro lead 0.12 ns
     - 0.655 ns
     - 30 spare flops outside their window, the earliest sinks
   * - macro lead 0.15 ns
     - 0.614 ns, 0.544 ns without the spare flops
     - 14 spare flops outside their window

The lead and the spare flops' window together set the early end. The lead
is there for the SRAMs' input hold time of 0.85 to 1.0 ns at the slow corner,
which the hold repair can also pad, and 0.15 ns still clocks every macro
ahead of its neighbours. The spare window kept only 0.04 ns inside the
earliest sink, measured on placement estimates, so after routing the spare
flops among the logic ended up to 0.23 ns ahead of the median register,
while the strips' registers moved the other way.

Fix
---

``CLOCK_MACRO_LEAD_NS`` goes from 0.23 to 0.15 ns, and
``SPARE_CLOCK_MARGIN_NS`` from 0.04 to 0.10 ns, so that the spare flops'
window starts 0.10 ns inside the earliest sink. For the spare reach, the
five cells were a ``core_clk`` leaf buffer in the macro street (186.9 um),
the ``reg_clk`` root buffer and two spare joining buffers beside the
``reg_clk`` pin, and a repair buffer in the north of the west logic. The
groups are placed before these cells exist, and the placement step had
dropped the sites near them because other sites covered the logic there
within the radius exactly. A site is now dropped only where another site
covers each of its cells and pins with ``SPARE_KEEP_MARGIN_UM`` (40 um) to
spare, which keeps five more groups (123 instead of 118).

.. list-table:: Layouts before and after (final layout, slow corner)
   :header-rows: 1

   * - Figure
     - Baseline (main)
     - Run 029
     - Lead 0.15 ns, spare margin 0.04 ns
     - This fix
   * - skew with derates
     - 0.698 ns
     - 0.679 ns
     - 0.627 ns
     - 0.509 ns
   * - skew over all sinks
     - 0.532 ns
     - 0.513 ns
     - 0.446 ns
     - 0.319 ns
   * - insertion delay
     - 1.742 to 2.274 ns
     - 1.739 to 2.252 ns
     - 1.906 to 2.352 ns
     - 1.996 to 2.314 ns
   * - earliest spare flop, earliest other register
     - 1.742, 1.753 ns
     - 1.789, 1.739 ns
     - 1.906, 1.991 ns
     - 1.996, 2.007 ns
   * - spare groups, worst distance
     - 118, 186.9 um
     - 118, 186.9 um
     - 123, 134.0 um
     - 123, 134.0 um
   * - hold delay cells (repair and crossings)
     - 386, 6,084 um2
     - 358, 5,659 um2
     -
     - 515, 8,092 um2
   * - setup slack (sign-off, every mode)
     - 0.764 ns
     - 0.749 ns
     -
     - 0.598 ns
   * - hold slack, fast
     - 0.067 ns
     - 0.030 ns
     -
     - 0.061 ns
   * - power at the workload
     - 39.99 mW
     - 40.03 mW
     -
     - 40.14 mW

The last column is the build of b48bacf in the working tree (eight flow
threads), with ``signoff run --only power,slack,clocks``; the release run
(run 032) builds the same commit's flow from a clean checkout.

What it costs and what is open
------------------------------

The hold padding grew by 157 delay cells over run 029, 31 of them on the
crossings. The core tree now ends later (median register 2.14 ns against
2.05 ns) while ``reg_clk``'s stays at 0.58 ns, so every crossing from
``reg_clk`` into ``core_clk`` needs more padding. The SRAM inputs carry 89
delay cells against 87 in run 029, so the smaller lead did not add there. The
rest of the growth was not traced path by path. Power stays within its goal
(40.14 mW against 40.3 mW). The worst setup slack falls from 0.749 to
0.598 ns and stays above the goal of 0.357 ns.

Not tried: a ``reg_clk`` tree with more insertion delay, which would cut the
crossings' padding but moves that clock's arrival at the block's pins, and
any change of the macro strips' clock wiring itself.
