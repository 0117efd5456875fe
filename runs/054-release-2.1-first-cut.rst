054 Release 2.1, first cut at e7a070b (superseded)
=================================================

The first release cut of 2.1 was made from commit e7a070b, the layout of
trial t8 (run 052), on a clean clone with ``make signoff`` (eight threads).
Its layout was byte for byte t8's. Sign-off passed:

.. code-block:: text

   SIGNOFF PASS mikulov_ssc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: power_mw=45.142

The project's own checks then stopped ``make signoff`` at the clock check:

.. code-block:: text

   core_clk at slow: 10398 register and 40 macro clock pins
     insertion delay        2.603 ns (limit 3.0 ns)  ok
     skew over all sinks    0.583 ns (limit 0.6 ns)  ok
     skew with derates      0.776 ns (limit 0.6 ns)  OVER
   reg_clk spare flops: 5, 0.533 to 0.664 ns against registers 0.621 to 0.628 ns (window 0.571 to 0.678 ns)  OUTSIDE
   FAIL clknet_0_core_clk_root carries no non-default rule that the DEF defines (None)
   FAIL clknet_2_0_0_core_clk_root carries no non-default rule that the DEF defines (None)

With the slew bound off the clock network, the tree builder hung the tree's
first two levels below ``core_clk_root`` as a chain of single buffers, which
the check counts as trunk (port to the first net that branches), and which
the flow had not given the trunk's rule. On the ``reg_clk`` tree a spare
flop that the joining step had placed 0.049 ns ahead of the median register
on the estimate ended 0.088 ns ahead of the routed registers. The scan
shift of all eight chains (1,292 or 1,293 flops) passed before the stop.
The cut was stopped there: the whole DRC deck, the 140 MHz timing, the view
comparison and the metal trial were not run on it.

Commits c7e97dc and 7cfa2e6 give the trunk's rule to the chain down to the
first branch and hold a spare flop at most 0.02 ns ahead of its clock's
median on the estimate (trial t11, run 052). Putting 2.0's bound back on the
tree (t9) was tried first and dropped for its power and skew. Release 2.1
is cut again from 0af75d7 in run 055.
