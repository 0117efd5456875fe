041 reg_clk spare flops on release 2.0's layout
==============================================

The project's clock check failed on release 2.0's build (run 039) because
the five ``reg_clk`` spare flops at the AXI slave arrived after that clock's
registers by more than the hold uncertainty of 0.05 ns:

.. code-block:: text

   FAIL reg_clk spare flop at 0.644 ns, 0.099 ns after the latest register, over 0.05 ns
   spare flops (late)              5, 0.611 to 0.644 ns, other registers 0.541 to 0.545 ns

This run finds the cause in the joining step of the spare clock gates and
fixes it there (143a6a4). It starts from a copy of the clean-clone build of
0a010cd, so that only the clock tree stage and the stages after it were
built again.

Cause
-----

The joining step offers a spare gate only the tree nets that carry the
clock with its own polarity. The 2.0 ``reg_clk`` tree has four levels
(a ``buf_8`` root, ``inv_16`` on the second level, ``buf_16`` on the third,
``inv_16`` leaves), so those nets are the root net and the leaves alone.
The spare gate itself adds 0.14 ns from its clock pin to the flop, and the
registers sit at 0.56 ns on the placement estimate, so a gate wants the edge
at about 0.41 ns.

.. list-table:: Nets of the reg_clk tree near the spare gates (clock tree stage, slow corner, placement estimate)
   :header-rows: 1

   * - Net
     - Edge at its driver
     - Room
     - Spare flop behind it
   * - root ``clknet_0_reg_clk``
     - 0.29 ns, rising
     - yes (2 loads before the joins)
     - 0.62 to 0.64 ns through ``buf_4`` (0.18 ns), 0.44 ns joined directly
   * - second level ``clknet_1_0_0``, ``clknet_1_1_0``
     - 0.36 ns, falling
     - yes (2 loads each)
     - not offered before this fix
   * - third level ``clknet_2_*__f``
     - 0.51 ns, falling
     - yes (3 or 4 loads)
     - not offered before this fix
   * - leaves ``clknet_leaf_*``
     - 0.56 ns, rising
     - 7 of 13
     - about 0.70 ns

The fastest join, a ``buf_4`` on the root net, was already 0.075 ns past
the median register, and the trim step only makes join cells slower, so all
ten rounds left the flops where they were (``0 moved``, 0.075 to 0.100 ns).
In 1.5 the registers arrived at 0.63 ns and the same join fitted (run 029).
The 2.0 tree is about 0.09 ns faster.

Fix
---

The joining step now also offers the inverted nets, each through an inverter
of its own from the new ``SPARE_CLOCK_INVERTERS`` list (``inv_4``, ``inv_2``,
``inv_1``), and never directly. Such a net's arrival is the falling edge at
its driver. Where a tree has inverted nets with room, a second measuring
round puts each gate behind an inverter at its nearest inverted net. The
trim step steps an inverter through the inverter list.

A trial on the release's clock tree placed each gate behind an inverter on
the nearest second-level net by hand. With ``inv_4`` the flops came to
0.533 to 0.565 ns against registers of 0.557 to 0.564 ns. The first version
of the fix then left one gate (``spare_099``, 156 um from the nearest
second-level pin) on the root buffer, 0.084 ns late. The inverter delays
had been fitted as a straight line through points at two distances, which
put 0.175 ns on that gate where the trial had measured 0.055 ns. Masters
measured at fewer than three distances are now fitted by their mean delay.
The ``core_clk`` tree has no inverters and its join log lines are unchanged,
so it joins exactly as before.

Every ``reg_clk`` gate ended behind an ``inv_4``: ``spare_098`` and
``spare_105`` on ``clknet_1_0_0_reg_clk``, and ``spare_089``, ``spare_099`` and
``spare_109`` on ``clknet_1_1_0_reg_clk``.

.. code-block:: text

   [INFO FLW-0117] reg_clk spare gates, round 1: 5 moved, flops -0.023 to 0.257 ns from the median register at 0.546 ns, 4 outside the window of -0.050 to 0.050 ns.
   [INFO FLW-0117] reg_clk spare gates, round 2: 4 moved, flops -0.013 to 0.017 ns from the median register at 0.546 ns, 0 outside the window of -0.050 to 0.050 ns.
   [INFO FLW-0119] 5 spare gates on the reg_clk tree, 5 of them through a join cell of their own.

Results
-------

The clock tree and global route stages were judged first (``make pnr-cts
pnr-grt``), then the layout was finished with ``make pnr-final`` (eight
threads). The sign-off figures come from ``signoff run
signoff/mikulov_ssc.toml --only slack,clocks,power -j 8 --out
build/signoff/trial`` (7 minutes), and the clock check from ``make
build/layout_checks/clock.passed``. The release column comes from run 039's
build.

.. list-table:: reg_clk, slow corner unless named
   :header-rows: 1

   * - Figure
     - Release 2.0
     - This fix
   * - spare flops, clock tree stage
     - 0.616 to 0.641 ns (registers 0.562 to 0.565)
     - 0.527 to 0.556 ns (registers 0.557 to 0.564)
   * - spare flops, global route
     - 0.633 to 0.648 ns (registers 0.561 to 0.567)
     - 0.535 to 0.559 ns (registers 0.555 to 0.561)
   * - spare flops, final layout
     - 0.611 to 0.644 ns (registers 0.541 to 0.545)
     - 0.516 to 0.554 ns (registers 0.534 to 0.543)
   * - spare flops, final layout, fast corner
     - 0.248 to 0.258 ns (registers 0.226 to 0.228)
     - 0.213 to 0.225 ns (registers 0.224 to 0.227)
   * - skew with derates, final layout
     - 0.154 ns
     - 0.087 ns
   * - clock check, spare window
     - 0.099 ns late, FAIL
     - 0.018 ns early to 0.011 ns late, ok

.. list-table:: Rest of the layout
   :header-rows: 1

   * - Figure
     - Release 2.0
     - This fix
   * - setup slack (sign-off)
     - 0.343 ns
     - 0.318 ns
   * - hold slack (sign-off, fast corner)
     - 0.029 ns
     - 0.036 ns
   * - power at the workload
     - 48.78 mW
     - 48.76 mW
   * - sign-off clocks check
     - passed
     - 29 of 29 items passed
   * - core_clk insertion delay
     - 1.938 to 2.426 ns
     - 1.935 to 2.433 ns
   * - core_clk skew, skew with derates
     - 0.489 ns, 0.673 ns
     - 0.498 ns, 0.683 ns
   * - core_clk spare flops
     - 1.992 to 2.373 ns
     - 1.994 to 2.380 ns
   * - router DRC, floorplan check
     - clean, utilization miss
     - clean, the same utilization miss (0.574)

The ``core_clk`` tree and its spare joins are the same as in the release.
At the clock tree stage its figures match to the picosecond (1.942 to
2.378 ns, skew 0.436 ns, 0.621 ns with derates). The ``reg_clk`` registers
now arrive a few picoseconds earlier, because the root net lost five buffer
loads. That changes the timing that the repair after the tree works on
(821 buffers inserted instead of 827, 449 hold buffers instead of 444),
though the crossing hold step placed the same 109 delay cells. The later
stages differ from there on. So the setup slack's worst path moved from
FIFO 5's read lane A0 (0.343 ns) to FIFO 7's (0.318 ns), 0.005 ns above
the 0.313 ns goal, and ``core_clk``'s skew with derates rose by 0.010 ns.

What stays open
---------------

The clock check still fails, now on ``core_clk`` alone:

.. code-block:: text

   reg_clk spare flops: 5, 0.516 to 0.554 ns against registers 0.534 to 0.543 ns (window 0.484 to 0.593 ns)  ok
   FAIL skew with derates 0.683 ns over 0.6 ns

That miss was there in the release (0.673 ns), and this run did not work
on it. The floorplan check fails on utilization as before. Only the slack,
clocks and power checks of sign-off were run, with no whole ``make
signoff``. DRC, LVS, equivalence of the routed netlist, the hand-off views,
the BIST power run and the 140 MHz timing were not rerun on this layout.
