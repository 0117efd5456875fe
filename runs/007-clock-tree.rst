007 Clock trunk to the sink centroid and the macro lead
======================================================

The clock tree was first built on the placement of run 004 in trial sessions
of the tree builder, with clusters of at most 8 sinks and a skew bound of
0.15 ns, and read at the slow corner on placement estimates. Left to itself
the tree builder put an inverter at the port and clocked the ten SRAMs with
the flops, 1.74 ns against a register mean of 1.80 ns, so the macros' input
hold of 0.85 to 1.0 ns would all have been mended by hold buffers.

The macro lead is now asked of the tree builder itself. The flow sets a
negative clock latency of ``CLOCK_MACRO_LEAD_NS`` on the 40 macro clock pins
(A_CLK, B_CLK, A_BIST_CLK, B_BIST_CLK) before the tree is built, and the tree
builder builds it as real skew and then removes the latency:

.. code-block:: text

   [INFO FLW-0051] 40 macro clock pins set 0.25 ns ahead of the tree.
   [WARNING CTS-9357] The latency set on 40 clock pins is removed. The tree gives it now.

With the lead, the tree builder's own trunk ended at its first branch at
(1,248, 733) um, 370 um east of the sink centroid at (880, 749) um, because
the early macros pull the root towards the macro columns. The trunk is
therefore built by hand ahead of the tree builder. A ``sg13g2_buf_16`` sits at
the port and one more every 400 um on the way to the centroid, five in all,
under dont_touch, and the last one, ``core_clk_trunk_4`` at (884, 748) um,
drives the tree's root net. Its six nets, from the port net ``core_clk`` to
``core_clk_root``, get the rule ``clock_trunk`` of twice the least width and
spacing on Metal1 to Metal5 (``create_ndr``, ``assign_ndr``). The tree builder
runs with ``-apply_ndr none``, so no other clock net takes a rule.

.. list-table::
   :header-rows: 1

   * - Trial at the slow corner, placement estimates
     - Registers (ns)
     - Macros (ns)
     - Lead (ns)
     - First branch from the centroid
   * - Tree builder alone
     - 1.72 to 1.86, mean 1.80
     - 1.74
     - 0.06
     - 175 um
   * - Port buffer, lead of 0.3 ns
     - tree builder's estimate 1.50 to 1.84
     - 1.45
     - about 0.3
     - 370 um
   * - Hand trunk, lead of 0.3 ns
     - 2.11 to 2.18 (1% to 99%), mean 2.14
     - 1.85
     - 0.29
     - 4 um

In the flow the tree stage is followed by the constraints read again on the
built tree (``::clock_tree_built`` set), so that the port budgets count from
the mean clock arrival, and by setup and hold repair with a hold margin of
0.1 ns at both corners. ``reg_clk`` got its own tree of 18 buffers in four
levels (89 flops and the lockup latch), so the mend for a clock without a
tree was not needed. The ``scan_en`` tree has 1,874 buffers, no net over 8
loads. Its check was seen to fail with the fanout limit set to 4.

Figures of the tree stage with the settled lead of 0.25 ns (run 009 tells why
it is not 0.3), each corner in a session of its own
(``4_cts_timing_slow.rpt``, ``4_cts_timing_fast.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Insertion delay over all sinks (ns)
     - 1.760 to 2.069
     - 0.824 to 0.993
   * - Skew over all sinks, late arrivals (ns)
     - 0.309
     - 0.169
   * - Skew with derates, latest late to earliest early (ns)
     - 0.477
     - 0.247
   * - Macro lead on the mean register (ns)
     - 0.237
     - 0.103
   * - Worst setup slack (ns)
     - 0.132
     - 2.160
   * - Worst hold slack (ns)
     - 0.205
     - 0.100

The repair after the tree added 670 hold buffers, 239 fanout and 77 slew
buffers. ``report_clock_skew`` reads about 1.1 ns here, because it counts
the clock pins of the clock gates, which the tree reaches 0.78 ns before
its last register. The figures above count register and macro clock pins
only.

The timer in the tree stage's own session read the register latencies about
0.14 ns lower than a new session on the written database did, so every
figure in the run records comes from a new session.
