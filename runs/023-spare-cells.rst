023 Spare cells
===============

Release 1.3 puts spare cell groups and the metal revision cells into the
layout of 1.2's function. Eleven layout runs (A to K below) led to the flow
of commit 03988b1. Runs A to J ran from the work tree between commits, and
``runs.csv`` names the last commit before each. Run K is the flow as
committed, from synthesis of the merged RTL with the revision register. Each
layout took about six minutes on four threads.

The groups
----------

The placement step ahead of detailed placement (``flow/spare_cells.tcl``)
puts 120 groups on the plan's lattice. 101 sites come from lattice points
whose diamond holds logic, 24 more cover stray logic cells and pins, and 5
are dropped because other sites cover all that they do.

.. code-block:: text

   [INFO FLW-0125] 16 revision cells fixed in one row at (1232.64, 963.90) um, 0.1 um from the centre of their 8 loads.
   [INFO FLW-0112] Spare groups: 120 (101 on the lattice, 24 for 218 stray cells, 5 dropped), 1824 cells, 1336 of them gates and flops for 44056 logic cells (3.03%).
   [INFO FLW-0119] 120 spare gates on the core_clk tree, 93 of them through a buffer or delay cell of their own.
   [INFO FLW-0119] 8 spare gates on the reg_clk tree, 6 of them through a buffer or delay cell of their own.

The floorplan check counts the logic cells as every placed standard cell
except fill, taps and other physical cells, antenna diodes, ties, spares and
the clock tree's buffers and inverters. The reach is measured from those and
from the clock tree's cells, to the mean of each group's cell centres. On the
routed layout the worst distance is 134.53 um (limit 150 um), from a repair
inverter, and the 1,336 spare gates and flops are 2.98% of 44,758 logic
cells. All 1,824 spares of the insertion report are in the final DEF as the
same cells, no spare is on a chain, and the eight chains hold 1,268 or 1,269
flops.

Findings
--------

The tree builder does not balance a spare gate with one flop behind it. With
the 106 spare gates of run A as sinks it gave each its own branch (133 nets
with one load, 24 without spares), built the core_clk tree 19 levels deep
instead of 16, and the routed core_clk figures rose to 2.499 ns of insertion
and 0.634 ns of skew with derates, with the spare flops not even counted. The
gates are now taken off the clock before the tree builder
(``flow/spare_clocks.tcl``) and joined to the built tree afterwards. Joined
to the nearest leaf (runs B and C), a far gate loaded an SRAM's clock net
(0.98 ns of slew at ``u_fifos.g_fifo[3].u_ram.u_macro/A_CLK``, setup down to
0.244 ns), and the spare flops arrived a gate delay after their registers.
The flow therefore picks, by timing, the tree net and the buffer or delay
cell that bring each spare flop between the earliest sink and the latest
register, a 0.04 ns margin inside, over up to ten rounds that time the spare
flops. Nets with eight loads or a macro are passed over. Run K:

.. code-block:: text

   [INFO FLW-0117] core_clk spare gates, round 9: 0 moved, flops -0.301 to 0.017 ns from the median register at 2.018 ns, 1 outside the window of -0.261 to 0.020 ns.

The timer takes the tie-low on a spare gate's enable as a constant and stops
the clock at the gate, so the spare flops are unclocked register pins to it
(106 such pins in run A). Sign-off's ``constrained`` check still passes. The
flow's timing report frees the spare gates' enables in its own session, so
that the clock figures count the spare flops as a change that enables a gate
will clock them (10,198 core_clk registers in run K).

A group within reach of a ``reg_clk`` register (8 groups at the AXI slave)
has 27 inputs tied low, which need four tie-lows of eight, not three. The
reg_clk tree has few nets with room, and its spare flops arrive 0.02 to
0.13 ns after its registers (reg_clk skew 0.125 ns, from 0.004). No bound
applies to that skew.

The cells that the repairs and the trunk add after placement can lie outside
every group's reach. In run H the trunk's port buffer lay 246 um and a repair
inverter at an SRAM's far pins 216 um from the nearest group. Covering every
row (run J) took 136 groups, and its far spare flops could not be balanced
(one arrived 0.49 ns early, and the skew with derates was 0.733 ns). The sites
now cover the signal pins of the macros and of the block as well as the
logic.

The macros' clock lead decides the skew with derates, whose earliest sinks
are the SRAM clock pins. A lead of 0.20 ns (runs F and G) left hold at the
SRAM inputs at -0.007 ns. At 0.25 ns the routed skew with derates was 0.576
ns in run I, 1 ps over the bound, although the spare flops lay inside the
registers' spread. At 0.23 ns the tree built a lead of 0.27 ns on the mean
register (0.25 ns asked in 1.2 gave 0.24 ns) and the skew with derates came
to 0.558 ns in run K.

The structure check flags neither the spares' constant outputs nor the
revision tie-highs' unused ones (0 constant outputs, 0 unread inputs beyond
the 8 listed). An ``[[allow]]`` entry that matches no finding fails that
check, so ``signoff/mikulov_ssc_block.toml`` has none for them.

The floorplan check's utilization (53% planned, limit 56%) counts the netlist
that the core was sized for. The spare groups are left out of it and
reported beside it (0.555, and 0.562 with the spares' 25,198 um2).

Sign-off figures, run K
-----------------------

.. code-block:: text

   PASS  electrical   37 of 37 items passed, 156 s
   PASS  slack        78 of 78 items passed, 157 s
   figures: period_ns=7.142 setup_slack_ns=0.51609 hold_slack_ns=0.054241
   PASS  power        4 of 4 items passed, 191 s
   figures: power_mw=39.884
   PASS  placement    3 of 3 items passed, 11 s
   PASS  antenna      1 of 1 items passed, 33 s
   PASS  drc          3 of 3 items passed, 428 s
   PASS  routing      6 of 6 items passed, 440 s
   PASS  structure    7 of 7 items passed, 13 s
   PASS  equiv        6 of 6 items passed, 18 s
   PASS  rtl          7 of 7 items passed, 168 s
   core_clk at slow: 10198 register and 40 macro clock pins
     insertion delay        2.114 ns (limit 3.0 ns)  ok
     skew over all sinks    0.395 ns (limit 0.6 ns)  ok
     skew with derates      0.558 ns (limit 0.575 ns)  ok

Setup slack at the slow corner is 0.516 ns in capture, 0.619 ns in func and
mbist and 22.6 ns in shift, and hold 0.054 ns at the fast corner. The placed
(``3_place.v``) and routed (``6_final.v``) netlists are proved equal to the
RTL, and the early sign-off of the placed DEF passes. The scan shift runs
through all eight chains of the routed netlist (10,147 flops, 1,268 or 1,269
a chain, no spare among them).

``make handoff`` ran after main's testbench for the new register map was
merged (the earlier bench still expected ID 0x4D530108 and failed the memory
BIST supply run). It wrote every view and the spare map, and the memory BIST
workload drew 47.60 mW against its 48.2 mW goal. ``make compare-views``
against release 1.2's hand-off:

.. code-block:: text

   pin order: 204 pin shapes, equal
   abstract: 1630 lines of outline, pins and obstructions, equal
   antenna figures: 181 of 186 pins differ (bist_done, bist_en, bist_fail, core_rst_n, reg_clk and more)
   VIEWS EQUAL

.. list-table:: Release 1.2 and this layout
   :header-rows: 1

   * - Figure
     - 1.2 (run 019)
     - run K
   * - Power at the workload (mW)
     - 39.08
     - 39.88
   * - Setup slack, slow (ns)
     - 0.599
     - 0.516
   * - Hold slack, fast (ns)
     - 0.046
     - 0.054
   * - core_clk skew, with derates (ns)
     - 0.393, 0.567
     - 0.395, 0.558
   * - core_clk insertion (ns)
     - 2.219
     - 2.114
   * - Placed cells
     - 48,555
     - 50,784
   * - Cell area (um2)
     - 998,530
     - 1,031,534

What the spares cost
--------------------

The spares are 1,824 cells (120 groups of 15, with 8 groups holding a second
flop, a second gate and a fourth tie-low) in 25,198 um2, and 99 buffers and
delay cells hang 99 of their 128 gates on the trees. The sign-off power run
gives per instance (mW):

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Power
   * - Spare clock gates (clock pin and internal energy)
     - 128
     - 0.191
   * - Their own buffers and delay cells (internal 0.364, wires to the gates
       0.421)
     - 99
     - 0.785
   * - Every other spare cell
     - 1,696
     - 0.001
   * - Clock tree (1.2: 8.789)
     - 2,222
     - 8.603

The spares cost 0.98 mW, about 8 uW a group, and the rest of the design draws
30.30 mW as in 1.2 (30.29 mW). The gates that join a tree net directly load
that net, and their share is in the tree's figure.

Not done or not checked
-----------------------

The plan's lattice rule gives 101 sites here, not about 70, and the flow's
covering of pins brings 19 more. The spare gates' buffers on long wires are
timed with the estimate's parasitics when they are placed; the routed figures
hold them, but a different floorplan may need other margins. The reg_clk
spare flops are not balanced. Hold at the fast corner, setup and the skew
with derates have 17 ps of margin or more. Not run on this layout: the whole
sign-off (``make signoff``) with gatesim, mutants and the record, the
four-state start-up check, the whole DRC deck with the extra rules, and the
density rules. The integration notes do not yet count the spares' untestable
pins.
