030 Placed-timing survey at 6.25 ns
===================================

The faster speed grade runs ``core_clk`` at 160 MHz (6.25 ns) and ``reg_clk``
at 80 MHz (12.5 ns). This survey measures what stands between release 1.5's
design and that period, with the RTL, the 140 MHz constraints and the flow's
settings left as they are. We synthesized the RTL against constraints at
6.25 ns and laid the netlist out three times, with the global placer's seeds
1, 2 and 3 (variants ``survey1`` to ``survey3``; seed 1 is the placer's
default and the draw of the release builds), through placement, the clock
tree, the repair after it and global route. Detailed route was not run. Every
figure below is at the slow corner (1.08 V, 125 C) on global-route
parasitics, with the limits' uncertainty (0.21 ns setup, 0.05 ns hold), 5%
OCV derates and the port budgets in nanoseconds (samples 3.2 ns,
``sym_*`` 3.6 ns, AXI 5.7 ns, BIST 3.2 and 3.5 ns). The survey's margin is
5% of the period, 0.313 ns.

``make survey`` repeats the whole run: synthesis into ``build/survey/synth``
(``flow/survey/flow.sdc``), the three draws, the worst path of each class in
each mode (``flow/survey/paths.tcl``, tables ``survey_MODE.tsv`` and full
reports ``survey_MODE.rpt`` in each variant's reports folder) and the class
table over the draws (``flow/survey/classes.py``, ``build/survey/classes.txt``).
Synthesis took 12 s and each draw about a minute and a half to global route on four threads. Draw 1
ran alone and was read before draws 2 and 3 ran side by side.

Synthesis and layout
--------------------

Synthesis at 6.25 ns estimated the period met with 0.03 ns to spare (0.06 ns
at 7.142 ns for 1.5):

.. code-block:: text

   [FLOW-040] 38083 cells, 10148 of them registers, area 1717790.4; the clock of 6.25 ns is
   met with 0.03 ns to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

The netlist has 26,205 logic cells against 1.5's 25,458 (the loop engine
takes 427 of the 747 more) and 0.8% more cell area. In the layout the repair
added 9,091 to 9,418 cells against 7,824 in 1.5's layout at the same stage,
so the placed design is 2.2% larger.
The survey's netlist also keeps bit 0 of every antenna's held sum of squares
(``stored_held_sum_sq[0]``, 8 flops) that 1.5's synthesis does without, so
its register list differs from 1.5's. The equivalence proof and the sign-off
register comparison were not run on it.

.. list-table:: Per draw, for runs.csv (flow constraints, slow corner for setup, fast for hold)
   :header-rows: 1

   * - Draw
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Worst setup (ns)
     - Hold (ns)
     - Overflow
     - Cell area (um2)
     - Cells
   * - survey1 (seed 1)
     - global route
     - 0.000
     - 0.00
     - 0.092
     - 0.100
     - 0
     - 1,044,367
     - 51,912
   * - survey2 (seed 2)
     - global route
     - 0.000
     - 0.00
     - 0.157
     - 0.101
     - 1
     - 1,047,246
     - 52,573
   * - survey3 (seed 3)
     - global route
     - 0.000
     - 0.00
     - 0.157
     - 0.102
     - 0
     - 1,042,790
     - 52,211
   * - 1.5 at 7.142 ns, same count
     - global route
     - 0.000
     - 0.00
     - -
     - -
     - -
     - 1,021,609
     - 49,739

The cell count is every instance but the macros, spare, tie and tap cells
included. No endpoint misses at 6.25 ns in any draw. Utilization is 58% on
1.5's outline, and in draw 1 the router's tightest area is at 97% of what
detailed routing can fill.

Path classes
------------

A path belongs to the first class in ``paths.tcl`` whose instance-name
prefix matches its start or end. Port A of every macro is read only by the
BIST collar, so port A reads are their own class. Slacks are the worst of
func, capture and mbist in each draw. "Below" is the number of endpoints
under 0.313 ns in the worst draw.

.. list-table:: Setup slack by class at 6.25 ns (ns)
   :header-rows: 1

   * - Class
     - Draw 1
     - Draw 2
     - Draw 3
     - Spread
     - Below
     - Worst path (draw, mode)
     - Largest stages (ns)
   * - SRAM reads, FIFOs (worst FIFO 3)
     - 0.092
     - 0.262
     - 0.157
     - 0.170
     - 22 (FIFO 3)
     - FIFO 3 ``B_DOUT[13]`` to ``b_read_data[13]`` (1, func)
     - macro access 5.593, ``buf_8`` 0.158
   * - SRAM reads, BIST port A
     - 0.144
     - 0.157
     - 0.192
     - 0.048
     - 145
     - OUT 1 ``A_DOUT[20]`` to ``a_read_data[20]`` (1, func)
     - macro access 5.605, two inverters 0.071 and 0.059
   * - AXI slave and register file
     - 0.178
     - 0.178
     - 0.256
     - 0.078
     - 6
     - ``u_regs.rsp_toggle`` to ``u_regs.ant_enable[0]`` (1, func)
     - clock to output 0.769, two hold delay cells 0.640 and 0.598, ``nand2b_1`` 0.495
   * - FIFO controllers
     - 0.185
     - 0.260
     - 0.349
     - 0.164
     - 4
     - ``u_fifos.incoming_antenna[1]`` to ``g_fifo[5].count[8]`` (1, func)
     - clock to output 0.428, ``and3_2`` 0.308, ``inv_1`` 0.295; 28 stages
   * - Reset flags
     - 0.587
     - 0.191
     - 0.782
     - 0.591
     - 9
     - ``core_rst_n`` to ``u_regs.cfg_loop_gains[6]`` (2, capture)
     - hold delay cells 0.839, 0.661, 0.623 and 0.351; 12 buffers from the port, 1.25 in all
   * - NCO and mixer
     - 0.195
     - 0.371
     - 0.504
     - 0.309
     - 6
     - ``u_pipeline.s2_sample_q[5]`` to ``u_mixer.q_sine[20]`` (1, func)
     - clock to output 0.469, ``buf_1`` 0.300, ``a21o_1`` 0.287; 28 stages
   * - Loop engine
     - 0.235
     - 0.213
     - 0.214
     - 0.022
     - 39
     - ``u_engine.head[1]`` to ``subcarrier_integral[11]`` (2, func)
     - clock to output 0.385, ``inv_1`` 0.254, ``a21o_1`` 0.248; 35 stages
   * - SRAM reads, output buffer
     - 0.308
     - 0.281
     - 0.246
     - 0.062
     - 32
     - OUT 0 ``B_DOUT[8]`` to ``b_read_data[8]`` (3, func)
     - macro access 5.581
   * - SNR estimator
     - 0.265
     - 0.543
     - 0.485
     - 0.278
     - 1
     - ``u_snr.mean[5]`` to ``u_snr.mean_squared[25]`` (1, func)
     - clock to output 0.489, ``a221oi_1`` 0.375; 26 stages
   * - ``sym_ready``
     - 0.392
     - 0.289
     - 0.392
     - 0.103
     - 4
     - ``sym_ready`` to ``u_output.skid[53]`` (2, func)
     - ``or2_2`` 0.271, two inverters 0.264 and 0.248; 8 stages
   * - Integrate and dump
     - 0.620
     - 0.500
     - 0.637
     - 0.137
     - 0
     - ``u_pipeline.s5_antenna[1]`` to ``s6_index[15]`` (2, func)
     - clock to output 0.334, ``nor2b_1`` 0.288
   * - Alignment and combiner
     - 0.558
     - 0.613
     - 0.639
     - 0.081
     - 0
     - ``u_combiner.pair_sum[1][0]`` to ``u_combiner.sum[17]`` (1, func)
     - clock to output 0.619, ``a21oi_1`` 0.251
   * - BIST logic
     - 0.992
     - 0.611
     - 0.868
     - 0.381
     - 0
     - FIFO 2 collar ``port_capture`` to ``fail`` (2, func)
     - ``or3_1`` 0.708, ``inv_1`` 0.454
   * - Subcarrier arms
     - 0.631
     - 0.729
     - 0.664
     - 0.098
     - 0
     - ``u_mixer.mixed_i[1]`` to ``s5_prompt_i[19]`` (1, func)
     - clock to output 0.514, ``xnor2_1`` 0.461
   * - Context file read-modify-write
     - 0.883
     - 0.915
     - 1.033
     - 0.150
     - 0
     - ``s7_soft_square[0]`` to ``g_antenna[3].stored_sum_sq[20]`` (1, func)
     - clock to output 0.411, ``nand2b_1`` 0.408
   * - Output buffer logic
     - 0.970
     - 4.077
     - 1.954
     - 3.107
     - 0
     - ``u_output.taken`` to ``u_output.stored[9]`` (1, func)
     - clock to output 0.568, ``inv_1`` 0.406
   * - Symbol outputs
     - 1.310
     - 1.507
     - 1.503
     - 0.197
     - 0
     - ``u_output.sym_valid`` to ``sym_valid`` (1, func)
     - clock to output 0.570, output buffer 0.280
   * - Sample input
     - 1.558
     - 1.589
     - 1.563
     - 0.031
     - 0
     - ``u_axi.req_addr[10]`` to ``u_input.settle_count[2]`` (1, func)
     - ``nor3_1`` 0.753, two hold delay cells 0.706 and 0.668
   * - SRAM writes, FIFOs (worst FIFO 0)
     - 3.492
     - 2.731
     - 3.397
     - 0.761
     - 0
     - ``u_fifos.write_data[5]`` to FIFO 0 ``A_DIN[5]`` (2, func)
     - four repair inverters 0.70 to 0.83
   * - SRAM writes, output buffer
     - 4.780
     - 4.767
     - 4.791
     - 0.024
     - 0
     - ``u_output.write_pointer[5]`` to OUT 1 ``A_ADDR[5]`` (2, func)
     - hold delay cell 0.660

The SRAM reads of each FIFO, worst over the three draws (ns): FIFO 0 0.278,
FIFO 1 0.233, FIFO 2 0.296, FIFO 3 0.092, FIFO 4 0.257, FIFO 5 0.121,
FIFO 6 0.255, FIFO 7 0.300. The read enables and addresses into the macros
(``B_MEN``, ``B_REN``, ``B_ADDR``) have 0.407 to 0.908 ns, and the FIFO writes
2.731 to 3.796 ns. The scan lockup paths that the func mode times on the
scan inputs have 4.252 ns, and no class comes near the margin in shift at
50 ns (worst 23.002 ns, the lockup latch to ``u_align.read_index[10]``).

Ten classes, with the FIFOs' reads counted once, fall below 0.313 ns in some
draw (17 in the table of ``classes.py``, which lists each FIFO apart). None
misses. The spread between draws is small for paths whose
length is logic depth (loop engine 0.022 ns, sample input 0.031 ns) and
large where a far-side flop or the hold repair decides (reset flags 0.591 ns,
NCO and mixer 0.309 ns, output buffer 3.1 ns).

The same three SDCs timed on 1.5's own global-route database, which was
synthesized and repaired for 7.142 ns, give a worst of -0.020 ns (loop
engine) and 19 of the script's classes below the margin, so synthesis and repair at the new
period win back about 0.1 to 0.3 ns on the logic classes.

Causes
~~~~~~

SRAM reads. The macro's access at the slow corner is 5.56 to 5.61 ns and the
capture flop's setup 0.32 to 0.34 ns. With the 0.21 ns uncertainty that
leaves about 0.1 ns of the period, and the macro lead (0.169 to 0.213 ns on
the mean register) and the reconvergence credit (about 0.1 ns) make up the
rest. A capture
flop beside its pin gets 0.25 to 0.32 ns. One on the far side of the macro
(FIFO 3 bit 13 in draw 1, behind a ``buf_8`` of 0.158 ns and 85 fF, as in run
021) gets 0.09 ns. From the report:

.. code-block:: text

   1.964    1.964   clock network delay (propagated)
   5.593    7.558 ^ u_fifos.g_fifo[3].u_ram.u_macro/B_DOUT[13] (RM_IHPSG13_2P_256x32_c2_bm_bist)
   0.158    7.715 ^ max_cap12578/X (sg13g2_buf_8)
   0.027    7.742 ^ u_fifos.g_fifo[3].u_ram.b_read_data[13]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   2.028    8.278   clock network delay (propagated)
  -0.336    7.835   library setup time
   0.092    slack (MET)

Logic classes. The loop engine's ``head`` register still selects the
context for all three loops (35 stages, as run 021 found). The mixer's
multiply, the FIFO count update and the SNR estimator's square are 26 to 28
stages each. All of them also lose 0.09 to 0.26 ns because the launching
flop's clock arrives later than the capturing flop's (for example 2.121
against 1.905 ns on the mixer path).

Hold cells on setup paths. The register file's response toggle into
ANT_ENABLE carries 1.24 ns of hold delay cells, and the reset bypass in
capture mode carries 2.47 ns on the same shared logic into the register
file's configuration that run 024 traced, plus 1.25 ns in the 12 buffers that carry
``core_rst_n`` from the west edge to the register file in the east column.

``sym_ready``. Its 3.6 ns budget is absolute, so every picosecond taken off the
period comes off the path. On 1.5's layout the worst ``sym_ready`` path has
1.194 ns at 7.142 ns and 0.302 ns at 6.25 ns, exactly the 0.892 ns
difference, and the survey's draws give 0.289 to 0.392 ns. That is 0.024 ns
short of the margin in its worst draw, not the 0.18 ns that run 024's
0.716 ns would suggest. Run 024's figure is 1.3's and was not remeasured
here.

Fixes for the classes below the margin
--------------------------------------

Costs are estimates. Flops are priced at 2.7 uW each, the mean register
power of 1.5's workload run (24.05 mW over 10,148 registers) scaled to
160 MHz. Cells are counted from the netlist's structures, not synthesized.

.. list-table::
   :header-rows: 1

   * - Class
     - (a) physical only
     - (b) retiming, ports unchanged
     - (c) latency or protocol at a port
   * - SRAM reads (FIFOs, output buffer, BIST port A)
     - Place the 640 read capture flops along their macro's DOUT edge (a
       region per macro): 0 cells, far side 0.09 to near side 0.25 ns or
       more. Raise the macro lead by up to 0.09 ns: the read enables have
       0.407 ns, so more lead needs (b) on them. The skew bound limits the
       lead to about 0.16 ns more in the draws seen.
     - Register each macro's read enable and address one cycle ahead from
       the state that already predicts them (about 10 flops a macro, 100
       flops, 0.27 mW), which frees the enables' slack for the lead. Whether
       every FIFO's next address is known a cycle ahead was not checked.
     - A two-cycle read (capture at the second edge after the read) takes
       the 5.6 ns access off the single cycle. The FIFO head refill and the
       output buffer's prefetch then take one cycle more, and the first
       ``sym_valid`` after an empty buffer comes a cycle later. BIST compares
       one cycle later (about 4 flops a collar). About 40 flops and 0.1 mW.
   * - AXI slave and register file
     - Put the hold padding on the short branch of the response toggle's
       logic: 1.24 ns back, no new cells.
     - A copy of ``rsp_toggle`` beside the ANT_ENABLE logic (1 flop).
     - -
   * - FIFO controllers
     - Useful skew on ``count`` (0.09 ns lost to skew), sizing.
     - Register the incoming antenna one-hot one stage earlier in the
       pipeline's S8 (8 flops, 8 decoders, 0.02 mW).
     - -
   * - Reset flags (capture)
     - Hold padding on the short branch (2.47 ns of delay cells on the
       path), a buffer tree on ``core_rst_n`` in place of 12 chained
       buffers from the port.
     - The going-down flag from a flop of its own beside the register file
       (run 024's suggestion, 1 or 2 flops).
     - -
   * - NCO and mixer
     - Useful skew (0.22 ns lost), compact placement of the mixer (spread
       0.309 ns between draws).
     - Move the partial-product sum between S3 and S4 (about 44 flops,
       0.12 mW, some 150 cells).
     - -
   * - Loop engine
     - Compact placement (spread is only 0.022 ns, so little to win),
       useful skew (0.18 ns lost).
     - A copy of ``head`` per loop (6 flops) and one register stage inside
       the six-cycle update, which keeps the write at T+5 (about 70 flops,
       0.19 mW, some 300 cells).
     - -
   * - SNR estimator
     - Useful skew (0.15 ns lost), placement (spread 0.278 ns).
     - Split the square of ``mean`` over two of its phases (about 26 flops,
       0.07 mW). That its phase sequence has the free cycle was not checked.
     - -
   * - ``sym_ready``
     - Clock the skid and valid flops 0.1 ns later (0.16 ns lost against
       the mean arrival), port buffer sized up.
     - Precompute the skid's next state for ready high and low, with
       ``sym_ready`` as the last select only (about 100 ``mux2`` and 12
       buffers, no flops, 0.05 mW).
     - Register ``sym_ready`` before use: the interface would state one
       cycle between ready and the next transfer, and the skid grows by one
       word (about 33 flops, 0.09 mW).

Every fix here is untried. A fix of kind (a) must be judged over several
draws, as run 021 showed. The held bench's cycle-exact checks decide
whether a fix of kind (b) is really (b), and none was run.

Clock tree
----------

From each draw's global-route timing report (the flow's clock figures,
``5_1_grt_timing_slow.rpt``):

.. list-table:: core_clk at the slow corner (ns)
   :header-rows: 1

   * - Draw
     - Insertion (registers)
     - Macros
     - Skew, all sinks
     - Skew with derates
     - Macro lead on the mean register
   * - survey1
     - 1.617 to 2.297
     - 1.881 to 1.969
     - 0.680
     - 0.834
     - 0.169
   * - survey2
     - 1.862 to 2.323
     - 1.883 to 1.955
     - 0.462
     - 0.639
     - 0.213
   * - survey3
     - 1.748 to 2.170
     - 1.774 to 1.888
     - 0.421
     - 0.588
     - 0.180
   * - 1.5, final layout
     - 1.742 to 2.274
     - 1.753 to 1.893
     - 0.532
     - 0.698
     - 0.232

Insertion stays under the 3.0 ns target. Draw 1's skew of 0.680 ns exceeds
the 0.6 ns target because a few registers are early (the 1st percentile is
2.032 ns against the minimum of 1.617 ns). With derates every draw exceeds the
0.575 ns bound of releases 1.2 to 1.4. ``reg_clk`` has 0.586 to 0.682 ns of
insertion and 0.096 ns of skew in draw 1.

Power
-----

This is an estimate, scaled by frequency and not timed. 1.5's layout took
39.99 mW at the workload (sign-off power of the main build at 7.142 ns, 28.73
mW internal, 11.20 mW switching, 0.07 mW leakage). At the same activity per
cycle the dynamic part scales by 7.142/6.25 = 1.143:

.. list-table:: Workload power (mW)
   :header-rows: 1

   * - Group
     - 1.5 at 7.142 ns
     - Estimate at 6.25 ns
   * - registers
     - 24.05
     - 27.47
   * - clock tree buffers
     - 8.57
     - 9.79
   * - logic and repair buffers
     - 6.80
     - 7.76 to 9.31
   * - clock gates
     - 0.45
     - 0.51
   * - macros
     - 0.14
     - 0.16
   * - total
     - 39.99
     - 45.7 to 47.2

The upper figure charges the logic group 20% more for the survey's 16 to 20%
more repair cells. The clock tree has as many buffers as 1.5's (2,135 to
2,259 against 2,155). The per-antenna symbol rate rises in proportion, so
energy per symbol stays about the same, but 1.4's power goal of 40.3 mW
cannot hold at 160 MHz.

Conclusion
----------

Without any fix the draws reach 6.25 ns with 0.092 to 0.157 ns of slack, so
the highest core clock with 5% margin is (6.25 - 0.092) / 0.95 = 6.48 ns
(154 MHz) in the worst draw.

With fixes of kinds (a) and (b) the SRAM read remains, because its access
is a fixed 5.6 ns. A capture flop at its pin has 0.255 ns at 6.25 ns in the
worst draw, so it needs (6.25 - 0.255) / 0.95 = 6.31 ns with today's lead.
With the lead raised by about 0.15 ns, which the skew bound and the
retimed read enables would allow, it needs (6.25 - 0.255 - 0.15) / 0.95 =
6.15 ns. The logic classes would no longer limit once retimed, but we did
not measure by how much. The reachable period with (a) and (b) is therefore
about 6.15 to 6.3 ns (159 to 163 MHz), and 6.25 ns with 5% margin holds
only if the read capture placement and the extra lead both work in every
draw.

Kind (c) removes the SRAM floor with a two-cycle read. The next limits
measured here are the port budgets, which do not scale: the symbol outputs
(1.310 ns at 6.25 ns) need 5.2 ns, and ``sym_ready`` registered before use
would leave only the register's own setup behind its 3.6 ns. No
figure below 6.0 ns is claimed, because the retimed logic was not measured.

Not done
--------

Two figures come from one-off timer queries on the same databases that
``make survey`` does not repeat: the read enables' and write inputs' slack
at the macro pins, and ``sym_ready`` on 1.5's layout at 7.142 ns. The first
path tables stopped on the script's own check that its slack agrees with
the path report (the timer's property is in ns, not seconds), and the
tables above come from the mended script.

* Detailed route, extraction, sign-off timing and hold at sign-off were not
  run. How far setup moves from global-route estimates to the extracted
  layout was not measured for this design.
* Hold was taken from the flow's own report (0.100 to 0.102 ns at the fast
  corner with the flow's margin of 0.1 ns) and not traced by class.
* No fix was built or timed, and no bench was run on any fix.
* Power is scaled, not computed from activity on the survey's layout.
* Only three draws were taken. The output buffer's spread of 3.1 ns shows
  that three draws do not bound a class.
* Draw 2 ends global route with one track of overflow.
* Run 024's ``sym_ready`` figure of 0.716 ns was not remeasured on 1.3.
* For a few minutes the timer's path tables of draw 1 (one thread) ran
  beside draws 2 and 3 (four threads each), one core over the survey's
  budget of eight.
* A path goes to the first class whose prefix matches either end, so a
  crossing from the AXI slave into the sample input counts as sample input
  (its worst path), and the FIFO read classes also hold the read enables
  and addresses into the macros.
* ``tests/survey`` is not yet among the test folders that continuous
  integration runs.
