052 Power recovery at 160 MHz, release 2.1
=========================================

Release 2.0 took 48.68 mW at the workload and 57.83 mW in BIST against
goals of 46.1 and 55.1 mW. Run 048 split the gap to 1.5 (scaled to 6.25 ns)
by cause: the clock network (+1.48 mW, in the trunk and the free-running
tree), the repair, slew and hold cells (+1.48 mW), and the free-running
registers (+0.58 mW), with 602 free-running flops that hold their value in
most cycles. The read capture lanes' gated subtrees were found to cost
little, but the clock branches that reach them toggle every cycle while a
FIFO's port B reads in 1.5% of cycles and port A never reads at the
workload.

Every trial below is the release draw (placement seed 1, six to eight
layout threads, which run 048 found to give one layout), routed and signed
off for ``slack,power`` (and ``clocks`` up to t8) in a clone of its own with ``signoff run signoff/mikulov_ssc.toml --only slack,power,clocks
--out build/signoff/NAME``, t9 to t12 also with the own clock check (``make
build/layout_checks/clock.passed``), and the BIST power with
``signoff/mikulov_ssc_bist.toml --only power``. Each trial keeps the fixes
of the one before it unless the table says otherwise. Run 048 showed that
one commit gives the same power to the last digit, so a difference between
two trials is the layout's, but a new layout also moves the placement, the
tree and the repairs: differences of a few tenths of a milliwatt between
trials are within what a changed draw gives. t11 has the layout inputs of
the release commit, 0af75d7.

Fixes
-----

Port gates (fix at the capture-lane clock). One clock gate a port, on the
read-issued flag, now feeds the port's four lane gates, so the branch along
the macro's edge is quiet between reads (``rtl/sram_2p_256x32.sv``).

Slew bound (fix at the slew bound). The 0.6 ns bound was set for a few
context gate enables on long wires (run 038). Trial t1 moved it onto the
clock gates' enable pins alone, through a copy of the cell library with a
0.6 ns limit on the gate's GATE pin, and returned every other net to the
library's 2.5 ns: 46.28 mW, but the reset net from ``core_rst_n`` grew into
a chain of about 45 buffers and its recovery in capture mode fell to
0.030 ns. The data bound is therefore kept, on the data paths of both clocks
(``set_max_transition -data_path``), and the tree is left to the library's
limit (t3). A data bound of 1.0 ns with the GATE limit (t6) took more power
than t5 and missed setup and hold, so it was dropped with the library copy.

Tree buffers. With the bound off the clock network the tree builder used
fewer and smaller buffers (in t1, 99 ``buf_8`` and 75 ``buf_16`` among the
tree's cells, against 191 and 93 in 2.0), and the clock network fell from
11.91 to 11.18 mW between t2 and t3. The trunk and the leaf drive were not changed otherwise.

Free-running flops (held fields). The tracking pipeline carries each slot's
gap, symbol and window counts and its moment and soft shifts from S2 to S7,
and these change in a few percent of cycles at the workload. Each stage's
group of them (276 flops in all) sits behind a gate whose enable is true
exactly when one of the group's next values differs from the held one
(``rtl/tracking_pipeline.sv``). Run 051 proves both RTL changes equal to
2.0's unit by unit. No datapath stage has a valid that is low at the
workload, which takes a sample every cycle, so no stage valid could serve as
an enable.

Read timing. The port gate adds its delay to each lane's clock, and the
reads fell to 0.296 ns (t4). The lane lag target went from 0.25 to 0.35 ns
(t5), the lag cells sit behind the port gates and toggle only on reads.
Then a lane may take a cell that passes the target by 0.05 ns and end up to
0.05 ns past the latest register (t8), since the BIST collar has compared
lane by lane a cycle later since 2.0: 4 of 80 lanes short of the target
instead of 13.

Hold. t5 missed hold by 0.016 ns at one endpoint (FIFO 2's ``B_ADDR[4]``,
the fast corner), which the flow's estimate had met. The repair after global
route estimated vias at the platform's 2 ohms, a tenth of the technology
LEF's 20 ohms (run 049 found the same in the final extraction). It now takes
the LEF's values (t7).

The flow's power recovery after global route in a one-corner session (run
043's probe) was not run: the goals were met without it, and run 043 had
measured about 0.3 mW at the workload for 0.07 to 0.10 ns of setup, which the
reads could not spare until t8.

Trials
------

.. list-table:: Sign-off figures (mW, ns); setup is the worst of func, capture and mbist at the slow corner, hold the worst at the fast corner
   :header-rows: 1

   * - Trial
     - Change
     - Workload
     - Clock network
     - Combinational
     - BIST
     - Setup
     - Hold
   * - 2.0 (run 047)
     - release 2.0
     - 48.68
     - 12.69
     - 8.08
     - 57.83
     - 0.327
     - 0.032
   * - t1
     - port gates; bound on the gate enables alone (library copy)
     - 46.28
     - 11.10
     - 7.14
     - 55.37
     - 0.030 (reset recovery)
     - 0.046
   * - t2
     - port gates; 2.0's bound on every net
     - 47.40
     - 11.91
     - 7.64
     - -
     - 0.291 (reads)
     - 0.011
   * - t3
     - port gates; bound on data paths only
     - 47.33
     - 11.18
     - 8.24
     - -
     - 0.321
     - 0.018
   * - t4
     - t3 and the held-field gates
     - 45.10
     - -
     - -
     - 54.20
     - 0.296 (reads)
     - 0.021
   * - t5
     - t4, lag 0.35 ns
     - 45.09
     - -
     - -
     - -
     - 0.319
     - -0.016 (SRAM address)
   * - t6
     - t5, data bound 1.0 ns and the GATE limit
     - 46.69
     - -
     - -
     - -
     - 0.162
     - -0.026
   * - t7
     - t5, vias at the LEF's resistance in the repair
     - 45.16
     - -
     - -
     - 54.28
     - 0.301 (a short lane)
     - 0.020
   * - t8
     - t7, lag overshoot and room of 0.05 ns
     - 45.14
     - 10.70
     - 7.83
     - 54.25
     - 0.351
     - 0.016
   * - t9
     - t8 with 2.0's bound on every net
     - 47.26
     - -
     - -
     - -
     - 0.392
     - 0.034
   * - t11
     - t8, trunk rule down the single-buffer chain, spare window
     - 45.17
     - -
     - -
     - -
     - 0.380
     - 0.021
   * - t12
     - t11 with no room past the latest register
     - 45.03
     - -
     - -
     - -
     - 0.332
     - -0.005

A dash is a figure not taken. t8's classes at global route were all at
0.358 ns or more (the reads the lowest). A release cut of t8's commit
(e7a070b, run 054) signed off with ``SIGNOFF PASS``, but the project's own
clock check failed three ways: the tree's top, built to the library's limit,
now ran as a chain of single buffers below ``core_clk_root`` whose last two
nets carried no trunk rule; a ``reg_clk`` spare flop, 0.049 ns ahead of the
median on the estimate, ended 0.088 ns ahead of the routed registers; and the
skew with derates was 0.776 ns. t9 put 2.0's bound back on the tree instead:
the trunk and spares passed, but the tree grew (insertion up to 2.748 ns),
the skew over all sinks reached 0.620 ns and the workload 47.26 mW, so that
was dropped. t11 keeps the tree at the library's limit, gives the trunk's
rule to the chain down to the first net that branches, and holds a spare
flop at most 0.02 ns ahead of its clock's median on the estimate. Its own
clock check passes but for the skew with derates (0.774 ns, skew 0.581 ns,
insertion 2.613 ns, ``reg_clk`` spares 0.588 to 0.644 ns against registers
0.600 to 0.610 ns). t12 shows what the room of 0.05 ns buys: without it the
skew is 0.502 ns (0.695 ns with derates) but a read lane's hold fails. t11
is what release 2.1 builds (run 055).

Attempts at the causes
----------------------

The power goals are met. In the terms of the requirement the attempts were:
the capture-lane clock (port gates, -1.3 mW from t2 against 2.0), the slew
bound and the tree buffers (the bound off the tree: -0.7 mW of clock network
and +0.6 mW of combinational cells between t2 and t3 without the held
fields, and -2.1 mW between t9 and t8 with them), and the free-running flops
(held fields, -2.2 mW from t3 to t4). The reads, the
hold miss and the lanes were fixed on the way.

What was not done or holds only in part
---------------------------------------

- The held-field gates save power only while the antennas agree on those
  fields, because each stage holds a different antenna every cycle. The
  locked workload starts every antenna together (design review RV21-1).
  At the bench's timeout run, where one antenna is dropped and its counts
  part from the others', t8's layout takes 41.72 mW against 44.99 mW for
  2.0's (``signoff/mikulov_ssc_timeout.toml``, no goal), so the gates still
  save there. A pass in which the antennas' symbol counts drift apart was
  not simulated.
- The skew with derates is over 0.6 ns, as in 2.0, and more so (0.774 ns in
  t11 against 2.0's 0.680 ns): the lanes may now end 0.05 ns past the latest
  register, and the port gate sits in every lane's clock path. Without the
  room (t12) it was 0.695 ns and a hold miss came back.
- The flow's power recovery was not tried as a stage.
