038 Timing closure at 6.25 ns, class by class
=============================================

This run takes run 030's classes from the survey of 1.5's design at 6.25 ns
to release 2.0's layout. The read capture's own trials are in run 035. The
RTL fixes were each judged at global route over the survey's three draws in
a clone of their own, against the baseline survey of ab4ba3b and 771b9c0
(``build/survey/classes-baseline.txt``), and the whole design then went
through five full builds of the release draw (placement seed 1), each
signed off for ``slack,clocks,power,electrical`` with its classes taken on
sign-off's layout and parasitics (``make survey-extracted``).

Fixes by class
--------------

.. list-table::
   :header-rows: 1

   * - Class
     - Cause
     - Fix (kind)
   * - SRAM reads (FIFOs, output buffer, BIST port A)
     - far capture flops behind repair buffers, a capture clock up to
       0.19 ns ahead of its macro's
     - capture flops FIRM under their pins, one gate a byte lane, macro lead
       0.30 ns, lanes held within the latest register (a, run 035)
   * - Loop engine
     - ``head`` through the queue's 8:1 multiplexer, the snapshot
       multiplexer and two negations in the pop cycle
     - a register holding ``queue[head]`` with an assertion, the subcarrier
       sign by operand swap, the carrier and symbol negations as a carry bit
       taken in phase 1 (b, 7 flops)
   * - NCO and mixer
     - 24-bit phase sums as ripple chains, the mixer's products in one stage
     - phase sums in two halves over S2 and S3, products split in two parts
       summed in S4, the drop test before the increment (b, 51 flops)
   * - FIFO controllers
     - the late accept into a 9-bit carry chain before ``count``
     - count, count + 1 or count - 1 chosen by accept and pop, the full flag
       as two compares chosen by the arrival (b, no flop)
   * - SNR estimator
     - the 13 by 13 square of ``mean`` in one phase
     - three partial products in phase 1, summed in phase 2, with an
       assertion (b, 13 flops)
   * - ``sym_ready``
     - ``sym_ready`` reached 132 flops through ``take``
     - a four-word output ring behind one-hot pointers: 21 flops, no data
       word; the ring is proved equal to 1.5's output stage (b, 20 flops)
   * - Register file response toggle
     - the response toggle and the crossing requests share the write decode,
       whose hold padding sits on core setup paths
     - a copy of the response toggle for the decode (b, 1 flop); the hold
       cells at ``u_regs`` D pins remain (below)
   * - Reset flags
     - (not below the margin in any 2.0 build)
     - none
   * - BIST compare (new)
     - ``port_capture`` into 32 muxes, then the reduction of lanes spread
       along the 700 um edge: 0.019 to 0.040 ns
     - the port picks a reduced result, then the lanes reduce into
       registers of their own and compare a cycle later (c inside the
       collar: BIST takes 10,248 cycles, inside the bench's window)
   * - Context clock gate enables (new)
     - a weak cell on a long wire into a gate's enable, 1.5 ns at sign-off
       against the estimate's fraction of it (0.104 ns)
     - slews held to 0.6 ns in the flow's repairs (a)

Every RTL change passes the held testbench's 12 runs, the unit benches and
the equivalence proof of its synthesized netlist. No multicycle path or other
exception inside ``core_clk`` was added.

Classes before and after
------------------------

Worst setup slack of each class (ns). "Baseline" is the worst of three draws
at global route on 1.5's design with 2.0's constraints. "Final, GR" is the
worst of three draws of the release's RTL and flow (``make survey
SURVEY_NAME=final``). "Final, sign-off" is the release draw on sign-off's
layout and extracted parasitics (build of 0a010cd's settings, run 039
repeats it).

.. list-table::
   :header-rows: 1

   * - Class
     - Baseline
     - Final, GR (draws 1, 2, 3)
     - Final, sign-off
   * - SRAM reads, BIST port A
     - -0.028
     - 0.296, 0.234, 0.268
     - 0.343
   * - SRAM reads, FIFOs (worst FIFO)
     - -0.037
     - 0.313, 0.268, 0.295
     - 0.355
   * - SRAM reads, output buffer
     - 0.171
     - 0.363, 0.240, 0.273
     - 0.383
   * - SRAM read enables and addresses
     - (in the reads)
     - 0.832, 0.754, 0.784
     - 0.652
   * - Loop engine
     - 0.035
     - 0.672, 0.618, 0.645
     - 0.643
   * - NCO and mixer
     - 0.243
     - 0.678, 0.595, 0.585
     - 0.788
   * - FIFO controllers
     - 0.165
     - 0.568, 0.562, 0.529
     - 0.601
   * - SNR estimator
     - 0.375
     - 0.840, 0.927, 0.941
     - 0.830
   * - ``sym_ready``
     - 0.411
     - 0.753, 0.730, 0.461
     - 0.755
   * - AXI slave and register file
     - 0.578
     - 0.663, 0.717, 0.712
     - 0.583
   * - Reset flags
     - 0.727
     - 0.976, 0.353, 0.841
     - 0.842
   * - BIST logic
     - 0.519
     - 1.218, 0.945, 0.871
     - 1.103
   * - Alignment and combiner
     - 0.250
     - 0.599, 0.616, 0.574
     - 0.595
   * - Context file read-modify-write
     - 0.677
     - 0.920, 1.017, 0.850
     - 0.843

The logic classes clear 0.313 ns in every draw. The reads do in the release
draw at sign-off but not in draws 2 and 3 at global route, where they read
0.23 to 0.31 ns; in the draws signed off so far the global route read 0.03
to 0.08 ns below sign-off on the reads, so draws 2 and 3 are about at the
margin. Only draw 1 was built through sign-off.

Full builds
-----------

.. list-table:: Release draw, make pnr-final, then sign-off's slack, clocks and power
   :header-rows: 1

   * - Build
     - Change
     - Setup (ns)
     - Hold (ns)
     - Skew, with derates (ns)
     - Power, BIST (mW)
   * - base
     - capture lanes, lead 0.25, lag 0.35, repair margin 0.35
     - 0.035 (loop engine)
     - 0.022
     - 0.441, 0.623
     - 47.75, 56.53
   * - rc1
     - loop engine, SNR, mixer, FIFO, collar port select; lead 0.23,
       lanes 0.08 ns past the latest register
     - -0.377 (collar)
     - -
     - 0.598, 0.778
     - -
   * - rc2
     - lead 0.30, lanes within the latest register, scan_en's setup into
       reg_clk registers left out of the flow
     - 0.019 (collar)
     - 0.047
     - 0.487, 0.666
     - 47.00, 55.85
   * - rc3
     - output ring, response toggle copy, collar lane registers
     - 0.104 (context gate enable)
     - 0.058
     - 0.500, 0.682
     - 47.98, 57.04
   * - rc4
     - slews at most 0.6 ns in the repairs
     - 0.343
     - 0.029
     - 0.489, 0.673
     - 48.78, 57.93

The skew figures are the flow's final clock report; sign-off's clocks check
passed in every build.

Power
-----

``make power-breakdown`` on the first build (base) against 1.5's run 034
build, 7.142 ns scaled by 1.143: the clock tree 9.56 mW in 1.5 against
12.00 mW (scaled 10.92), 59 more ``buf_4`` and 64 more ``buf_8`` for the 80
lane gates along the macro edges and the larger lead; the pipeline 17.45
against 20.60 mW (scaled 19.94), the mixer's new flops; repair buffers 2.07
against 2.62 mW. In all about 1.85 mW over 1.5 scaled. Attempts to recover
it:

1. The flow's own power recovery after global route (``RECOVER_POWER=30``,
   variant ``pwr``) stopped the global route stage: ``[ERROR STA-0103]
   there are several scenes: name one with -scene`` in the stock helper.
2. A repair margin of 0.25 ns in place of 0.35 ns (variant ``pm``): 47.87 mW
   and setup 0.267 ns, against 47.98 mW for the same RTL at 0.35 ns.
3. A slew bound of 1.0 ns in place of 0.6 ns (variant ``t10``): 47.67 mW,
   and setup 0.259 ns, under the margin.

The workload goal of 46.1 mW and the BIST goal of 55.1 mW stay missed
(pending rows in ``signoff/pending``). What limits them is the clock tree
and the flops of the every-cycle pipeline, which at 160 MS/s takes a sample
every cycle, so its 2,135 flops cannot be gated. Between two builds of the
same settings in different sessions the figure moved by about 1 mW, so
differences below that are not read as gains.

Skew with derates
-----------------

The bound of 0.6 ns with derates was missed in every build that met the
reads: the earliest sinks are the macros' clock pins, set by the lead, and
the latest the lanes or the latest registers. Trials: lead 0.30 ns alone
(run 035, ``lane1``: 0.652 ns), lanes hung on the macro's own branch with
lead 0.15 ns (``walk``, ``walkb``: 0.87 and 0.76 ns at global route), lead
0.25 ns with delay cells (base: 0.623 ns, reads 0.266 ns), lanes allowed past
the latest register (rc1: 0.778 ns). The skew without derates meets 0.6 ns
(0.489 ns).

Hold padding
------------

``make hold-cells`` at the fast corner in func, on 1.5's layout (run 034's
build of 655ae9a) and on rc4's:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.5 delay cells (all cells)
     - 2.0 delay cells (all cells)
     - 2.0 surplus on the final layout
   * - SRAM inputs
     - 317 (556)
     - 268 (433)
     - 63
   * - ``reg_clk`` to ``core_clk`` crossings
     - 136 (139)
     - 153 (163)
     - 160
   * - ``u_regs`` D pins
     - 49 (115)
     - 210 (255)
     - 255
   * - other
     - 64 (97)
     - 59 (103)
     - 32
   * - total
     - 566 (907), 8,866 um2
     - 690 (954), 10,641 um2
     - 510

The hold buffers take 0.049 mW of the workload's power (0.030 mW in 1.5). The
larger lead takes 49 delay cells off the SRAM inputs. The cells at the
register file's D pins grew to 210, and none of them is needed by the
one-corner timing of the global route estimate either (unpadded slack
0.288 ns there), so the need is the repair's own. The repair runs with both
corners loaded, and these registers sit behind clock gates, for which the
flow's notes warn that the fast corner then takes the slow corner's latency
to the gate. That is the likely cause; it was not shown. The crossings'
cells are all surplus on the final layout, as in 1.5.

Not done
--------

Draws 2 and 3 were not built past global route. The hold cells' cause at the
register file was not shown. No power fix beyond the three attempts was
tried, and the power run's activity leaves glitch power out.
