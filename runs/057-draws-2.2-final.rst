057 Placement draws of release 2.2's final netlist
====================================================

Run 056's netlist (6cf4bba) carried an alignment rule that a design review
then broke with simulations (design review RV22-1 to RV22-5): a slow antenna
held k back, and a lagging antenna that had loaded k at a restart was
followed for good. The rule was changed twice. Pressure from the majority of
the steady FIFOs alone (229151b and 7419c05) mended both, but the held
testbench's stall run then failed from its 1,025th result, so 45f4e87 keeps
the pressure of one steady FIFO full at k for the discard and for a lagging
antenna's FIFO, and readies any empty FIFO under majority pressure. The draws
of the intermediate netlists (229151b: 46.15, 47.66, 45.96 and 46.15 mW in
draws 2, 1, 3 and 4) were stopped or set aside with their netlists.

The final netlist (45f4e87, 26,949 cells and 10,361 flops, 778,144 um2)
was built in five draws as in run 056, three threads each, with ``signoff
run signoff/mikulov_ssc.toml --only slack,power,clocks``. Skew is from the
flow's final report at the slow corner, for ``core_clk``.

.. list-table:: Sign-off figures (mW, ns); setup is the worst of func, capture and mbist at the slow corner, hold the worst at the fast corner
   :header-rows: 1

   * - Draw
     - Workload
     - Clock network
     - Setup
     - Worst setup path
     - Hold
     - Skew, with derates
   * - 1 (the placer's default)
     - 46.03
     - 11.32
     - 0.355
     - FIFO 3 read, lane B3
     - 0.017
     - 0.638, 0.837
   * - 2 (run 056's choice)
     - 46.22
     - 11.57
     - 0.238
     - capture mode: ``core_rst_n`` to FIFO 3's BIST collar (recovery)
     - 0.012
     - 0.571, 0.765
   * - 3
     - 46.14
     - 11.52
     - 0.389
     - ``sym_ready`` to the output ring
     - 0.039
     - 0.626, 0.825
   * - 4
     - 45.64
     - 11.01
     - 0.363
     - FIFO 0 read, lane B1
     - 0.030
     - 0.595, 0.782
   * - 5
     - 46.37
     - 11.45
     - 0.402
     - tracking pipeline S4 to S5
     - 0.027
     - 0.665, 0.841

Draw 4 alone meets the power goal (46.1 mW), the setup goal (0.313 ns) and
the skew bound over all sinks (0.6 ns), and it is the release draw
(``GLOBAL_PLACEMENT_ARGS = -random_seed 4``, b32de04). The margins are thin:
0.46 mW, 0.050 ns and 0.005 ns. Against 2.1 (``make power-breakdown`` on
each run) draw 4's tree buffers take 10.69 mW against 10.35 mW and its
repair buffers 3.56 mW against 3.54 mW, and the alignment's 28 registers,
which run on the free clock, take 0.14 mW against 0.09 mW. Draws 1 and 5
take 11.00 and 11.12 mW in their tree buffers and 3.72 and 3.77 mW in the
repair, so the spread between draws comes from the clock tree and the
repair, as in run 056. The skew with derates is over its bound in every
draw, as in 2.1.
