045 Hold padding above the margin, traced one fix at a time on release 2.0
==========================================================================

Run 042 found that the hold repair after global route puts a cell at about
200 register file pins whose fast-corner hold slack is already above the
0.1 ns margin. Two explanations were open. Padding one load of a shared
crossing net might speed up the others until they fall under the margin (a
cascade), or the repair might judge slack in a way of its own. This run
decides for the second. The repair pads endpoints that meet the margin
narrowly as well as those that miss it, and keeps padding them up to about
0.2 ns of slack. The cascade plays no part.

Experiment
----------

``make hold-cascade`` (``flow/hold_trace.tcl`` and ``flow/flow.mk``, with
the router's option for the pass without slack in hand in ``tools/``) reads a
copy of run 042's database of the global route stage rebuilt up to its
repair, and run 042's list of 217 traced pins. The constraints are
``4_cts.sdc`` of release 2.0's clean-clone build (0a010cd), which is only
read. Six sessions run on that database:

.. code-block:: text

   make -f flow/flow.mk hold-cascade TRACE_DIR=build/hold_cascade \
     TRACE_LAYOUT=<release 2.0 build>/flow/results/ihp-sg13g2/mikulov_ssc/base FLOW_THREADS=2

- the hold pass as run 042 ran it (``repair_timing -hold -hold_margin 0.1``),
  with the fast corner alone;
- the same pass at half the margin (0.05 ns);
- the hold pass with nothing kept in hand at endpoints that meet the margin;
- the hold pass one fix per call (``-max_iterations 1``), with every input
  pin and every endpoint timed again between calls;
- the stage's whole repair (``repair_timing -setup_margin 0.35 -hold_margin
  0.1 -repair_tns 100``) with both corners loaded, as it stands and with
  nothing kept in hand.

For each new cell the sessions write the least hold slack, before the
repair, of the pins that it reaches. The session of single fixes also writes
each pin's slack just before and after the fix, and every endpoint that met
the margin before a fix and misses it after. Every session reports the area,
the power at the flow's default activity and the worst slacks before and
after, and the paths through three padded pins with the slack of each other
load on the nets along them. The six sessions took 6 to 8 minutes on two
threads.

Result
------

There is no cascade. In 137 calls of one fix each (85 cells and 49 resizes,
the last three calls finding no endpoint under the margin), exactly one
endpoint went from meeting the margin to missing it, and it is an SRAM data
pin, not a register file pin (``u_fifos.g_fifo[7].u_ram.u_macro/A_DIN[2]``,
0.112 ns to 0.095 ns at fix 64). Padding on the crossing nets moves their
other loads the other way. With nothing kept in hand,
``cfg_carrier_nominal[6]`` rises from 0.187 to 0.341 ns with no cell on its
own path, because the failing loads upstream of it got theirs.

The repair pads endpoints that meet the margin at the time it pads them. Of
the 85 cells of the single fixes, 45 reach only pins that were at or above
0.1 ns just before their fix, at 0.100 to 0.184 ns. For example
``cfg_soft_shift[3]`` got a ``dlygate4sd1`` at fix 27 at 0.136 ns, while 92
endpoints still missed the margin. A call that finds no endpoint under the
margin adds nothing, so the single fixes end at 85 cells. The whole pass goes
on and adds 369, and every pin that 280 of them reach had met the margin
before the repair. The band does not follow the margin. At 0.05 ns the pass
adds 372 cells over the same band of slack, and 355 of them sit on pins that
had met that margin.

.. list-table:: Hold slack before the repair of the pins that each new cell reaches (least over its pins), fast corner
   :header-rows: 1

   * - Session
     - Under 0.05 ns
     - 0.05 to 0.1
     - 0.1 to 0.15
     - 0.15 to 0.2
     - 0.2 to 0.25
     - 0.25 ns and over
   * - Hold pass, margin 0.1 ns
     - 13
     - 74
     - 125
     - 118
     - 4
     - 35
   * - Hold pass, margin 0.05 ns
     - 17
     - 79
     - 129
     - 115
     - 2
     - 30
   * - One fix per call, margin 0.1 ns
     - 11
     - 35
     - 34
     - 5
     - 0
     - 0
   * - Nothing kept in hand, margin 0.1 ns
     - 7
     - 36
     - 5
     - 0
     - 0
     - 0

The 35 cells over 0.25 ns (0.255 to 0.341 ns) all sit at inputs of register
file gates and were not traced further.

.. code-block:: text

   summary_before_fast.txt (hold pass, margin 0.1 ns)
     fast: worst slack 0.009, 140 endpoints under the margin, 47 of them in u_regs, 39 of them padded pins
     hold cells added: 369, 247 at u_regs D or enable pins, 216 at the padded pins, 4453 um2
     cells whose pins all met the margin before the repair: 280
   summary_missed_fast.txt (nothing kept in hand)
     fast: worst slack -, 0 endpoints under the margin, 0 of them in u_regs, 0 of them padded pins
     hold cells added: 48, 4 at u_regs D or enable pins, 3 at the padded pins, 392 um2
   fixes_single_fast_summary.tsv
     64  65  1  0  1  u_fifos.g_fifo[7].u_ram.u_macro/A_DIN[2] 0.112 0.095

.. list-table:: The repair's hold cells on the database before the repair
   :header-rows: 1

   * - Session
     - Hold cells
     - At ``u_regs`` D or enable pins, at traced pins
     - Cells whose pins all met the margin
     - Area of the cells (um²)
     - Worst hold slack after (ns)
   * - Hold pass, fast, margin 0.1 ns
     - 369
     - 247, 216
     - 280
     - 4,453
     - 0.101
   * - Hold pass, fast, margin 0.05 ns
     - 372
     - 231, 207
     - 355
     - 4,556
     - 0.074
   * - One fix per call, fast
     - 85
     - 6, 4
     - 37
     - 755
     - 0.101
   * - Nothing kept in hand, fast
     - 48
     - 4, 3
     - 3
     - 392
     - 0.101
   * - Stage's repair, slow and fast
     - 362
     - 237, 217
     - 260
     - 4,661
     - 0.101
   * - Stage's repair, slow and fast, nothing kept in hand
     - 59
     - 7, 7
     - 1
     - 572
     - 0.100

What a change would save
------------------------

With nothing kept in hand, the stage's repair adds 59 hold cells instead of
362, and every endpoint still meets the 0.1 ns margin at both corners. The
hold cells' area falls from 4,661 to 572 um² (the design's from 2,063,800 to
2,059,685 um²). At the flow's default activity the power falls from 100.343
to 100.240 mW at the slow corner and from 161.473 to 161.357 mW at the fast
one, about 0.1%. The worst setup slack is 0.155 ns either way. The workload's
power, which sign-off reads, was not computed. The release flow is not
changed.

Not done
--------

The slack kept in hand may be what the routed wires and extraction later
take from hold, and the release's final fast-corner hold is 0.029 ns (run
039). No layout was routed or signed off with the repair changed, so whether
0.1 ns alone holds after detailed route is open. The rebuilt session is not
the stage exactly. Its setup part starts at 0.236 ns against the stage's
0.242 ns and changes nothing, where the stage's resized 3,123 cells, and its
hold part adds 362 cells against the stage's 367. A session run by hand that
read ``4_cts.sdc`` as it is, instead of run 042's copy without the slow
library's name, gave the same 0.236 ns and 362 cells. The figure that bounds
the band near 0.2 ns was not found, nor why 35 cells sit on pins above
0.25 ns. The single fixes show what each call does, not the order of the
whole pass. The tables stay in ``build/hold_cascade`` and are not kept.
