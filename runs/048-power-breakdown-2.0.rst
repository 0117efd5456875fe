048 Power figure repeatability and breakdown by cause, release 2.0
=================================================================

Release 2.0 misses its power goals (48.68 mW at the workload and 57.83 mW in
BIST, against 46.1 and 55.1 mW). This run checks how far the sign-off power
figure repeats between builds, and splits the power of run 047's build by
cause against release 1.5's build of run 034, scaled to 6.25 ns by
7.142/6.25 = 1.1427 (dynamic power only, leakage as it was).

Repeatability
-------------

We built e2486d4 again in a fresh clone: ``make synth`` and ``make
pnr-final`` at the flow's default of eight threads, then the sign-off power
runs of the workload and of BIST through the make rules that ``make
signoff`` uses for them (``signoff run signoff/mikulov_ssc.toml --only
power,ir`` and ``signoff run signoff/mikulov_ssc_bist.toml --only
power,ir,bench,placement,goals``, four threads, each in its own folder). The
synthesis and layout took 192 s and the two power runs 13 minutes. The same
clone then laid the commit out once more as a variant on four threads
(``FLOW_VARIANT=t4 FLOW_THREADS=4``).

.. list-table::
   :header-rows: 1

   * - Build
     - DEF SHA-256
     - Workload (mW)
     - BIST (mW)
   * - Run 047 (release, eight threads)
     - 70ba17cb...
     - 48.680846829137955
     - 57.82831842730232
   * - Repeat, eight threads
     - 70ba17cb...
     - 48.680846829137955
     - 57.82831842730232
   * - Repeat, four threads
     - 70ba17cb...
     - not run (same DEF and netlist)
     - not run

The routed netlist, the activity files and ``power/instances.tsv`` of both
power runs are byte-equal to run 047's, and the parasitics differ only in
their ``*DATE`` line. The sign-off's own thread count does not move the
figure either: run 047's whole sign-off run on eight threads and its
``func_ir`` run on four give the same 48.680846829137955 mW. The activity
comes from the held testbench's workload on the final netlist, started with
a fixed seed, so it repeats as well.

So for one commit, one set of tool versions and one kit, the power figure
repeats to the last digit. It moves with anything that changes the netlist,
the layout or the workload: the RTL, the bench and its models, the core
period in ``design.json``, the power settings of the sign-off files, the
flow's settings or placement seed, the tools or the kit. Thread counts other
than four and eight were not tried.

Run 038 put the spread between builds of the same settings at about 1 mW. We
found no such pair in the records. Run 038's rc4 and run 039's release build
are both 0a010cd, built in different sessions, and they agree (48.78 and
57.93 mW against 48.783 and 57.925 mW). The steps of that size in run 038
are between builds with different settings, such as rc3 to rc4 (the slew
bound, 0.80 mW more). A difference between two builds is therefore a
difference of the design or the flow, and is never noise.

Breakdown by cause
------------------

``make power-breakdown`` now adds sections D to I (``--causes``) and takes an
earlier release's run. It was run on run 047's build with 1.5's beside it::

   make power-breakdown POWER_RUN=<r047>/build/signoff/mikulov_ssc \
     POWER_BIST_RUN=<r047>/build/signoff/bist_ir \
     POWER_EARLIER_RUN=<r034>/build/signoff/mikulov_ssc POWER_EARLIER_DESIGN=<r034>/design.json

.. list-table:: Workload power by cause (mW)
   :header-rows: 1

   * - Cause
     - 1.5, scaled
     - 2.0
     - Change
   * - Clock network, tree cells and gates (D)
     - 11.442
     - 12.920
     - +1.478
   * - Free-running registers, internal power (E)
     - 20.860
     - 21.443
     - +0.583
   * - Repair, slew and hold cells (G)
     - 2.394
     - 3.872
     - +1.478
   * - Logic inside the units (H)
     - 4.345
     - 3.904
     - -0.441
   * - Rest (register switching and leakage, gated registers, macros, other)
     - 6.848
     - 6.542
     - -0.306
   * - Whole block
     - 45.889
     - 48.681
     - +2.792

The clock network here includes the 133 spare clock gates, which sign-off
counts as combinational (0.232 mW).

Clock network
~~~~~~~~~~~~~

The script traces ``core_clk`` and ``reg_clk`` from their ports over the
SPEF's connections, through buffers, inverters, delay cells and clock gates,
to the registers' and the macros' clock pins. A tree cell below a gate
belongs to that gate group's subtree. Any other tree cell belongs to a part
by what its fanout cone reaches: the macro edges reach only capture gates
and macro clock pins, the free-running tree only registers and the other
gates, and the trunk reaches both. In 1.5 the capture gates are one a port
and macro (20), in 2.0 one a byte lane (80). All 2,838 traced cells of 2.0
are accounted for, and no load of a clock net is left unplaced.

.. list-table:: Clock network by part (workload)
   :header-rows: 1

   * - Part
     - 2.0 cells
     - Wire (pF)
     - 2.0 (mW)
     - 1.5 cells
     - 1.5 scaled (mW)
   * - Port and trunk
     - 70
     - 3.633
     - 1.881
     - 44
     - 1.214
   * - Free-running tree
     - 686
     - 10.553
     - 8.712
     - 587
     - 7.983
   * - Macro edges
     - 24
     - 0.120
     - 0.169
     - 13
     - 0.165
   * - ``reg_clk`` tree
     - 25
     - 0.279
     - 0.200
     - 21
     - 0.243
   * - Capture gates
     - 80
     - 0.087
     - 0.148
     - 20
     - 0.037
   * - Subtrees behind the capture gates
     - 210
     - 2.268
     - 0.008
     - 167
     - 0.013
   * - Other gates and their subtrees
     - 1,743
     - 33.477
     - 1.802
     - 1,679
     - 1.787
   * - Total
     - 2,838
     - 50.417
     - 12.920
     - 2,531
     - 11.442

The free-running tree drives 2,725 register clock pins, whose own clock-pin
power (about 11.7 mW, an estimate) is in the registers' internal power and
not in this table. The macro edges are small: 24 cells and 0.12 pF of wire
reach the 80 lane gates and the 40 macro clock pins.

Run 038 counted 59 more ``buf_4`` and 64 more ``buf_8`` than 1.5 in its base
build and placed them at the lane gates. On the release build the surplus is
51 ``buf_4`` and 67 ``buf_8``, and it does not stand at the macro edges:

.. list-table:: Extra tree buffers against 1.5, by part
   :header-rows: 1

   * - Cell
     - Port and trunk
     - Free-running tree
     - Macro edges
     - Gated subtrees and ``reg_clk``
     - Total
   * - ``buf_4``
     - -1
     - +51
     - +1
     - 0
     - +51
   * - ``buf_8``
     - +11
     - +66
     - +3
     - -13
     - +67
   * - ``buf_16``
     - +14
     - -7
     - -4
     - -14
     - -11

So the clock network's 1.48 mW over 1.5 sits in the trunk (+0.67 mW, 33
``buf_16`` against 19) and the free-running tree (+0.73 mW), with 0.11 mW for
the 60 added lane gates. The free-running registers grew by 74 flops, 48 of
them in the mixer, which accounts for only part of the tree's 99 added cells.

Registers
~~~~~~~~~

A flop is free-running when its clock pin toggles at 0.99 times the core
clock or more. Of 10,469 flops, 2,767 are free-running and take 21.443 mW of
internal power, against 4.748 mW for the 7,702 gated ones. The pipeline's
seven stages take 2.39 to 2.78 mW each, the context read path 2.81 mW, the
mixer 1.39 mW and ``u_input`` 0.89 mW.

For a free-running flop we take the fraction of cycles in which D differs
from Q as its Q toggles per rising clock edge. The activity counts one value
a time step in a simulation without delays, and a flop clocked every cycle
changes Q at an edge exactly when D differs from Q. D's own toggles are not
used, because D may change and change back between edges. The file holds no
joint counts, so for a register of several bits the fraction of cycles in
which any bit changes is only bounded: at least its busiest bit, at most the
sum over its bits. A register holds in most cycles when that sum is under
0.5. The counts cover the whole run, reset and the idle tail included, as
the power figure does.

.. list-table:: Free-running registers by verdict (workload)
   :header-rows: 1

   * - Verdict
     - Registers
     - Flops
     - Power (mW)
   * - Holds in most cycles (sum under 0.5)
     - 170
     - 602
     - 3.186
   * - Changes in most cycles (busiest bit at 0.5 or more)
     - 53
     - 753
     - 6.903
   * - Not decided by the activity file
     - 74
     - 1,412
     - 12.756

Of the registers that hold, 373 flops (2.01 mW) are in the pipeline: the
stages' ``gap_count``, ``symbol_count``, ``window_count``, ``mom_log2``,
``soft_shift``, ``s1_timeout``, ``s7_drop``, the one-bit flags, and
``ev_overrun``. The largest single ones are the 16-bit ``gap_count`` copies
(0.4 to 0.7% of cycles, 0.088 mW each) and ``symbol_count`` (5 to 10%,
0.076 mW each). The undecided registers are the pipeline's data fields
(``sum_sq``, ``prompt_i``, ``early``, ``late``, ``transition`` and their
read-path copies), whose bits each change in 33 to 49% of cycles, so they
very likely change in nearly every cycle. The full list is
``build/power/candidates.txt``.

Macros, repair cells and logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros take 0.157 mW at the workload, 0.131 mW of it on the port A side
(writes). In BIST they take 7.256 mW, of which the BIST clock pins draw
3.07 mW (``A_BIST_CLK``) and 2.51 mW (``B_BIST_CLK``). Each pin's Liberty
internal power times its toggles adds up to the timer's internal power of
the macros.

The repair cells grew most: 9,478 ``rebuffer`` cells take 3.131 mW against
6,645 and 1.982 mW scaled, ``fanout`` 1,669 cells 0.581 mW against 926 and
0.324 mW, and ``load_slew`` 467 cells 0.072 mW against 166 and 0.017 mW.
The hold cells take 0.050 mW. The logic inside the units fell by 0.44 mW,
most of it in the context read path (1.093 against 1.434 mW).

SRAM reads
~~~~~~~~~~

The fraction of core cycles in which a port reads is the duty of the
wrapper's ``a_read_issued`` and ``b_read_issued`` flags, which are high in
the cycle after a read.

.. list-table::
   :header-rows: 1

   * - Macros
     - Workload, port A
     - Workload, port B
     - BIST, port A
     - BIST, port B
   * - ``u_fifos.g_fifo[0..4]``
     - 0
     - 1.51 to 1.52%
     - 5.02%
     - 4.14 to 4.23%
   * - ``u_fifos.g_fifo[5..7]``
     - 0
     - 1.52%
     - 3.38%
     - 4.20 to 4.23%
   * - ``u_output.g_bank[0]``
     - 0
     - 0.86%
     - 3.38%
     - 4.22%
   * - ``u_output.g_bank[1]``
     - 0
     - 0.66%
     - 3.38%
     - 3.38%

The lane gates of port A never open at the workload, and those of port B
open in about 1.5% of cycles, while every macro clock pin toggles in every
cycle.

Not done
--------

The fraction of cycles in which a whole register changes was not counted
for the 74 undecided registers. That needs a simulation that compares each
register with its value a cycle earlier. The four-thread layout was not
taken through the power runs, since its DEF and netlist equal the release's.
Glitch power is left out, as in the sign-off's power check.
