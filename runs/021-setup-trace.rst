021 Setup paths of release 1.2
==============================

Run 018's first sign-off of the gated layout (commit edbc4bb) gave 0.784 ns
of setup slack, and run 019 (commit 1f3ca4f) gave 0.599 ns, after the pins went
back to release 1.1's places (commit f582e96). Between the two commits only
the pin placement changed (``flow/pins.tcl``, ``flow/pin_places.txt`` and the
stage's input list in ``flow/flow.mk``), and synthesis gives both the same
netlist (run 022). We rebuilt both layouts in clones of our own with
``make synth`` and ``make pnr-final FLOW_THREADS=4`` and ran the sign-off
timing on each (``signoff run signoff/mikulov_ssc.toml --only slack -j 4``).
We then ran ``make margins`` on the rebuild of edbc4bb, whose tables stand
beside run 019's, and full reports of chosen paths with the flow's timer on
the final database and sign-off's parasitics. Figures are at the slow corner.

Both rebuilds reproduce their runs exactly:

.. code-block:: text

   edbc4bb  PASS  slack        78 of 78 items passed, 178 s
            figures: period_ns=7.142 setup_slack_ns=0.78441 hold_slack_ns=0.056213
   1f3ca4f  PASS  slack        78 of 78 items passed, 165 s
            figures: period_ns=7.142 setup_slack_ns=0.59896 hold_slack_ns=0.046131

The releases laid out on eight threads and these rebuilds on four, and the
final DEF of 1f3ca4f equals the release build's byte for byte.

Worst paths
-----------

func, capture and mbist have the same worst path in each layout:

.. list-table::
   :header-rows: 1

   * - Mode
     - edbc4bb (run 018)
     - 1f3ca4f (run 019)
   * - func, capture, mbist
     - 0.784 ns, core registers: ``u_engine.head[1]`` to
       ``u_engine.subcarrier_integral[9]``, 42 stages. Largest: the
       launching flop's clock to output 0.354 ns, two ``and4_1`` at 0.321
       and 0.264 ns, an ``a21o_2`` at 0.264 ns
     - 0.599 ns, SRAM read: ``u_fifos.g_fifo[3].u_ram.u_macro`` (B_DOUT[14])
       to ``u_fifos.g_fifo[3].u_ram.b_read_data[14]``, 3 stages: the macro's
       access 5.578 ns, a ``buf_2`` at the pin 0.424 ns, 0.051 ns of wire
   * - next in func
     - 0.785 ns, the same start to ``subcarrier_integral[10]``
     - 0.604 ns, core registers: ``u_engine.head[1]`` to
       ``u_engine.carrier_integral[9]``
   * - shift
     - 23.390 ns, ``scan_lockup_4_0`` (reg_clk latch) to
       ``u_regs.rsp_rdata[12]``: three hold delay cells of 0.63 to 0.65 ns
     - 22.574 ns, ``scan_lockup_0_0`` to ``u_align.read_index[0]``: a hold
       delay cell 0.903 ns, the latch 0.899 ns

The path classes of ``make margins`` in func (setup, ns) that moved by more
than 0.1 ns:

.. list-table::
   :header-rows: 1

   * - Class
     - edbc4bb
     - 1f3ca4f
   * - core registers
     - 0.783
     - 0.599
   * - SRAM read
     - 0.922
     - 0.599
   * - FIFO read enables
     - 1.121
     - 0.752
   * - east inputs
     - 0.891
     - 0.773
   * - west inputs
     - 2.705
     - 2.084
   * - context loop
     - 2.656
     - 1.749
   * - output read enables
     - 2.819
     - 2.535
   * - north inputs
     - 5.399
     - 5.259
   * - reg to core
     - 0.881
     - 1.022
   * - reg registers
     - 10.359
     - 10.605
   * - resets
     - 5.861
     - 6.236

Where the 0.185 ns went
-----------------------

The worst path did not lose 0.185 ns. It was overtaken. In func 106 endpoints
of 1f3ca4f are below 0.784 ns, against none of edbc4bb: 84 start at
``u_engine.head[1]``, 9 at ``u_pipeline.s5_soft_shift``, 4 at FIFO macros, 3
at ``u_snr.remainder`` and 6 elsewhere. Two paths set the figure, and each
lost far more than 0.185 ns (flow's timer, ns):

.. list-table::
   :header-rows: 1

   * - Stage
     - SRAM read, edbc4bb
     - SRAM read, 1f3ca4f
     - engine, edbc4bb
     - engine, 1f3ca4f
   * - launch clock arrival
     - 1.770
     - 1.928
     - 2.011
     - 2.156
   * - macro access or clock to output
     - 5.576
     - 5.578
     - 0.354
     - 0.430
   * - logic and wires
     - 0.000
     - 0.475
     - 5.180
     - 5.467
   * - capture clock arrival
     - 8.992
     - 9.112
     - 8.982
     - 9.125
   * - reconvergence credit
     - 0.141
     - 0.145
     - 0.121
     - 0.077
   * - setup time
     - 0.320
     - 0.467
     - 0.325
     - 0.336
   * - slack
     - 1.256
     - 0.599
     - 1.024
     - 0.603

The engine columns are ``head[1]`` to ``carrier_integral[9]``. edbc4bb's own
worst, ``head[1]`` to ``subcarrier_integral[9]``, fell from 0.783 to 0.693 ns.

SRAM read. B_DOUT[14] lies on the top edge of the flipped macro, at about
(1866, 1329) um. In edbc4bb its capture flop sat above the macro at
(1869, 1349) um. In 1f3ca4f it sits below, at (1863, 1164) um, so its net
runs round a macro 703 um wide (0.147 pF). The repair put a ``buf_2``
(``max_cap12117``) at the pin, and the 0.48 ns slew at the flop adds 0.147 ns
of setup time. Above or below the macro gives about the same wire length once
the flop's reader (``head[14]``, below the macro) is counted, so which side a
capture flop takes is close to a toss-up for the placer. 37 of the
320 FIFO and output-buffer read capture flops lay on the far side in edbc4bb,
the worst at 0.921 ns, and 17 in 1f3ca4f, among them nine of FIFO 3's bits 12
to 20.

Loop engine. ``head[1]`` picks the antenna whose context the engine reads
(``queue[head]``), so its cone reaches the integral and proportional
registers of all three loops. In 1f3ca4f the engine's centre lies 331 um
further east and 190 um further south, and its cells spread over 872 x 291 um
(5th to 95th percentile), against 383 x 363 um. The launching flop drives four
loads itself (0.076 ns more from clock to output), logic and wires add
0.29 ns, and its clock leaf sits on
the other half of the tree from the capturing registers, which leaves 0.044 ns
less reconvergence credit.

From the pins to the placement. 187 of the 196 signal pins moved: four AXI
address bits (``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``) by 751 um west
along the north edge, the 24 sample pins by up to 210 um along the west edge,
the scan pins by up to 150 um and the symbol outputs by up to 69 um.
``core_clk`` stayed. Global placement then laid the units out anew. The median
cell moved 347 um, the SNR estimator 1,316 um, the engine 522 um and the BIST
controller 465 um, while the FIFO bank and the output buffer, held by their
macros, moved 26 um. The sink centroid moved from (905.5, 758.0) to
(903.3, 767.1) um, which took the trunk from the port from 1,599.9 to
1,606.8 um, just over four steps of ``CLOCK_TRUNK_STEP_UM`` (400 um), so the
trunk got a sixth buffer. The tree builder placed 2,540 buffers (2,383 before)
for a latency of 1.757 to 2.065 ns (1.628 to 1.923 ns), and the mean clock
arrival at the register pins rose by 0.131 ns. After the global route, the
repair's last sizing pass, which works on paths that already meet, inserted
687 buffers and resized 989 cells in edbc4bb (the flow's worst slack went from
0.484 to 0.810 ns). In 1f3ca4f it resized 405 cells and inserted none (0.538
to 0.692 ns).

No single moved pin or wire accounts for the 0.185 ns. The pin move changed
the placement as a whole, and the two structures above lost most in the new
one.

Placement draws
---------------

To see how much of this is the placement itself, we laid out both commits
again with other draws of the global placer (``GLOBAL_PLACEMENT_ARGS`` set to
``-random_seed 2`` and ``-random_seed 3``) and a setup margin of 0.75 ns for
every repair (``SETUP_SLACK_MARGIN``). Neither is a setting of the flow.
Sign-off timing of each:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (ns)
     - Hold (ns)
     - Worst setup path
     - Engine spread (um)
   * - edbc4bb, default draw
     - 0.784
     - 0.056
     - ``head[1]`` to ``subcarrier_integral[9]``
     - 383 x 363
   * - edbc4bb, draw 2
     - 0.134
     - 0.037
     - FIFO 2 collar, ``port_capture`` to ``fail``
     - 321 x 714
   * - edbc4bb, draw 3
     - 0.509
     - 0.059
     - ``u_regs.rsp_toggle`` to ``u_regs.dropped[7]``
     - 360 x 401
   * - 1f3ca4f, default draw
     - 0.599
     - 0.046
     - FIFO 3 read, bit 14
     - 872 x 291
   * - 1f3ca4f, draw 2
     - 0.736
     - 0.001
     - ``head[1]`` to ``symbol_proportional[15]``
     - 795 x 314
   * - 1f3ca4f, draw 3
     - 0.393
     - 0.064
     - ``head[1]`` to ``symbol_proportional[6]``
     - 870 x 389
   * - 1f3ca4f, repair margin 0.75 ns
     - 0.580
     - 0.078
     - ``head[2]`` to ``carrier_proportional[5]``
     - 930 x 378

The same netlist and pins give 0.134 to 0.784 ns with edbc4bb's pins and 0.393
to 0.736 ns with 1.1's, and the mean of the three draws is 0.476 ns with
edbc4bb's pins against 0.576 ns with 1.1's. The 0.185 ns between runs 018 and
019 is therefore the spread of the placement, not a cost of 1.1's pins. Each
draw's worst path lies in a structure that a long wire behind a weak cell
can upset: the engine's head cone (four of the seven layouts), a far-side
read capture flop, the FIFO 2 collar's compare (a ``nor4_1`` driving 40 fF in
1.107 ns and a ``nor2_1`` driving 69 fF in 0.792 ns) and the register file's
response toggle, whose path also carries three hold delay cells of 0.64 to
0.66 ns.

The setup margin lifted every class but the engine: 11 endpoints stayed below
0.784 ns (106 with the default repair), all from ``head[2]``, whose worst path
has an ``xnor2_1`` (``remap17647``) driving 103 fF in 1.097 ns. The repair
after the clock tree inserted 2,234 buffers (1,590 by default), and since the
margin applies from the floorplan's repair on, the placement changed too.

What would win it back
----------------------

The pins can stay. The setup slack has to be made less dependent on the draw,
at the structures that set it:

* The read capture flops on the data-out edge of their macro. A placement
  region for each macro's 32 ``b_read_data`` flops along that edge, or a move
  of those flops after placement, would leave every SRAM read path near the
  1.2 layout's near-side worst of 0.975 ns. FIFO 3's bit 14 had 1.256 ns
  where its flop was on the near side.
* The loop engine kept compact, as edbc4bb's default draw placed it, with a
  placement region of about 400 x 400 um. The head register could also be
  copied once per loop (an RTL change) so that no one flop drives the whole
  cone.
* No weak cell left on a long wire. The repair keeps cells such as the
  ``nor4_1`` and ``xnor2_1`` above, which are within the library's slew
  limit, on 40 to 103 fF. A tighter transition limit for the repair in the
  flow's constraints would have it buffer or size them.

With the first two, the next limits in 1f3ca4f would be the pipeline's
``s5_soft_shift`` paths (0.716 ns) and the FIFO read enables (0.752 ns).
None of the three was tried here, and each would have to be judged over
several draws, not one. A larger setup margin in the repair alone does not
help, as the table shows. Note that one draw of edbc4bb's layout (0.134 ns)
falls below the 0.357 ns goal of release 1.2, so a later change that moves
the placement can fail sign-off on setup with no fault in the change itself.

Not done
--------

The regions were not built or timed. Hold was not traced, although draw 2 of
1f3ca4f kept only 0.001 ns at a FIFO write data pin. The placement draws were
timed by sign-off's slack check alone, without power or the rest of sign-off.
The repair's behaviour after the global route (buffers in one layout, none in
the other) was not followed into the tool.
