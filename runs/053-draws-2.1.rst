053 Placement draws 2 and 3 of release 2.1, routed and signed off for slack
=========================================================================

In 2.0 the SRAM reads passed sign-off by 0.013 ns in the release draw but
read 0.23 to 0.31 ns at global route in draws 2 and 3, and only the release
draw was ever routed (run 038). This run builds draws 2 and 3 of release
2.1 through routing and sign-off's slack check once, so that the spread
between draws can be told from the spread between the estimate and
sign-off.

Each draw is the global placer's seed (``GLOBAL_PLACEMENT_ARGS="-random_seed
N"``, variants ``draw2`` and ``draw3``, four threads), built with ``make
pnr-final`` and ``make survey-paths``, then ``signoff run
signoff/mikulov_ssc.toml -D variant=drawN --only slack``. The draws were
built twice: first with the flow of e7a070b (the first release cut, run
054), then with the flow of the release commit 0af75d7, which adds the
trunk's rule down the tree's first chain and the spare window (run 052).

The flow of e7a070b stopped draw 2 after the tree: the repair's buffer
removal had left a scan enable net with 17 loads over the fanout limit of 8
(FLW-0054). The flow now splits such nets behind new leaf buffers (8b5ac26);
draw 2 then split three nets (17, 11 and 16 loads) and went on, and the
release draw rebuilt with the split came out byte for byte as before, as it
has no such net.

.. list-table:: Worst setup at sign-off (func, capture, mbist, slow corner), worst hold (fast corner), and the worst class at global route (ns)
   :header-rows: 1

   * - Draw
     - Flow
     - Setup, sign-off
     - Hold, sign-off
     - Worst class at global route
   * - 1 (release, run 055)
     - 0af75d7
     - 0.380
     - 0.021
     - reads, 0.358 (t8, the same flow without the trunk rule and the
       spare window)
   * - 2
     - e7a070b with the split
     - 0.402
     - 0.059
     - FIFO 7 read, 0.359
   * - 3
     - e7a070b
     - 0.386
     - 0.042
     - FIFO control, 0.326
   * - 2
     - 0af75d7
     - 0.397
     - 0.057
     - FIFO 7 read, 0.344
   * - 3
     - 0af75d7
     - 0.312
     - 0.039
     - BIST port A read, 0.285

With the release flow, draw 3 misses the goal of 0.313 ns by 0.0007 ns at
one read of BIST port A (FIFO 0, lane A0, ``a_lane_data[0]``):

.. code-block:: text

   2.1433 ^ u_fifos.g_fifo[0].u_ram.u_macro/A_CLK
   7.7065 ^ u_fifos.g_fifo[0].u_ram.u_macro/A_DOUT[0]
   8.4530 ^ u_fifos.g_fifo[0].u_ram.g_lane[0].a_lane_data[0]$_DFF_P_/CLK
   -0.2100 clock uncertainty, 0.0952 reconvergence, -0.3191 setup
   0.3123   slack (MET)

The cause is the lane's lag. In draw 3 the tree's latest register outside
the lanes arrives early (2.276 ns on the estimate after the tree, against
2.302 to 2.424 ns in the other layouts), so 29 of 80 lanes fell short of
the 0.35 ns target. Lane A0 stood at 0.331 ns with 0.071 ns of room, and the
fastest delay cell (0.07 ns) passed the target by 0.051 ns, over the
overshoot of 0.05 ns by 0.001 ns, so it took none. An overshoot of 0.06 ns
or a delay cell finer than 0.07 ns would have clocked it about 0.07 ns
later, which the read needs; the room is not what bound it. Draw 2 and the
release draw pass with 0.08 ns and more.

Between the draws the worst sign-off setup ranges from 0.312 to 0.402 ns,
all of it in the reads, and hold from 0.021 to 0.059 ns. At global route
the worst read of draws 2 and 3 read 0.05 and 0.03 ns below sign-off, and t8's
release draw 0.007 ns above it, so the estimate's error is of the size of the
spread between draws.
The draws were not signed off for power, clocks or DRC.
