004 Scan chains start and end on core_clk flops
===============================================

The early sign-off run on the placement of run 002 failed one check:

.. code-block:: text

   FAIL  constrained  30 of 33 items passed
           fail crossings/func: core_clk to reg_clk: no bound on the paths to u_axi.req_wdata[7]$_DFFE_PP0P_/SCD

Chain 4 began with the 89 ``reg_clk`` flops, so its first scan input was
fed straight from ``scan_in[4]``, whose budget is on ``core_clk`` and which
the functional modes cut with a false path. That leaves a core_clk to
reg_clk crossing with no bound. A chain that ended on a ``reg_clk`` flop
would do the same at its scan output.

The stitching now places the ``reg_clk`` flops as one block between two
``core_clk`` flops, at the place in the chain where the block sits closest
on the curve, and the lockup latch follows the block. The floorplan check
traces every chain element's clock to its port and now fails a chain that
starts or ends on another clock than ``core_clk``, or comes back to
``core_clk`` without a lockup latch. On the DEF of run 002 it reports:

.. code-block:: text

   FAIL scan: chain 4 starts on u_axi.req_wdata\[7\]$_DFFE_PP0P_, clocked by reg_clk, not core_clk

Same netlist and floorplan as run 002, ``make pnr-report pnr-grid
pnr-check``, then ``signoff run signoff/mikulov_ssc.toml --early`` on the
placed DEF:

.. code-block:: text

   PASS  constrained  33 of 33 items passed
   SIGNOFF PARTIAL mikulov_ssc (not signed off): 4 passed; not applicable: placement

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 004
   * - Early sign-off, constrained
     - 30 of 33
     - 33 of 33
   * - Setup worst slack, slow corner (ns)
     - 0.20
     - 0.41 (FIFO 3 read into its DOUT capture)
   * - Hold worst slack before the tree (ns)
     - -0.65
     - -0.63 (SRAM data inputs)
   * - Trial global route, tracks over the adjusted capacity
     - 6
     - 0
   * - Static drop VDD / VSS
     - 0.64% / 0.63%
     - 0.69% / 0.63%
   * - Utilization
     - 55.9%
     - 55.9%

Placement density by region: west logic region 40.3%, channel N 45.5%,
channel S 46.1%, central band 41.1%, output channel 55.4%, street beside the
stacks 20.5%. The chains hold 1,262 or 1,263 flops each, and the lockup
latch ``scan_lockup_4_0`` follows the ``reg_clk`` block in chain 4. The
picture in ``runs/placement.png`` is of this run.

The small differences in slack, drop and route between runs 002 and 004
come from the new placement that the changed chain connections lead to. The
open points of run 002 stand.
