035 SRAM read capture at 6.25 ns
================================

Release 2.0 runs ``core_clk`` at 6.25 ns. Run 030 found the SRAM reads to be
the floor: the macro's access at the slow corner is 5.56 to 5.63 ns, the
capture flop's setup about 0.32 ns and the uncertainty 0.21 ns, so a read
keeps only what the clock tree gives it. This run records the trials that
planned the read capture at the macro, each judged at global route over the
three placement draws of ``make survey`` (``SURVEY_NAME=NAME``, variants
``NAME1`` to ``NAME3``, four threads each), and the first of them also at
sign-off parasitics.

Baseline
--------

``make survey`` with 2.0's constraints on 1.5's RTL and flow (ab4ba3b plus
the constraints of 771b9c0): 14 of 35 classes under 0.313 ns. The reads were
the worst, down to -0.037 ns (FIFO 1, draw 2):

.. code-block:: text

                            2.128    2.128   clock network delay (propagated)
   0.090    5.585    7.713 ^ u_fifos.g_fifo[1].u_ram.u_macro/B_DOUT[30]
   0.042    0.063    7.776 v rebuffer3000/Y (sg13g2_inv_4)
   0.054    0.059    7.835 ^ rebuffer2999/Y (sg13g2_inv_8)
                            1.942    8.192   clock network delay (propagated)
                            0.148    8.130   clock reconvergence pessimism
                           -0.320    7.810   library setup time
                                    -0.037   slack (VIOLATED)

Two causes show. The capture flop's clock came 0.19 ns before its macro's,
although the macros are meant to lead the flops, and the flop stood away from
its pin behind two repair inverters. On 1.5's own sign-off layout the worst
read (FIFO 5 bit 21) had a far flop behind a ``max_cap`` buffer of 0.28 ns,
and the macro's clock pin 0.03 ns after the capture flop's.

Trials
------

``cap``: every capture flop FIRM under its DOUT pin before global placement
(``flow/capture_place.tcl``), port B's in the first row outside the halo and
port A's in the next, and each capture group clocked 0.30 ns after its macro
by delay cells in front of its gate (``flow/capture_clock.tcl``). The DOUT
repair buffers went, but the one gate of each port now drove 32 flops spread
over the macro's 700 um edge, and the whole tree got about 0.2 ns later
(insertion 2.08 to 2.52 ns against 1.94 to 2.27 ns), which took the input
ports' budgets with it (``sym_ready`` 0.058 ns).

``lane``: one capture clock gate a byte lane in the RTL (eight flops a gate,
457705e) and the macro lead at 0.30 ns. The lead alone gave the lanes 0.30 ns
after their macros at the tree, so no delay cell went in. The first draw was
routed and signed off for its timing (``signoff run signoff/mikulov_ssc.toml
-D variant=lane1 --only slack,clocks``, both passing) and its classes taken on
sign-off's layout and extracted parasitics (``make survey-extracted``): every
read class at 0.316 ns or more, and the worst path equal to sign-off's own
(0.037 ns, a BIST collar compare). The skew with derates was 0.652 ns on the
flow's final figures, over the 0.6 ns target, because the macros then lead
the mean register by 0.36 ns.

``walk`` and ``walkb``: the lanes' gates hung on their macro's own clock
branch through one buffer a port, so that the read's launch and capture
clocks share the tree down to that net (reconvergence credit 0.17 to
0.19 ns against 0.08 ns), with the buffer moved up the branch while the lag
kept its target (0.30 and 0.15 ns), and the lead back at 0.15 ns. The lag
estimated at the tree was 0.2 ns off the global route's in either direction,
because the buffer's net spans the whole macro edge, and the late lanes set
the skew: 0.69 to 0.87 ns (``walk``) and 0.49 to 0.76 ns (``walkb``) over all
sinks. This was dropped.

``delay``: ``lane`` with the lead at 0.25 ns and delay cells for a lag of
0.35 ns within the latest register (43 to 50 cells a draw, 44 to 62 of 80
lanes held short by that bound).

All trials from ``walk`` on also have the repair margin of 0.35 ns after the
tree and after global route (``SETUP_SLACK_MARGIN``).

.. list-table:: Worst setup slack per class over three draws at global route (ns)
   :header-rows: 1

   * - Class
     - Baseline
     - cap
     - lane
     - walk
     - walkb
     - delay
   * - SRAM reads, FIFOs (worst)
     - -0.037
     - 0.173
     - 0.217
     - 0.423
     - 0.265
     - 0.165
   * - SRAM reads, BIST port A
     - -0.028
     - 0.180
     - 0.223
     - 0.412
     - 0.257
     - 0.179
   * - SRAM reads, output buffer
     - 0.171
     - 0.252
     - 0.271
     - 0.410
     - 0.256
     - 0.258
   * - SRAM read enables and addresses
     - -
     - -
     - 0.147
     - 0.643
     - 0.622
     - 0.582
   * - Loop engine
     - 0.035
     - 0.062
     - -0.210
     - 0.180
     - 0.301
     - 0.024
   * - ``sym_ready``
     - 0.411
     - 0.058
     - 0.091
     - 0.335
     - 0.307
     - 0.293
   * - Skew over all sinks, worst draw
     - 0.391
     - 0.436
     - 0.505
     - 0.870
     - 0.762
     - 0.521

Not done here: hold and power of the trials, and sign-off of any trial but
``lane1``. The ``lane1`` layout's files were overwritten by a second run of
its survey while its sign-off ran, so its power could not be taken.
