029 Base-layer fixes for release 1.5
====================================

Release 1.5 is a new set of base layers, so it can clear what release 1.4's
metal change could not. This run makes four changes to the layout flow and
the checks, on main's sources (release 1.4's function, REVISION 0x00001500)
and on 1.3's outline, pins and supply taps. The baseline is a complete build
of main at 9b7f743 (eight flow threads). The layout of this run was built
from it with four flow threads, restarting at the clock tree stage, and the
final sign-off is ``make signoff FLOW_THREADS=4 SIGNOFF_THREADS=4`` in the
working tree with the flow and checks of 18a0adf. It found synthesis and
the layout up to date, remade the hand-off views and took 46 minutes.

Hold cells on the worst path
----------------------------

In the baseline the worst setup path of func at the slow corner starts at the
reset synchronizer's going-down flag and ends in the register file, as run
024 found for 1.3. Its four delay cells added 1.78 ns:

.. code-block:: text

   Startpoint: u_core_reset.stage4$_DFF_P_
   Endpoint: u_regs.cfg_weight_shift[1]$_DFFE_PP0P_
     0.370    3.985 ^ _4625_/X (sg13g2_and3_2)
     0.343    4.328 ^ hold15929/X (sg13g2_dlygate4sd2_1)
     0.240    4.568 ^ hold15204/X (sg13g2_dlygate4sd1_1)
     ...
     0.599    7.220 ^ hold15172/X (sg13g2_dlygate4sd3_1)
     0.600    7.820 ^ hold15173/X (sg13g2_dlygate4sd3_1)
                                     0.735   slack (MET)

We traced the short paths through these cells with ``report_checks
-path_delay min -through`` at the fast corner on the clock tree stage's
database (``4_cts`` of the baseline), where hold15204, hold15172 and hold15173 already stand
and hold15929 does not yet (the repair after global routing added it on the
same net). Every one is a crossing from ``reg_clk`` into ``core_clk``:

* ``u_axi.req_toggle`` through ``_4621_`` (xor2) into the and3 ``_4625_``,
  whose output the flag's path also takes, then to ``u_regs.rsp_rdata[*]``
  and ``u_regs.cfg_loop_gains[9]`` (hold slack 0.141 to 0.164 ns with
  hold15204 and hold15230 in place).
* ``u_axi.req_wdata[25]`` through the data mux ``u_regs._4047_`` and
  ``_4048_`` to the same D pin as the flag's path, padded at that D pin
  (0.220 ns with both dlygate4sd3 cells in place, about -0.26 ns without
  them). SHIFTS bit 0 and the ``mom_log2_written`` bits took the same
  padding from ``req_wdata[24]`` and ``req_wdata[18]``.

The ``reg_clk`` registers are clocked about 0.6 ns ahead of the ``core_clk``
registers at the fast corner (0.27 against 0.91 ns of insertion), so every
request path into the core domain needs padding, and the repair put it where
the crossing joins the core domain's own logic. The fix is
``flow/crossing_hold.tcl``: before the repair after the tree, each launching
register of a crossing with hold slack under 0.15 ns gets delay cells on its
output (dlygate4sd1 for a need up to 0.12 ns, dlygate4sd3 above), in rounds
until none is left, as long as its setup slack stays over 1.5 ns. The target
lies above the repair's margin of 0.1 ns so that the repair after global
route finds nothing to add there. The cells are dont_touch, so the setup
repair keeps them. On the clock tree stage 40, 20 and 1 launching pins took
cells in three rounds (61 cells, none left under 0.15 ns, none held back for
setup). The repair after global routing still put one dlygate4sd2 (hold16846)
on the SHIFTS bit 1 D pin, whose hold the final layout shows at 0.324 ns with
it, so it was not needed there in the end. Its reason at the global route was
not traced.

.. list-table:: The flag's path and its short path, final layout
   :header-rows: 1

   * - Figure
     - Baseline
     - This run
   * - Setup, ``stage4`` to ``cfg_weight_shift[1]``, func, slow
     - 0.735 ns, 4 delay cells (1.782 ns)
     - 1.692 ns, 1 delay cell (0.310 ns)
   * - Setup, ``stage4`` to ``cfg_weight_shift[0]``
     - 0.828 ns
     - 1.377 ns
   * - Setup, ``stage4`` to ``mom_log2_written[2]``
     - 0.722 ns (the worst path of the block)
     - 1.990 ns, no delay cell
   * - Hold, ``req_wdata[25]`` to ``cfg_weight_shift[1]``, func, fast
     - 0.307 ns
     - 0.324 ns (two cells at the launching register)
   * - Hold, ``req_wdata[18]`` to ``mom_log2_written[2]``, fast
     - 0.322 ns
     - 0.230 ns

.. code-block:: text

   Startpoint: u_core_reset.stage4$_DFF_P_
   Endpoint: u_regs.cfg_weight_shift[1]$_DFFE_PP0P_
     0.437    4.136 ^ _4625_/X (sg13g2_and3_2)
     0.488    4.624 v _4628_/Y (sg13g2_nand2_2)
     ...
     0.310    6.970 ^ hold16846/X (sg13g2_dlygate4sd2_1)
                                     1.692   slack (MET)

Delay cells over the whole design, counted by instance name on the final
databases:

.. list-table:: Hold padding, whole design
   :header-rows: 1

   * - Cells
     - Baseline
     - This run
   * - Repair's delay cells (dlygate4sd1, sd2, sd3)
     - 386 (48, 73, 265), 6,083.6 um2
     - 297 (26, 58, 213), 4,697.5 um2
   * - Crossing delay cells at the launching registers
     - none
     - 61 (19 sd1, 42 sd3), 961.6 um2
   * - All hold delay cells
     - 386, 6,083.6 um2
     - 358, 5,659.1 um2
   * - Repair's buffers (buf_1, buf_2, buf_4)
     - 308, 2,436.7 um2
     - 266, 2,099.2 um2
   * - All hold padding
     - 694 cells, 8,520.3 um2
     - 624 cells, 7,758.3 um2

The repair inserted 451 and 243 hold cells in the baseline (after the tree
and after global routing) and 373 and 190 here. The spares' joining delay
cells (27 and 24) are not counted above.

Revision tie outputs
--------------------

Before global routing the flow now places routing blockages over every
revision tie output: Metal2 and Metal3 over the unused tie's pin, and Metal3
over the strapped tie's pin, because only one Metal2 track crosses that pin
and the bit's own net takes it with its Via1. The floorplan check reads the
final DEF's wires, vias and patches of every regular and special net and
fails where a shape of any other net on Metal1, Via1, Metal2, Via2 or Metal3
shares area with a tie output pin.

The check fails the baseline's routed layout with 23 covered pins, all on
Metal3 (for example ``u_revision_bit_4.u_tiehi/L_HI: net5120 covers the tie
output on Metal3``, and bit 2's own net across the tie-lows of bits 3 to 7).
On this run's layout it reads 50 shapes of 13 nets around the pairs and
finds none over a tie output. Its failing cases are
``tests/cases/floorplan/revision_covered.def`` (another net's Metal2 wire
along the track over bit 0's tie-high) and a generated Metal3 wire over bit
3's tie-low. A tie-low's own net stacked up to Metal3 over its pin passes.

reg_clk spare flops
-------------------

In the baseline the five ``reg_clk`` spare flops arrived 0.52 to 0.60 ns at
the slow corner against 0.630 to 0.650 ns for that clock's registers, up to
0.109 ns early. The window that the joining step aims at is 0.04 ns wide,
and the small ``reg_clk`` tree offers only its root net and its full leaf
nets, so every gate sat behind a strong buffer on the root. A flop that is
still early after the joining rounds now has its joining cell swapped for
the next slower one (buf_4, buf_2, buf_1, dlygate4sd1 and on), and swapped
back if the flop then ends late. The clock check holds these flops within
0.05 ns of the earliest and latest ``reg_clk`` register, the hold
uncertainty, and the reason is stated in the specification.

.. list-table:: reg_clk at the slow corner, final layout
   :header-rows: 1

   * - Figure
     - Baseline
     - This run
   * - Registers
     - 0.630 to 0.650 ns
     - 0.626 to 0.644 ns
   * - Spare flops
     - 0.522 to 0.602 ns (0.109 ns early), outside the bound
     - 0.596 to 0.616 ns (0.030 ns early), within it
   * - Skew with derates, spares included
     - 0.179 ns
     - 0.105 ns

Of the five joining buffers three became buf_1 and one buf_2 (buf_1 made that flop 0.073 ns late at the estimate), and one stayed buf_4. The check's failing cases
are a report with a spare flop 0.108 ns early and one with no ``reg_clk``
spare flop.

Spares
------

The groups are laid afresh by the flow. The floorplan check on the final
layout reads 118 groups of 1,785 cells, of which 1,308 gates and flops for
44,461 logic cells (2.94%, at least 1.5%), each group's contents as in 1.3,
and the spare map and picture were written again by ``make handoff``
(1,785 spares in 118 groups). The reach rule fails: five cells lie farther
than 150 um from every group, the worst the clock buffer
``clkbuf_leaf_43_core_clk_root`` at 186.90 um. The others are the
``reg_clk`` root buffer and two spare joining buffers beside the ``reg_clk``
pin (159 to 168 um) and a repair buffer in the north of the west logic
(176 um). The baseline fails the same way (186.90 um, five cells). The
groups are placed before the tree and the repair, which put these cells
where no placed logic stood, and no fix was tried in this run.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 114 s
   PASS  antenna      1 of 1 items passed, 173 s
   PASS  lvs          10 of 10 items passed, 572 s
   PASS  electrical   37 of 37 items passed, 888 s
   PASS  slack        78 of 78 items passed, 890 s
   PASS  power        4 of 4 items passed, 919 s
   PASS  drc          3 of 3 items passed, 1138 s
   PASS  ir           2 of 2 items passed, 1238 s
   PASS  routing      6 of 6 items passed, 1276 s
   PASS  clocks       29 of 29 items passed, 1464 s
   PASS  gatesim      24 of 24 items passed, 1580 s
   PASS  mutants      2 of 2 items passed, 1775 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=40.033 period_ns=7.142 setup_slack_ns=0.74891 hold_slack_ns=0.029851 ...
   SIGNOFF PASS mikulov_ssc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table:: Worst slack by mode (ns)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - func
     - 0.749
     - 0.204
     - 0.030
   * - capture
     - 0.749
     - 0.204
     - 0.030
   * - mbist
     - 0.749
     - 0.204
     - 0.030
   * - shift
     - 23.007
     - 0.204
     - 0.030

The worst setup path of func, capture and mbist is now the BIST collar of
output bank 0 (``u_collar.port_capture`` to ``u_collar.fail``), with no delay cell on
it. The worst hold path is the
FIFO write data into FIFO 0's SRAM (``u_fifos.write_data[14]`` to
``A_DIN[14]``) at 0.030 ns, against 0.054 ns in 1.3 and 1.4.

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Target
     - This run
   * - Power, workload
     - at most 40.3 mW
     - 40.03 mW
   * - Power, memory BIST
     - at most 48.2 mW
     - 47.75 mW
   * - Static drop at 1.25 times the power
     - 2% per rail
     - VDD 0.378%, VSS 0.451% (BIST 0.427% and 0.512%)
   * - Current density at 1.25 times, worst share of the LEF limit
     - 60%
     - 22.3% (func, VSS Metal1), 26.0% (BIST, VDD Metal5)
   * - ``core_clk`` insertion delay, spares included
     - at most 3.0 ns
     - 1.739 to 2.252 ns
   * - ``core_clk`` skew, spares included
     - at most 0.6 ns (0.575 ns with derates)
     - 0.513 ns (0.679 ns with derates, over)
   * - Scan chains
     - within 5%
     - 1,267 or 1,268 flops in each of the eight, shift passes
   * - DRC, antenna, shorts
     - clean
     - sign-off drc, antenna and routing pass, router 0 violations

Own checks: the four-state start-up check passes (629 samples, none
unknown), the scan shift through all eight chains passes, current density
passes at both workloads, the routed netlist is proved equal to the RTL
(EQUIVALENT, exit 0), and the path-class margins were written. The clock
check fails on the skew with derates and the floorplan check on the spare
reach, both below. ``--record`` wrote the figures to ``runs/signoff.csv``.

What failed and what was not run
--------------------------------

* The own clock check fails the skew with derates: 0.679 ns against 0.575
  ns (baseline 0.698 ns). Plain skew is 0.513 ns and insertion 1.739 to
  2.252 ns. The latest sinks are registers behind the FIFO 0 and FIFO 1
  read-side gates (2.18 to 2.25 ns against 2.14 ns at the 99th percentile)
  and the earliest the SRAM clock pins of FIFO 4 and 6 (1.576 ns early
  arrival). At the clock tree stage the same figure was 0.536 ns, so the
  growth comes with the routed clock wires of those branches. One trial of
  the router's own tree repair on the routed database gave 0.639 ns on
  unscaled parasitics and was not taken further.
* The spare reach rule fails as above.
* The run for release 1.5 with ``signoff run --release``, the kit's whole
  DRC deck and ``make compare-views`` against 1.4's views were not run.
* The thread count of the baseline (eight) differs from this run's (four),
  so part of each before-and-after difference is the placement's own draw.
