018 Power fixes of release 1.2
===============================

Run 017 found two causes that together exceed the 9.1 mW that release 1.2
must recover: 5,554 flops clocked on every cycle, of which 2,999 hold their
value in 90% or more of the cycles (13.5 mW), and the data pins of the seldom
clocked context flops, which the shared write buses switch about every second
cycle (7.86 mW). We fixed both at their cause, in three steps, and measured
each with the sign-off command's own power run
(``signoff run signoff/mikulov_ssc.toml --only power``) on the layout that the
whole flow built from that commit. The power run needs the final netlist and
its extracted parasitics, and the flow from synthesis to the routed layout
takes about two minutes on this machine, so each step was measured after
routing instead of at placement.

Steps
-----

A. Context file, data isolation (commit 52dc76d). Each antenna's copy of the
sample, symbol, dump and moment groups now sees its write bus through AND
gates on the group's own write enable, the same signal that drives its clock
gate. The copies' data pins then move only in the cycle that writes them.
3,256 AND gates, 29,000 um2 of cells. The engine and weight groups were left
as they were, since their buses move seldom (0.57 mW together in run 017).

B. Memory side, clock gates (merge bb2addf). The SRAM wrappers' DOUT capture
(640 flops, clocked only in the cycle after a read on their port), the FIFO
controllers (704 flops in write side, read side and head groups, with the
alignment's late pop kept out of every enable), the BIST collars (210 flops,
open only in BIST mode and three cycles after), the output buffer (158 of its
176 own flops) and the BIST controller (27 of 30). 59 gates and 20 flag flops.

C. Control side, clock gates (merge da81528, layout after commit 224675d).
The register file (440 flops in 16 groups), the combiner's four stages (295
flops), the loop engine (304 flops) and the SNR estimator (145 flops). 27
gates.

Power at the workload, sign-off's figures (mW):

.. list-table::
   :header-rows: 1

   * - Layout
     - Total
     - Registers
     - Clock network
     - Combinational
     - SRAMs
   * - 1.1 (run 017)
     - 60.806
     - 41.156
     - 13.219
     - 5.390
     - 1.042
   * - A
     - 54.810
     - 35.294
     - 12.309
     - 6.166
     - 1.042
   * - A and B
     - 46.068
     - 28.751
     - 11.049
     - 6.128
     - 0.141
   * - A, B and C
     - 38.854
     - 23.841
     - 9.027
     - 5.848
     - 0.138

Step A saved 6.0 mW of the 7.4 mW that run 017 put at the input pins of the
four isolated groups, and the AND gates added 0.8 mW of combinational power. Step B saved 8.7 mW, and step C 7.2 mW,
of which 2.0 mW in the clock network, because the tree below the new gates
now stands still in most cycles.

The SRAMs' power fell by 0.9 mW in step B although their clock, enable,
address and data pins moved exactly as before. The collars used to load
their idle value after reset, which held the macros' BIST read enables high
through the whole workload, and the macro's Liberty states a higher clock
energy in that state. Behind their gates the collars keep their reset value,
so the BIST read enables rest low. The macro ignores them while BIST_EN is
low, and we take the Liberty's figure as it stands.

Timing stayed met at each step. The flow's own reports on the routed layout
of step C gave setup 0.735 ns at the slow corner and hold 0.038 ns at the
fast corner, and synthesis met its estimate with 0.07 ns to spare. The
synthesized netlist has 37,468 cells (25,372 logic cells and 10,139 flops
besides buffers and ties, against 22,267 and 10,099 in 1.1), 134 clock gates
and 749,276 um2 of cell area.

Layout findings
---------------

The first layout of step C stopped in the trunk stage. Writing the trunk's
wires at the rule's width left one Metal2 spacing marker between a widened
taper at a trunk buffer's pin and a context flop's net
(``core_clk_trunk_net_3`` against ``u_context.g_antenna[3].stored_symbol_freq[0]``).
The stage now routes the signal nets that such a marker names again around
the wider trunk and widens the trunk once more, for up to three rounds. One
round cleared it.

The first sign-off of the gated layout (``make signoff`` on the build of
commit edbc4bb) passed every check:

.. code-block:: text

   PASS  slack        78 of 78 items passed, 460 s
   PASS  gatesim      24 of 24 items passed, 732 s
   PASS  mutants      2 of 2 items passed, 927 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=38.854 period_ns=7.142 setup_slack_ns=0.78441 hold_slack_ns=0.056213 ...
   SIGNOFF PASS mikulov_ssc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   core_clk at slow: 10070 register and 40 macro clock pins
     insertion delay        2.098 ns (limit 3.0 ns)  ok
     skew over all sinks    0.396 ns (limit 0.6 ns)  ok
     skew with derates      0.558 ns (limit 0.575 ns)  ok

The memory BIST run drew 46.638 mW (67.253 mW in 1.1). But the pin order
differed from 1.1's:
the IO placer had placed every pin anew within its edge's region. The pins
are now placed at 1.1's centres and layers from ``flow/pin_places.txt``, and
the pin order view equals 1.1's byte for byte. The abstract equals 1.1's in
outline, pin shapes and obstructions, and the antenna figures of 177 of its
186 signal pins differ, since they follow the wiring inside the block.

Not done
--------

The tracking pipeline (15.2 mW in 1.1) keeps its stage registers on the free
clock. They change in 37% of the cycles on average, and fields such as the
gap count, symbol count and moment window count ride through all seven stages
although only the write-back uses them. Reading them late from the context
file would move the context loop's budget, and the target was met without
it. The clock tree's buffer sizes (buf_16 on the upper levels with 2 to 7
loads) were not changed. The hold buffers draw 0.05 mW and were left alone.
