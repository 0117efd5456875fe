042 Hold padding at the register file, traced on release 2.0
============================================================

Release 2.0's final layout carries 210 hold delay cells (255 cells in all)
at the D pins of ``u_regs``. The register file's registers sit behind clock
gates on ``core_clk``, and most of these pins also end the ``reg_clk`` to
``core_clk`` crossings from ``u_axi.req_wdata``, ``req_wstrb`` and
``req_addr``. Run 038 suspected that the repair pads them because it loads
the slow and fast corners in one session, where the fast view might take the
slow corner's clock latency to the gates. This run tests that, and it does
not hold.

The padding comes from the repair after global route, not from the one after
the tree. Only one of the 255 cells exists in ``4_1_cts.odb``, and all of
them are in ``5_1_grt.odb``. That repair also runs with both corners loaded.

Experiment
----------

``make hold-trace`` (``flow/hold_trace.tcl``, commit 8565823) reads release
2.0's clean-clone build of 0a010cd, and only reads it. It takes the padded
pins from ``5_1_grt.odb``, as every repair cell that reaches a ``u_regs`` D or
clock gate enable pin through repeaters (217 cells on 217 pins, 199 of them
delay cells). It then rebuilds the global route stage from ``4_cts.odb`` up
to its repair, in both corners as the flow runs it. The rebuild matches the
stage's log exactly (4,608,650 um of wire, 211 cells resized and 382 buffers
from the design repair). Each database is timed in three sessions, with the
fast corner alone, the slow corner alone and both. Each session reads the
same copy of the stage's SDC with the slow library's name taken off its
driving cells, because a fast-only session cannot read that name. For every
pin the session writes the worst hold slack at each loaded corner, the
padding on that path, the launch and capture clock arrivals, and the
capture register's clock gate with the clock arrival at its own clock pin
and the slack of its enable. The sessions then run the repair's hold pass
(``repair_timing -hold -hold_margin 0.1``) and list every cell it adds with
the pins it reaches. Ten sessions took three minutes on four threads.

Result
------

The fast corner's figures are the same with and without the slow corner
loaded. Every field of the 217 pins (slack, padding, launch, capture, gate
clock arrival and gate enable slack) agrees to the printed picosecond in
both databases, and so do the counts of endpoints under the margin. The
slow corner alone agrees with the slow corner of the two-corner session as
well.

.. code-block:: text

   pin                                 corner slack  padding launch capture gate clock
   u_regs.cfg_soft_shift[3]$_DFFE_PP0P_/D, before the repair
     fast alone                         fast  0.136  0.581   0.403  1.101   0.907
     slow and fast                      fast  0.136  0.581   0.403  1.101   0.907
     slow and fast                      slow  0.602  1.369   0.934  2.380   1.922
     fast alone, after its hold pass    fast  0.367  0.815   0.403  1.101   0.907

   summary_before_fast.txt
     fast: worst slack 0.009, 140 endpoints under the margin, 47 of them in u_regs, 39 of them padded pins
     hold cells added: 369, 247 at u_regs D or enable pins, 216 at the padded pins
   summary_before_slow_fast.txt
     slow: worst slack 0.022, 17 endpoints under the margin, 0 of them in u_regs, 0 of them padded pins
     fast: worst slack 0.009, 140 endpoints under the margin, 47 of them in u_regs, 39 of them padded pins

The padding in the cell column is the crossing step's, from the tree stage.
A hold pass run with the fast corner alone pads the register file just as
the two-corner pass does. Moving the repair's hold pass into a session of
the fast corner alone would therefore save nothing here.

.. list-table:: Fast-corner hold at the 217 padded pins, and the hold pass in each session (margin 0.1 ns)
   :header-rows: 1

   * - Database, corners loaded
     - Median and least slack (ns)
     - Median gate clock (ns)
     - Padded pins under the margin
     - Cells added, at ``u_regs`` pins, at the padded pins
   * - Before the repair, fast alone
     - 0.145, 0.031
     - 0.899
     - 39
     - 369, 247, 216
   * - Before the repair, slow and fast
     - 0.145, 0.031
     - 0.899
     - 39
     - not run alone
   * - Before the repair, slow alone (slow corner)
     - 0.634, 0.342
     - 1.922
     - 0
     - 125, 12, 9
   * - After the setup pass, fast alone
     - as loaded: 100 endpoints under the margin
     -
     - 29
     - 357, 236, 205
   * - After the setup pass, slow and fast
     - as loaded: 100 endpoints under the margin
     -
     - 29
     - 337, 226, 206
   * - Repaired (``5_1_grt.odb``), either session
     - 0.383, 0.359
     - 0.897
     - 0
     - none run

Before the repair, 178 of the 217 cells (163 of the 199 delay cells) sit on
pins whose fast-corner slack, with the fast corner alone, is already at or
above the 0.1 ns margin. Of run 038's 210 delay cells, 194 are among the
traced cells, and 158 of those are on such pins. On the repaired database
188 of the 194 leave their worst path at or above the margin without any
padding on it (median 0.286 ns, which includes taking off the crossing
step's cells).

Where the need comes from
-------------------------

The padded pins' least slack before the repair is 0.031 ns, on the
crossings from ``u_axi.req_wdata`` (launch at 0.40 ns on ``reg_clk``, capture
at 1.10 ns behind the gate). Only 39 of the 217 pins are under the margin,
yet the hold pass puts a cell at about 200 of them, in every session and
with or without the setup pass ahead of it. Pins at 0.136 to 0.184 ns got a
``dlygate4sd3``. We did not find why. One candidate is that padding a
failing load on a shared crossing net takes that load's wire off the net,
so that the other loads arrive earlier and fall under the margin in turn.
Another is that the repair counts slack in its own way. Neither was tested.

Not done
--------

The repair's own order was not reproduced: its setup-and-hold call
(``repair_timing_helper``) in the rebuilt session took
``-match_cell_footprint`` from the flow's environment, which the stage does
not use, and then added 521 hold cells against the stage's 367, so that
session is left out of the table. The trace's padded pins are found by reach,
so its 217 cells differ from run 038's class of 255 (16 of the 210 delay cells
there are not among the traced cells, and why was not checked). Crossing paths
keep the crossing step's padding in the figure that leaves padding out. The
mechanism that pads pins above the margin was not shown, and no change to the
flow was tried. The tables stay in ``build/hold_trace`` and are not kept.
