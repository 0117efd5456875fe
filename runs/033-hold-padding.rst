033 Hold padding of release 1.5 against run 029
===============================================

Run 031 found that the hold padding grew from run 029's layout (18a0adf) to
1.5's, and traced only the crossings' share of it. Here every hold cell of both
final layouts is classed by the endpoints it serves, with ``make hold-cells``
(``flow/hold_cells.tcl``, 6dce306), at the fast corner on each layout's final
fast parasitics and ``constraints/func.sdc``. A cell counts in the class of its
worst hold path through its output, and lists the other classes it serves. For
each class the script also gives the medians over its endpoints of the launch
and capture clock arrivals, the hold check (library hold time and
uncertainty), the path's own data delay without the padding, and the slack less
that padding.

Run 029's layout was rebuilt on a clean clone of 18a0adf (``make synth`` and
``make pnr-final``, eight flow threads) and matches its record. The crossing
step padded 40, 20 and 1 launching pins (61 cells), the repair inserted 373 and
190 hold cells, the repair's delay cells are 297 (26, 58 and 213), its buffers
266, and ``signoff run --only slack`` gives ``setup_slack_ns=0.74891
hold_slack_ns=0.029851`` as run 029 did. Release 1.5's layout is run 032's
clean build of 655ae9a. It carries 523 hold delay cells (8,209 um2), not the
515 (8,092 um2) of run 031, which counted the working-tree build of b48bacf,
before the crossing step moved its cells to the short paths' load pins
(5b6beba).

.. list-table:: Hold cells by class, final layouts, fast corner, func mode (delay cells as dlygate4sd1, sd2 and sd3, buffers with their area in um2)
   :header-rows: 1

   * - Class
     - Run 029 delay cells
     - Run 029 area (um2)
     - 1.5 delay cells
     - 1.5 area (um2)
     - Buffers, run 029 and 1.5
   * - ``reg_clk`` to ``core_clk``, ``u_axi.req_wdata``
     - 58 (6, 5, 47)
     - 927.2
     - 81 (23, 1, 57)
     - 1,279.3
     - 5 (36.3), 1 (7.3)
   * - ``reg_clk`` to ``core_clk``, ``u_axi.req_addr``
     - 10 (2, 4, 4)
     - 152.4
     - 23 (14, 1, 8)
     - 348.4
     - 8 (65.3), 1 (7.3)
   * - ``reg_clk`` to ``core_clk``, ``u_axi.req_wstrb``
     - 9 (2, 1, 6)
     - 141.5
     - 10 (2, 0, 8)
     - 159.7
     - 0, 1 (7.3)
   * - ``reg_clk`` to ``core_clk``, ``u_axi.req_write``
     - 3 (1, 0, 2)
     - 47.2
     - 3 (1, 0, 2)
     - 47.2
     - 1 (7.3), 0
   * - ``reg_clk`` to ``core_clk``, ``u_axi.req_toggle``
     - 3 (2, 0, 1)
     - 45.4
     - 2 (0, 0, 2)
     - 32.7
     - 0, 0
   * - ``reg_clk`` to ``core_clk``, ``u_reg_reset.stage2`` to ``stage4``
     - 5 (2, 0, 3)
     - 78.0
     - 6 (1, 0, 5)
     - 96.2
     - 0, 0
   * - ``core_clk`` to ``reg_clk``
     - none
     -
     - none
     -
     - 0, 0
   * - SRAM address inputs
     - 84 (1, 11, 72)
     - 1,350.0
     - 113 (8, 8, 97)
     - 1,816.3
     - 39 (308.5), 75 (551.7)
   * - SRAM write data inputs
     - 32 (2, 1, 29)
     - 517.1
     - 46 (4, 11, 31)
     - 724.0
     - 33 (246.8), 70 (529.9)
   * - SRAM enables
     - none
     -
     - none
     -
     - 0, 4 (30.8)
   * - SRAM BIST inputs (``*_BIST_*``)
     - 109 (10, 12, 87)
     - 1,740.1
     - 158 (14, 18, 126)
     - 2,522.2
     - 75 (624.2), 90 (700.5)
   * - Scan shift (flop or lockup latch to the next scan input, ``scan_in``)
     - 11 (7, 1, 3)
     - 165.1
     - 7 (4, 1, 2)
     - 105.3
     - 2 (14.5), 5 (36.3)
   * - ``core_clk``, ``u_regs``
     - 10 (6, 3, 1)
     - 147.0
     - 49 (43, 4, 2)
     - 715.1
     - 92 (716.9), 66 (539.0)
   * - ``core_clk``, ``u_combiner``, ``u_fifos``, ``u_pipeline``
     - none
     -
     - 1 (1, 0, 0)
     - 14.5
     - 10 (72.6), 15 (108.9)
   * - Inputs ``smp_i``, ``smp_q``, ``smp_slot``, ``sym_ready``
     - 24 (4, 20, 0)
     - 348.5
     - 24 (11, 13, 0)
     - 348.5
     - 1 (7.3), 5 (36.3)
   * - Outputs ``sym_data``, ``sym_index``
     - none
     -
     - none
     -
     - 0, 8 (58.1)
   * - All hold padding
     - 358 (45, 58, 255)
     - 5,659.7
     - 523 (126, 57, 340)
     - 8,209.4
     - 266 (2,099.7 um2), 341 (2,613.4 um2)
   * - Not counted: spare clock joining cells
     - 23 (0, 16, 7)
     - 346.6
     - 28 (5, 19, 4)
     - 413.8
     - 0, 0
   * - Not counted: delay cells of the setup repair
     - 1 (0, 0, 1)
     - 16.3
     - 15 (1, 0, 14)
     - 243.1
     - 0, 0

The crossing step's own cells are 61 and 93 of the crossing rows. In run 029
six of them had their worst path on their launching register's own
``reg_clk`` scan path, and they are counted under scan shift. The whole-net
insertion of 18a0adf put 67 cells of the crossing rows on such ``reg_clk``
loads as well (scan paths and ``u_axi`` logic), against 9 in 1.5. In 1.5
three crossing cells sit on the lockup latch ``scan_lockup_0_0`` into
``u_align.read_index[4]``, a scan path from ``reg_clk`` into ``core_clk``. Of
the ``u_regs`` cells 67 and 69 also carry crossings, and 21 and 48 of output
bank 0's write data cells also feed bank 1, which takes the same data. The
repair's buffers are 200, 57 and 9 buf_1, buf_2 and buf_4 in run 029, and 289,
44 and 8 in 1.5.

Cause
-----

Of the 165 extra delay cells, 92 sit on SRAM inputs, 37 on the crossings and
39 at ``u_regs`` registers, and scan shift has four fewer. The first two
follow the clock change of run 031. At the fast corner the SRAM clock pins now
end later while the registers that launch into them moved less, so the
macros' lead on their neighbours halved. On the padded SRAM endpoints the
capture less the launch arrival went from -0.026 to +0.027 ns at the address
inputs (-0.029 to +0.013 ns at the BIST inputs, -0.014 to +0.069 ns at write
data), and the slack without the padding from -0.095 to -0.153 ns (BIST -0.091
to -0.127 ns). The hold check stays at 0.30 to 0.36 ns, and the paths' own data
delay changed little (0.185 to 0.213 ns at the address inputs). Run 031's
count of 89 against 87 SRAM delay cells was made another way, and by the
endpoints they serve the smaller lead did add here.

For the crossings the ``core_clk`` registers end about 0.04 ns later and the
``reg_clk`` registers about 0.035 ns earlier, so on the padded crossings the
capture less the launch arrival grew from 0.597 to 0.672 ns (``req_wdata``,
the other groups alike). The paths' own data delay grew too (0.355 to 0.454 ns
on ``req_wdata``), partly through six delay cells that the setup repair put on
them under its own names, and that offsets part of the need. On the placement
estimate at the clock tree stage, where the crossing step works, the capture
less the launch arrival grew from 0.643 to 0.740 ns, and the step padded 47,
35 and 11 launching pins in its three rounds against 40, 20 and 1. The
``req_addr`` crossings into the read response (``rsp_rdata``) took 15 of its
cells against one. In both layouts the padding overshoots on the final layout.
The repair after global routing adds its own cells to the same paths (on
``req_wdata`` the padding goes from 0.476 ns at the tree to 0.615 ns final),
and 80 of the 93 crossing cells leave their path above the 0.1 ns margin
without their own delay (31 of 61 in run 029). How much of the step's growth
comes from 5b6beba rather than from the clocks was not separated.

The ``u_regs`` cells sit at the D pins of the configuration and count
registers. Their worst path is mostly the register's own enable loop, at 0.34
and 0.36 ns median slack, with the crossings through the same pins higher
still. The repair after global routing put them there (the class is empty at
the clock tree stage). On its own global-route estimate, right after that
repair, every one of them leaves its path above the margin without its own
delay, at the fast corner in both layouts and at the slow corner in 1.5's. We
could not reproduce the need that the repair saw. The growth in this class is
mostly the cell it chose, dlygate4sd1 where run 029 has buf_1 (102 cells in
all against 115).

.. code-block:: text

   run 029, 6_final_timing_fast.rpt
   core_clk at fast: 10189 register and 40 macro clock pins
     registers: min 0.715, 1% 0.809, median 0.843, 99% 0.885, max 0.898, mean 0.844 ns
     macros: min 0.715, max 0.783, mean 0.754 ns
     macro lead on the 1286 registers at macro pins: 0.106 ns (least 0.014)
   reg_clk at fast: 94 register and 0 macro clock pins
     registers: min 0.228, 1% 0.228, median 0.269, 99% 0.270, max 0.270, mean 0.267 ns

   1.5 (run 032's build), 6_final_timing_fast.rpt
   core_clk at fast: 10194 register and 40 macro clock pins
     registers: min 0.814, 1% 0.859, median 0.882, 99% 0.924, max 0.943, mean 0.883 ns
     macros: min 0.821, max 0.861, mean 0.840 ns
     macro lead on the 1286 registers at macro pins: 0.057 ns (least -0.002)
   reg_clk at fast: 94 register and 0 macro clock pins
     registers: min 0.229, 1% 0.229, median 0.234, 99% 0.251, max 0.251, mean 0.234 ns

   1.5, worst padded path into output bank 1's address (paths.rpt of make hold-cells)
     0.000    0.786 ^ u_output.write_pointer[1]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
     ...
     0.241    1.220 ^ hold15662/X (sg13g2_dlygate4sd3_1)
     0.056    1.276 ^ hold15926/X (sg13g2_buf_1)
     ...
     0.000    0.861 ^ u_output.g_bank[1].u_ram.u_macro/A_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
     ...
     0.313    1.173   library hold time
                      0.104   slack (MET)

   run 029, the same class
     0.000    0.766 ^ u_output.read_pointer[6]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
     ...
     0.240    1.148 ^ hold15533/X (sg13g2_dlygate4sd3_1)
     ...
     0.000    0.743 ^ u_output.g_bank[1].u_ram.u_macro/B_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
     ...
     0.333    1.079   library hold time
                      0.132   slack (MET)

.. list-table:: SRAM input delay cells by macro
   :header-rows: 1

   * - Macro
     - Run 029
     - 1.5
   * - FIFO 0 to 3
     - 28, 27, 12, 17
     - 32, 46, 32, 23
   * - FIFO 4 to 7
     - 11, 10, 26, 29
     - 16, 15, 26, 28
   * - Output bank 0, 1
     - 35, 30
     - 57, 42
   * - All
     - 225 (3,607.3 um2)
     - 317 (5,062.6 um2)

What was not checked
--------------------

The need that the repair after global routing saw at the ``u_regs`` D pins,
and on the crossings that it padded beyond the crossing step, was not found.
The crossing step of 18a0adf was not tried on 1.5's tree, so its change and
the clock change are not told apart. The classes come from func at the fast
corner. The shift mode, run on both layouts, gives the same counts on the SRAM
inputs, the request crossings and ``u_regs``. It leaves the functional inputs
and outputs untimed, times the two ``scan_in`` cells that func leaves
untimed, and moves the reset synchronizer's cells to scan paths or untimed
ones. The slow corner was read
only on 1.5's layout, where every class's median slack is larger than at the
fast corner. Both layouts were also read at the clock tree and global route
stages, on the estimates that their repairs saw. Run 029's record gives 24
spare joining delay cells where the rebuilt layout has 23. The script's
tables and logs stay in ``build/hold_cells`` and are not kept. Sign-off was
run only for its slack check, on the rebuilt layout of run 029.
