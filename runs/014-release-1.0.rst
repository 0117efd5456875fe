014 Release 1.0
===============

This run is ``make signoff`` on a fresh clone at commit 916ce01 with an empty
build folder, followed on the same build by ``signoff run --release`` and the
kit's whole DRC deck. ``make signoff`` took 30.6 minutes: synthesis, the
layout, the hand-off views with their supply report and model comparison, the
whole sign-off run with ``--record``, the project's own checks, the
equivalence proof of the routed netlist and the table of path classes. The
layout is byte for byte that of runs 011 and 012 (same DEF), since nothing
that the layout reads has changed since.

Sign-off
--------

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed, 555 s
   PASS  ir           2 of 2 items passed, 606 s
   PASS  gatesim      24 of 24 items passed, 688 s
   PASS  mutants      2 of 2 items passed, 769 s
           note: survivor 22 (all): rtl/context_file.sv:222: u_context.g_antenna[5].stored_subcarrier_phase is never reset
   SIGNOFF PASS mikulov_ssc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone had no locked copy beside it, so lock was not applicable there, and
``--record`` writes the figures rather than comparing them. The release run
below ran both. Coverage is 99.3% of lines and 97.8% of branches, and the
default mutant draw catches 29 of 30 (control 20 of 20).

Release bars
------------

``signoff run signoff/mikulov_ssc.toml --release -j 6`` on the same build
passed every check, with the locked limits compared and the figures held to
``runs/signoff.csv`` as this run wrote it:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 204 s
   PASS  slack        78 of 78 items passed, 368 s
   PASS  lvs          10 of 10 items passed, 554 s
   PASS  gatesim      24 of 24 items passed, 825 s
   PASS  drc          3 of 3 items passed, 901 s
   PASS  mutants      2 of 2 items passed, 927 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mikulov_ssc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals read 2,190 ksym/s (at least 2,100) and a die of 3,691,088 um2 (at
most 3,691,089). Setup slack is 0.719 ns (capture, slow), 0.824 ns in func and
mbist, and hold 0.050 ns (fast). Nothing is pending.

Whole DRC deck
--------------

``signoff run signoff/mikulov_ssc_fulldeck.toml --only drc -j 8`` ran the
kit's main deck and its extra rules on the released GDS in 29 minutes, beside
the release run, and found no marker, as in run 012:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1744 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

   deck        ran 862 KLayout rules; markers in build/signoff/fulldeck/drc

Density is left to the chip, after its fill.

Own checks
----------

.. code-block:: text

   XCHECK 629 samples, 0 unknown, sym_valid high 22, rvalid high 2, bvalid high 2, CONTROL read 0000ff01
   CLOCK CHECK PASSED     (insertion 2.070 ns, skew 0.417 ns, 0.575 ns with derates)
   FLOORPLAN CHECK PASSED (utilization 0.548, 8 chains of 1,262 or 1,263 flops)
   SCANSHIFT PASSED       (8 chains, 10,099 flops, 0 failed)
   EM CHECK PASSED        (worst 33.3% of the LEF limit, 37.2% in the BIST run)
   Verdict: EQUIVALENT    (routed netlist against the RTL)

A second clean clone, at commit c3449d1, ran ``make handoff`` alone from an
empty build folder in 11.3 minutes, synthesis included. Its models, abstract,
pin order, supply report and model comparison are byte for byte those of this
run.

The hand-off supply report gives a worst drop of 0.683% at 1.25 times the BIST
run's power, and every model of the hand-off agrees with the flat layout to
0.004 ns (*Mikulov-SSC integration notes*, *Hand-off views*).

Testbench and mutant draws
--------------------------

The testbench now checks the output stream by a property that does not
depend on the back end's latency: indices rise without repeats, every result
is a weighted sum of the enabled antennas' own words for its index, and every
word of the model's files that no result holds is counted in LATE_COUNT or
LOST_COUNT. A new set in the ``lag`` run keeps antenna 0 254 symbols ahead
under pressure. The FIFO arrival-filter mutant (``!arriving[a]`` stuck at 1,
drawn by seed 2) fails there:

.. code-block:: text

   the results stop at index 035e, short of 0381 where the fifo files end
   2775 words up to index 0381 are in no result, but LATE_COUNT is 2723 and LOST_COUNT 0

The draws were run with ``--only bench,mutants`` on the same sources:

.. list-table::
   :header-rows: 1

   * - Draw
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Survivors
   * - default
     - 29
     - 20
     - a context's subcarrier phase never reset
   * - ``--seed 2``
     - 27 (3 proved equivalent)
     - 19
     - subcarrier phase and early arm never reset, ``output_buffer.taken``
       never reset, a write enable of output bank 1 stuck at 1
   * - ``--seed 3``
     - 26
     - 17
     - ``s5_early`` and ``q_cosine`` never reset, ``cfg_run`` stuck at 1 in
       ``running``, ``s7_restart`` stuck at 1, a FIFO's ``request`` stuck at
       1, two BIST collar faults

Each survivor was read in the RTL and none changes an output: the start-up
sweep writes the context fields before any valid read, the extra writes land
on the word under the write pointer, which holds no unread word, the pipeline
registers are reloaded every cycle, and the collar faults only change what a
march writes and compares on fault-free macros. The seed-3 draw is at its bar,
as it was in run 011. The new set exposes the arrival-filter fault in FIFO 3
alone, where its antennas in step meet, and a fault of the same kind in
another FIFO would need a set of its own.

Where the margin goes
---------------------

``make margins`` times every path class in each mode, setup at the slow corner
and hold at the fast corner, on the final database with the sign-off run's
parasitics and the mode's constraints, each mode and corner in a session of
its own. Its register and input figures agree with the sign-off reports to
within 0.013 ns (worst setup 0.7319 against 0.7192 ns, worst hold 0.0503
against 0.0502 ns). At the outputs the sign-off reports give up to 0.12 ns
more setup slack (``sym_valid``: 2.367 against 2.243 ns), a difference that we
have not traced, so the table below holds the lower figure.

What limits the worst path of each class in func mode:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup (slow)
     - Hold (fast)
   * - west inputs
     - the 3.2 ns budget and a hold delay cell (0.63 ns) on ``smp_i``
     - the hold repair's margin on ``smp_slot``, at 0.09 ns
   * - east inputs
     - ``sym_ready`` into the output skid buffer's select, 12 cells
     - a short path into ``sym_valid``
   * - outputs
     - clock to output of the output register and one buffer
     - the same two cells, early
   * - core registers
     - the engine's loop filter (``head`` to ``subcarrier_proportional``),
       38 cells of adders and multiplexers
     - the scan chain link between clock-gated context branches (run 013)
   * - reg_clk and crossings
     - hold delay cells on the crossing; the ``reg_clk`` registers are clocked
       1.5 ns ahead of the ``core_clk`` ones
     - the same delay cells, early
   * - resets
     - ``core_rst_n`` to the clears in capture mode (0.719 ns at sign-off):
       a one-period bound over a net with some 20 repair buffers
     - no hold check on the ports; the synchronizer's own links at 0.168 ns
   * - SRAM read
     - the SRAMs' read access (5.6 ns at slow), with their 0.29 ns clock lead
     - the SRAMs' clock to output
   * - SRAM write and read enables
     - the alignment's decision into ``B_MEN`` (22 cells)
     - the SRAMs' hold times of 0.31 to 0.36 ns on their inputs
   * - context loop
     - a clock gate's enable
     - the scan chain link above

The tables below are written by ``scripts/margins.py`` from this run.

.. list-table:: func mode: setup at the slow corner, hold at the fast corner (ns)
   :header-rows: 1

   * - Class
     - Setup slack
     - Setup path
     - Hold slack
     - Hold path
   * - west inputs
     - 2.451
     - ``smp_i[1]`` to ``u_input.sample_i[1]$_DFF_PP0_``
     - 0.090
     - ``smp_slot[0]`` to ``u_input.sample_tag[0]$_DFF_PP0_``
   * - east inputs
     - 1.023
     - ``sym_ready`` to ``u_output.skid[10]$_DFFE_PP_``
     - 0.146
     - ``sym_ready`` to ``u_output.sym_valid$_DFFE_PP0P_``
   * - east outputs
     - 2.243
     - ``u_output.sym_valid$_DFFE_PP0P_`` to ``sym_valid``
     - 0.147
     - ``u_output.sym_index[9]$_DFFE_PP0P_`` to ``sym_index[9]``
   * - north inputs
     - 5.649
     - ``s_axi_wvalid`` to ``u_axi.req_wdata[27]$_DFFE_PP0P_``
     - 0.108
     - ``s_axi_rready`` to ``u_axi.s_axi_rvalid$_DFFE_PP0P_``
   * - north outputs
     - 7.626
     - ``u_axi.s_axi_rdata[22]$_DFFE_PP0P_`` to ``s_axi_rdata[22]``
     - 0.143
     - ``u_axi.s_axi_bresp[0]$_DFFE_PP0P_`` to ``s_axi_bresp[0]``
   * - south inputs
     - no timed path
     - 
     - no timed path
     - 
   * - south outputs
     - no timed path
     - 
     - no timed path
     - 
   * - resets
     - 5.943
     - ``core_rst_n`` to ``u_core_reset.stage1$_DFF_P_``
     - no timed path
     - 
   * - core registers
     - 0.823
     - ``u_engine.head[2]$_DFFE_PP0P_`` to ``u_engine.subcarrier_proportional[6]$_DFFE_PP0P_``
     - 0.050
     - ``u_context.g_antenna[2].stored_carrier_integ[14]$_DFF_PP0_`` to ``u_context.g_antenna[7].stored_carrier_integ[14]$_DFF_PP0_``
   * - reg registers
     - 9.042
     - ``u_axi.req_wstrb[0]$_DFFE_PP0P_`` to ``u_axi.req_wstrb[0]$_DFFE_PP0P_``
     - 0.168
     - ``u_reg_reset.stage4$_DFF_P_`` to ``u_axi.waiting$_DFFE_PP0P_``
   * - reg to core
     - 1.610
     - ``u_axi.req_addr[5]$_DFFE_PP0P_`` to ``u_regs.cfg_subcarrier_nominal[13]$_DFFE_PP0P_``
     - 0.171
     - ``u_axi.req_wdata[10]$_DFFE_PP0P_`` to ``u_regs.ant_enable[2]$_DFFE_PP1P_``
   * - core to reg
     - 1.928
     - ``u_core_reset.stage4$_DFF_P_`` to ``u_axi.req_wdata[27]$_DFFE_PP0P_``
     - 0.777
     - ``u_core_reset.stage4$_DFF_P_`` to ``u_axi.req_wdata[20]$_DFFE_PP0P_``
   * - reset tree
     - 0.848
     - ``u_core_reset.stage4$_DFF_P_`` to ``u_regs.overrun_count[32]$_DFFE_PP0P_``
     - 0.168
     - ``u_reg_reset.stage4$_DFF_P_`` to ``u_axi.waiting$_DFFE_PP0P_``
   * - sram read
     - 0.837
     - ``u_fifos.g_fifo[6].u_ram.u_macro`` to ``u_fifos.g_fifo[6].u_ram.b_read_data[0]$_DFF_P_``
     - 1.608
     - ``u_fifos.g_fifo[4].u_ram.u_macro`` to ``u_fifos.g_fifo[4].u_ram.b_read_data[20]$_DFF_P_``
   * - sram write
     - 2.958
     - ``u_mbist.bist_hold$_DFF_PP0_`` to ``u_fifos.g_fifo[6].u_ram.u_macro``
     - 0.082
     - ``u_combiner.result_index[9]$_DFF_P_`` to ``u_output.g_bank[0].u_ram.u_macro``
   * - fifo read enables
     - 1.266
     - ``u_fifos.g_fifo[4].count[3]$_DFF_PP0_`` to ``u_fifos.g_fifo[6].u_ram.u_macro``
     - 0.093
     - ``u_fifos.g_fifo[4].read_pointer[2]$_DFFE_PP0P_`` to ``u_fifos.g_fifo[4].u_ram.u_macro``
   * - output read enables
     - 3.359
     - ``u_regs.cfg_run$_DFFE_PP0P_`` to ``u_output.g_bank[0].u_ram.u_macro``
     - 0.138
     - ``u_output.read_pointer[8]$_DFFE_PP0P_`` to ``u_output.g_bank[0].u_ram.u_macro``
   * - context loop
     - 2.925
     - ``u_context.g_antenna[4].stored_done_toggle$_DFF_PP0_`` to ``u_context.g_antenna[2].u_dump_gate.u_cell``
     - 0.050
     - ``u_context.g_antenna[2].stored_carrier_integ[14]$_DFF_PP0_`` to ``u_context.g_antenna[7].stored_carrier_integ[14]$_DFF_PP0_``

.. list-table:: shift mode: setup at the slow corner, hold at the fast corner (ns)
   :header-rows: 1

   * - Class
     - Setup slack
     - Setup path
     - Hold slack
     - Hold path
   * - west inputs
     - no timed path
     - 
     - no timed path
     - 
   * - east inputs
     - no timed path
     - 
     - no timed path
     - 
   * - east outputs
     - no timed path
     - 
     - no timed path
     - 
   * - north inputs
     - no timed path
     - 
     - no timed path
     - 
   * - north outputs
     - no timed path
     - 
     - no timed path
     - 
   * - south inputs
     - 38.649
     - ``scan_in[6]`` to ``u_context.g_antenna[0].stored_held_sum_sq[24]$_DFF_PP0_``
     - 0.054
     - ``scan_in[2]`` to ``u_context.g_antenna[6].stored_transition_hold[16]$_DFF_PP0_``
   * - south outputs
     - 38.187
     - ``u_combiner.pair_sum[1][9]$_DFF_P_`` to ``scan_out[6]``
     - 0.125
     - ``u_context.g_antenna[5].stored_sum_sq[16]$_DFF_PP0_`` to ``scan_out[0]``
   * - resets
     - 43.590
     - ``core_rst_n`` to ``u_regs.overrun_count[32]$_DFFE_PP0P_``
     - no timed path
     - 
   * - core registers
     - 43.681
     - ``u_engine.head[2]$_DFFE_PP0P_`` to ``u_engine.subcarrier_proportional[6]$_DFFE_PP0P_``
     - 0.050
     - ``u_context.g_antenna[2].stored_carrier_integ[14]$_DFF_PP0_`` to ``u_context.g_antenna[7].stored_carrier_integ[14]$_DFF_PP0_``
   * - reg registers
     - 44.758
     - ``u_axi.req_wstrb[0]$_DFFE_PP0P_`` to ``u_axi.req_wstrb[0]$_DFFE_PP0P_``
     - 0.168
     - ``u_reg_reset.stage4$_DFF_P_`` to ``u_axi.waiting$_DFFE_PP0P_``
   * - reg to core
     - 44.468
     - ``u_axi.req_addr[5]$_DFFE_PP0P_`` to ``u_regs.cfg_subcarrier_nominal[13]$_DFFE_PP0P_``
     - 0.171
     - ``u_axi.req_wdata[10]$_DFFE_PP0P_`` to ``u_regs.ant_enable[2]$_DFFE_PP1P_``
   * - core to reg
     - 45.389
     - ``u_regs.rsp_toggle$_DFFE_PP0P_`` to ``u_axi.s_axi_rdata[25]$_DFFE_PP0P_``
     - 0.777
     - ``u_core_reset.stage4$_DFF_P_`` to ``u_axi.req_wdata[20]$_DFFE_PP0P_``
   * - reset tree
     - 47.433
     - ``u_core_reset.stage4$_DFF_P_`` to ``u_axi.req_wdata[20]$_DFFE_PP0P_``
     - 0.168
     - ``u_reg_reset.stage4$_DFF_P_`` to ``u_axi.waiting$_DFFE_PP0P_``
   * - sram read
     - 43.694
     - ``u_fifos.g_fifo[6].u_ram.u_macro`` to ``u_fifos.g_fifo[6].u_ram.b_read_data[0]$_DFF_P_``
     - 1.608
     - ``u_fifos.g_fifo[4].u_ram.u_macro`` to ``u_fifos.g_fifo[4].u_ram.b_read_data[20]$_DFF_P_``
   * - sram write
     - 45.816
     - ``u_mbist.bist_hold$_DFF_PP0_`` to ``u_fifos.g_fifo[6].u_ram.u_macro``
     - 0.082
     - ``u_combiner.result_index[9]$_DFF_P_`` to ``u_output.g_bank[0].u_ram.u_macro``
   * - fifo read enables
     - 44.124
     - ``u_fifos.g_fifo[4].count[3]$_DFF_PP0_`` to ``u_fifos.g_fifo[6].u_ram.u_macro``
     - 0.093
     - ``u_fifos.g_fifo[4].read_pointer[2]$_DFFE_PP0P_`` to ``u_fifos.g_fifo[4].u_ram.u_macro``
   * - output read enables
     - 46.217
     - ``u_regs.cfg_run$_DFFE_PP0P_`` to ``u_output.g_bank[0].u_ram.u_macro``
     - 0.139
     - ``u_output.read_pointer[8]$_DFFE_PP0P_`` to ``u_output.g_bank[0].u_ram.u_macro``
   * - context loop
     - 45.783
     - ``u_context.g_antenna[4].stored_done_toggle$_DFF_PP0_`` to ``u_context.g_antenna[2].u_dump_gate.u_cell``
     - 0.050
     - ``u_context.g_antenna[2].stored_carrier_integ[14]$_DFF_PP0_`` to ``u_context.g_antenna[7].stored_carrier_integ[14]$_DFF_PP0_``

.. list-table:: capture mode: setup at the slow corner, hold at the fast corner (ns)
   :header-rows: 1

   * - Class
     - Setup slack
     - Setup path
     - Hold slack
     - Hold path
   * - west inputs
     - 2.451
     - ``smp_i[1]`` to ``u_input.sample_i[1]$_DFF_PP0_``
     - 0.090
     - ``smp_slot[0]`` to ``u_input.sample_tag[0]$_DFF_PP0_``
   * - east inputs
     - 1.023
     - ``sym_ready`` to ``u_output.skid[10]$_DFFE_PP_``
     - 0.146
     - ``sym_ready`` to ``u_output.sym_valid$_DFFE_PP0P_``
   * - east outputs
     - 2.243
     - ``u_output.sym_valid$_DFFE_PP0P_`` to ``sym_valid``
     - 0.147
     - ``u_output.sym_index[9]$_DFFE_PP0P_`` to ``sym_index[9]``
   * - north inputs
     - 5.649
     - ``s_axi_wvalid`` to ``u_axi.req_wdata[27]$_DFFE_PP0P_``
     - 0.108
     - ``s_axi_rready`` to ``u_axi.s_axi_rvalid$_DFFE_PP0P_``
   * - north outputs
     - 7.626
     - ``u_axi.s_axi_rdata[22]$_DFFE_PP0P_`` to ``s_axi_rdata[22]``
     - 0.143
     - ``u_axi.s_axi_bresp[0]$_DFFE_PP0P_`` to ``s_axi_bresp[0]``
   * - south inputs
     - no timed path
     - 
     - no timed path
     - 
   * - south outputs
     - no timed path
     - 
     - no timed path
     - 
   * - resets
     - 0.732
     - ``core_rst_n`` to ``u_regs.overrun_count[32]$_DFFE_PP0P_``
     - no timed path
     - 
   * - core registers
     - 0.823
     - ``u_engine.head[2]$_DFFE_PP0P_`` to ``u_engine.subcarrier_proportional[6]$_DFFE_PP0P_``
     - 0.050
     - ``u_context.g_antenna[2].stored_carrier_integ[14]$_DFF_PP0_`` to ``u_context.g_antenna[7].stored_carrier_integ[14]$_DFF_PP0_``
   * - reg registers
     - 9.042
     - ``u_axi.req_wstrb[0]$_DFFE_PP0P_`` to ``u_axi.req_wstrb[0]$_DFFE_PP0P_``
     - 0.168
     - ``u_reg_reset.stage4$_DFF_P_`` to ``u_axi.waiting$_DFFE_PP0P_``
   * - reg to core
     - 1.610
     - ``u_axi.req_addr[5]$_DFFE_PP0P_`` to ``u_regs.cfg_subcarrier_nominal[13]$_DFFE_PP0P_``
     - 0.171
     - ``u_axi.req_wdata[10]$_DFFE_PP0P_`` to ``u_regs.ant_enable[2]$_DFFE_PP1P_``
   * - core to reg
     - 2.531
     - ``u_regs.rsp_toggle$_DFFE_PP0P_`` to ``u_axi.s_axi_rdata[25]$_DFFE_PP0P_``
     - 0.777
     - ``u_core_reset.stage4$_DFF_P_`` to ``u_axi.req_wdata[20]$_DFFE_PP0P_``
   * - reset tree
     - 4.575
     - ``u_core_reset.stage4$_DFF_P_`` to ``u_axi.req_wdata[20]$_DFFE_PP0P_``
     - 0.168
     - ``u_reg_reset.stage4$_DFF_P_`` to ``u_axi.waiting$_DFFE_PP0P_``
   * - sram read
     - 0.837
     - ``u_fifos.g_fifo[6].u_ram.u_macro`` to ``u_fifos.g_fifo[6].u_ram.b_read_data[0]$_DFF_P_``
     - 1.608
     - ``u_fifos.g_fifo[4].u_ram.u_macro`` to ``u_fifos.g_fifo[4].u_ram.b_read_data[20]$_DFF_P_``
   * - sram write
     - 2.958
     - ``u_mbist.bist_hold$_DFF_PP0_`` to ``u_fifos.g_fifo[6].u_ram.u_macro``
     - 0.082
     - ``u_combiner.result_index[9]$_DFF_P_`` to ``u_output.g_bank[0].u_ram.u_macro``
   * - fifo read enables
     - 1.266
     - ``u_fifos.g_fifo[4].count[3]$_DFF_PP0_`` to ``u_fifos.g_fifo[6].u_ram.u_macro``
     - 0.093
     - ``u_fifos.g_fifo[4].read_pointer[2]$_DFFE_PP0P_`` to ``u_fifos.g_fifo[4].u_ram.u_macro``
   * - output read enables
     - 3.359
     - ``u_regs.cfg_run$_DFFE_PP0P_`` to ``u_output.g_bank[0].u_ram.u_macro``
     - 0.138
     - ``u_output.read_pointer[8]$_DFFE_PP0P_`` to ``u_output.g_bank[0].u_ram.u_macro``
   * - context loop
     - 2.925
     - ``u_context.g_antenna[4].stored_done_toggle$_DFF_PP0_`` to ``u_context.g_antenna[2].u_dump_gate.u_cell``
     - 0.050
     - ``u_context.g_antenna[2].stored_carrier_integ[14]$_DFF_PP0_`` to ``u_context.g_antenna[7].stored_carrier_integ[14]$_DFF_PP0_``

.. list-table:: mbist mode: setup at the slow corner, hold at the fast corner (ns)
   :header-rows: 1

   * - Class
     - Setup slack
     - Setup path
     - Hold slack
     - Hold path
   * - west inputs
     - 2.451
     - ``smp_i[1]`` to ``u_input.sample_i[1]$_DFF_PP0_``
     - 0.090
     - ``smp_slot[0]`` to ``u_input.sample_tag[0]$_DFF_PP0_``
   * - east inputs
     - 1.023
     - ``sym_ready`` to ``u_output.skid[10]$_DFFE_PP_``
     - 0.146
     - ``sym_ready`` to ``u_output.sym_valid$_DFFE_PP0P_``
   * - east outputs
     - 2.243
     - ``u_output.sym_valid$_DFFE_PP0P_`` to ``sym_valid``
     - 0.147
     - ``u_output.sym_index[9]$_DFFE_PP0P_`` to ``sym_index[9]``
   * - north inputs
     - 5.649
     - ``s_axi_wvalid`` to ``u_axi.req_wdata[27]$_DFFE_PP0P_``
     - 0.108
     - ``s_axi_rready`` to ``u_axi.s_axi_rvalid$_DFFE_PP0P_``
   * - north outputs
     - 7.626
     - ``u_axi.s_axi_rdata[22]$_DFFE_PP0P_`` to ``s_axi_rdata[22]``
     - 0.143
     - ``u_axi.s_axi_bresp[0]$_DFFE_PP0P_`` to ``s_axi_bresp[0]``
   * - south inputs
     - 2.150
     - ``bist_en`` to ``u_mbist.bist_hold$_DFF_PP0_``
     - 0.190
     - ``bist_en`` to ``u_mbist.bist_request$_DFF_PP0_``
   * - south outputs
     - 2.127
     - ``u_mbist.bist_fail$_DFFE_PP0P_`` to ``bist_fail``
     - 0.258
     - ``u_mbist.bist_done$_DFFE_PP0P_`` to ``bist_done``
   * - resets
     - 5.943
     - ``core_rst_n`` to ``u_core_reset.stage1$_DFF_P_``
     - no timed path
     - 
   * - core registers
     - 0.823
     - ``u_engine.head[2]$_DFFE_PP0P_`` to ``u_engine.subcarrier_proportional[6]$_DFFE_PP0P_``
     - 0.050
     - ``u_context.g_antenna[2].stored_carrier_integ[14]$_DFF_PP0_`` to ``u_context.g_antenna[7].stored_carrier_integ[14]$_DFF_PP0_``
   * - reg registers
     - 9.042
     - ``u_axi.req_wstrb[0]$_DFFE_PP0P_`` to ``u_axi.req_wstrb[0]$_DFFE_PP0P_``
     - 0.168
     - ``u_reg_reset.stage4$_DFF_P_`` to ``u_axi.waiting$_DFFE_PP0P_``
   * - reg to core
     - 1.610
     - ``u_axi.req_addr[5]$_DFFE_PP0P_`` to ``u_regs.cfg_subcarrier_nominal[13]$_DFFE_PP0P_``
     - 0.171
     - ``u_axi.req_wdata[10]$_DFFE_PP0P_`` to ``u_regs.ant_enable[2]$_DFFE_PP1P_``
   * - core to reg
     - 1.928
     - ``u_core_reset.stage4$_DFF_P_`` to ``u_axi.req_wdata[27]$_DFFE_PP0P_``
     - 0.777
     - ``u_core_reset.stage4$_DFF_P_`` to ``u_axi.req_wdata[20]$_DFFE_PP0P_``
   * - reset tree
     - 0.848
     - ``u_core_reset.stage4$_DFF_P_`` to ``u_regs.overrun_count[32]$_DFFE_PP0P_``
     - 0.168
     - ``u_reg_reset.stage4$_DFF_P_`` to ``u_axi.waiting$_DFFE_PP0P_``
   * - sram read
     - 0.837
     - ``u_fifos.g_fifo[6].u_ram.u_macro`` to ``u_fifos.g_fifo[6].u_ram.b_read_data[0]$_DFF_P_``
     - 1.608
     - ``u_fifos.g_fifo[4].u_ram.u_macro`` to ``u_fifos.g_fifo[4].u_ram.b_read_data[20]$_DFF_P_``
   * - sram write
     - 2.958
     - ``u_mbist.bist_hold$_DFF_PP0_`` to ``u_fifos.g_fifo[6].u_ram.u_macro``
     - 0.082
     - ``u_combiner.result_index[9]$_DFF_P_`` to ``u_output.g_bank[0].u_ram.u_macro``
   * - fifo read enables
     - 1.266
     - ``u_fifos.g_fifo[4].count[3]$_DFF_PP0_`` to ``u_fifos.g_fifo[6].u_ram.u_macro``
     - 0.093
     - ``u_fifos.g_fifo[4].read_pointer[2]$_DFFE_PP0P_`` to ``u_fifos.g_fifo[4].u_ram.u_macro``
   * - output read enables
     - 3.359
     - ``u_regs.cfg_run$_DFFE_PP0P_`` to ``u_output.g_bank[0].u_ram.u_macro``
     - 0.138
     - ``u_output.read_pointer[8]$_DFFE_PP0P_`` to ``u_output.g_bank[0].u_ram.u_macro``
   * - context loop
     - 2.925
     - ``u_context.g_antenna[4].stored_done_toggle$_DFF_PP0_`` to ``u_context.g_antenna[2].u_dump_gate.u_cell``
     - 0.050
     - ``u_context.g_antenna[2].stored_carrier_integ[14]$_DFF_PP0_`` to ``u_context.g_antenna[7].stored_carrier_integ[14]$_DFF_PP0_``

Thinnest margins
----------------

Hold at the fast corner (0.050 ns) is set by scan chain links between
context flops of different clock-gated branches, whose capture branch arrives
0.16 ns after the launch branch, and by the wires of the detailed route, which
take up to 0.05 ns of the 0.1 ns that the flow repairs to. Skew with derates
(0.575 ns against 0.6 ns) is set by the macro lead of 0.25 ns that the SRAM
read paths need, the registers' own spread of 0.17 ns, and the derates on a
2.07 ns insertion delay. Run 013 tried a wider hold repair margin and a smaller
lead, and neither widened one margin without narrowing the other. A chain
order that keeps each link within one gated branch would widen the hold
margin, and a shorter tree would widen the skew margin. Both change the
layout's structure and were left for a later release.
