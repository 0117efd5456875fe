015 Release 1.1 ECO: the reset value of LOOP_GAINS
==================================================

Release 1.0 resets LOOP_GAINS to 0xA8C6B5, with which the loops do not lock
on the nominal signal, so the host had to program it. Release 1.1 changes the
reset value by an ECO on 1.0's routed database. The 1.0 RTL, testbench and
layout scripts stay as they are. ``eco/rtl.patch`` and
``eco/testbench.patch`` are applied to a copy (``make eco-source``), and the
ECO is a scripted stage on ``6_final.odb`` of the base variant
(``eco/reset_values.tcl``, ``make eco``).

The new value
-------------

``python3 -m model.lock`` runs the workload's signals for 300,000 cycles with
every register at reset except those the host writes anyway (CONTROL, the
nominal words, INDEX_OFFSET), and takes the lock time of each loop as the end
of the first 64-symbol window from which every window's mean error stays
within 0.3 rad (carrier), 1 sample (subcarrier) or 2 samples (timing). With
1.0's value every antenna has loops that never lock. The workload's own gains
(0x806060) lock too, except that the symbol loop of antenna 7 drifts past 2
samples after 2,372 symbols, because the integrator's shift rounds down and
the bias doubles with each step of Y_KI. One step lower, 0x706060, holds every
loop:

.. list-table:: Lock time in symbols (63 is inside the bound from the first window)
   :header-rows: 1

   * - Antenna
     - 1.0, 0xA8C6B5: carrier, subcarrier, timing
     - 1.1, 0x706060: carrier, subcarrier, timing
   * - 0
     - never, never, never
     - 63, 63, 63
   * - 1
     - never, 4675, never
     - 432, 63, 63
   * - 2
     - 4667, never, never
     - 86, 63, 63
   * - 3
     - never, never, never
     - 63, 63, 63
   * - 4
     - 4570, never, never
     - 84, 63, 63
   * - 5
     - never, never, never
     - 120, 63, 63
   * - 6
     - never, never, never
     - 63, 63, 63
   * - 7
     - 4611, never, never
     - 487, 63, 63

``tests/model/test_reset_lock.py`` holds every loop to 750 symbols with the
new value and fails on 1.0's. SHIFTS reaches no loop (the test shows the loop
engine's updates equal under either value), so it keeps 0x08050204. ID stays
0x4D530108 (*Mikulov-SSC specification*, *Dumps and the loop engine*).

The ECO
-------

``eco/reset_changes.py`` compares the register names of 1.0's netlist with
those of the patched RTL's synthesis, whose kind suffix carries the reset
value, and lists the 13 bits of LOOP_GAINS that change: 0, 2, 4, 7, 9, 10,
15, 19 and 23 from 1 to 0, and 6, 13, 20 and 22 from 0 to 1. Each is a
``sg13g2_sdfrbpq`` flop, which resets to 0 and has no inverted output, so a
bit that resets to 1 is stored inverted. The script turns the stored polarity
of each one around: an inverter between the functional D net and the D pin,
ahead of the scan multiplexer inside the flop, and an inverter from the Q pin
to the old Q net, which keeps every functional load. The scan successor (a
SCD pin, found through the repair buffers and inverter pairs between them)
moves to the raw Q, so the chain shifts as before. The inverter at Q has the
flop's drive (``inv_2`` after the one ``sdfrbpq_2``). Swapping the flop for
``sg13g2_sdfrbp``, which has the inverted output, would save one cell a bit
but is 1.44 um wider and would move its neighbours.

Each inverter goes into the nearest run of fill cells wide enough, next to
its pin. The 40 fill cells under them are removed and 55 narrower ones fill
what is left. Then ``global_route -start_incremental`` and
``-end_incremental`` around the touched nets, whose old wires are destroyed,
and ``detailed_route`` on the whole database, which began with 7 violations
and ended with 0. The flow's trunk stage writes the six trunk nets at the
rule's width again, and the flow's final stages follow (report, GDS, SPEF
per corner, timing, picture). From the released database to the ECO's GDS,
SPEF and timing reports took 37 seconds on eight threads.

.. list-table:: What changed (sign-off's frozen check on the ECO against 1.0's DEF)
   :header-rows: 1

   * - Figure
     - Count
     - Bound
     - Derivation
   * - cells_added
     - 26
     - 26
     - two inverters for each of 13 registers
   * - cells_removed
     - 0
     - 0
     - fill cells are not counted
   * - cells_resized
     - 0
     - 0
     -
   * - cells_moved
     - 0
     - 0
     - every placed cell keeps its place
   * - nets_rerouted
     - 68
     - 68
     - 60 that the change rewires or adds, and 8 that the router laid again

The 60 nets are the 13 old D nets, the 13 old Q nets, the 26 new nets, and 8
nets between repair inverters from which a scan successor was moved. The
router laid 8 more again:

* beside the new cells' pins (within 2.2 um): ``clknet_leaf_333_core_clk_root``,
  ``net2931``, ``net5242``, ``u_engine._01732_``,
  ``u_engine.subcarrier_proportional[13]``;
* where the new wires pass, about 48 um from a new cell: ``u_engine._03001_``
  and ``u_engine._03124_``;
* ``core_clk_root``, 157 um from any new cell: the router laid one trunk
  buffer's pin access again (a via 0.96 um to the side) and merged two
  collinear segments, and the trunk stage then wrote it at the rule's width.

Keeps and goals: ports, pins, pin order, outline, clock tree and placement
pass with 0 changes. The chains are those of 1.0, and the own scan shift
through all eight on the ECO's netlist passes in 1.0's order.

.. list-table:: Worst slack of each mode at sign-off, 1.0 layout against the ECO (ns)
   :header-rows: 1

   * - Mode
     - Setup, 1.0
     - Setup, ECO
     - Hold, 1.0
     - Hold, ECO
   * - func
     - 0.824
     - 0.821
     - 0.050
     - 0.050
   * - shift
     - 23.390
     - 23.390
     - 0.050
     - 0.050
   * - capture
     - 0.719
     - 0.719
     - 0.050
     - 0.050
   * - mbist
     - 0.824
     - 0.821
     - 0.050
     - 0.050

Setup is at the slow corner, hold at the fast one. The 1.0 column is a
sign-off timing run on 1.0's layout (``--only timing``), the ECO column a run
of ``signoff/mikulov_ssc_eco.toml`` without the function group, in which
logic, timing, layout and decks all passed (rtl, equiv and frozen included).

The hand-off views of 1.1 differ from 1.0's in the GDS, the netlist, the SPEF
and the Liberty models (the largest change of a timing value is 1.9 ps, at
the slow corner). The LEF, pin order and the four SDC files are identical,
and the supply report's figures are the same.

Output slack in the own timing
------------------------------

Run 014 left open why the project's own timing gives the ``core_clk``
outputs 0.12 ns less setup slack than sign-off (``sym_valid`` 2.243 against
2.367 ns). A sign-off timing run on 1.0's layout and the own session side by
side show the cause. Each output budget is tied to the clock pin of a
reference register, and under the 5% derates the two timers read that pin
differently:

.. code-block:: text

                                         own session      sign-off
   clock at the reference register       1.836 (early)    2.0295 (late)
   clock reconvergence pessimism         +0.0707          0.0000
   data arrival                          2.9954           2.9946
   slack                                 2.2433           2.3669

Sign-off takes the reference clock on the data's side (late for setup, early
for hold) with no common-path credit, and the own session takes it as a
capturing clock with the credit. With the derates at 1.0 both agree within
0.001 ns at every output. Counted from the mean clock arrival, ``sym_valid``
has 2.270 ns, so the own figure is the safe one, and nothing was changed. The
Liberty models are written without derates and are not affected. The
integration notes give the cause.
