056 Placement draws of release 2.2's netlist
==============================================

Release 2.2 changes the FIFOs' write filter and the alignment (a word that
reaches a FIFO holding 256 words is dropped and counted, and pressure comes
only from a full FIFO whose head is k and readies only a lagging antenna's
empty FIFO), and, at 9 and 10 contexts only, the combiner's widths, the
bubble window and the register map. Synthesis of 6cf4bba gives the same
eight-context netlist, byte for byte, as that of 5d944a0, which has the FIFO
change alone, so the changes for 9 and 10 contexts leave the eight-context
layout alone. Against 2.1 (0af75d7) the netlist has 9 flops more (eight
lagging flags and the pressure register) and 777,940 um2 of cells against
776,388 um2. Synthesis also placed many cells of unchanged units
differently, so the layout is a new draw throughout.

Each draw was built from 6cf4bba with ``make pnr-final`` (draws 2 to 4 as
variants ``draw2`` to ``draw4`` with ``GLOBAL_PLACEMENT_ARGS="-random_seed
N"``, four threads) and signed off with ``signoff run
signoff/mikulov_ssc.toml --only slack,power,clocks`` (``-D variant=drawN``).
2.1 is run 055's release build of 0af75d7, whose power run was rebuilt here
by ``make handoff`` with the same figure.

.. list-table:: Sign-off figures (mW, ns); setup is the worst of func, capture and mbist at the slow corner, hold the worst at the fast corner; skew from the flow's final report
   :header-rows: 1

   * - Layout
     - Workload
     - Clock network
     - Setup
     - Worst setup path
     - Hold
     - Skew, with derates
   * - 2.1 (run 055)
     - 45.17
     - 10.68
     - 0.380
     - reads
     - 0.021
     - 0.581, 0.774
   * - default draw
     - 46.25
     - 11.57
     - 0.302
     - capture mode: ``core_rst_n`` to FIFO 3's port B read flag (recovery)
     - 0.016
     - 0.589, 0.776
   * - draw 2
     - 45.27
     - 10.75
     - 0.368
     - FIFO 1 read, lane B0
     - 0.050
     - 0.571, 0.746
   * - draw 3
     - 46.39
     - 11.43
     - 0.128
     - ``u_regs.dropped[1]`` to FIFO 5's count
     - 0.013
     - 0.551, 0.737
   * - draw 4
     - 46.25
     - 11.67
     - 0.392
     -
     - 0.018
     - 0.565, 0.767

The spread is in the clock network. In the default draw the tree's buffers
take 11.25 mW against 10.35 mW in 2.1: the sink centroid moved 37 um east,
so the trunk has six buffers instead of five, and the free-running tree uses
148 ``buf_8`` and 12 ``buf_2`` where 2.1 has 94 and 72 (``make
power-breakdown`` against run 055's power run). The logic of every unit is
within 0.2 mW of 2.1's. The repair buffers add 0.31 mW.

The default draw's capture-mode recovery runs from the reset pin through
the test-mode bypass and about 40 slew buffers, 5.7 ns, to a read flag of
FIFO 3. Draw 3's path from the drop register of antenna 1 to FIFO 5's count,
through the active set and the write filter's new limit term, carries an
``inv_1`` that drives 0.106 pF (0.53 ns). Both are placement effects of long
nets. Neither reaches the goal's margin in draws 2 and 4.

Draw 2 meets the power goal by 0.83 mW and the setup goal by 0.055 ns, and
it is the release draw (``GLOBAL_PLACEMENT_ARGS = -random_seed 2`` in
``flow/config.mk``, 0503b9f). Its own clock check passes but for the skew
with derates, 0.746 ns, which is open. The BIST run's power, DRC, LVS and
the other checks were not run on these draws.

Run 057 supersedes this choice: the alignment rule changed after this run,
and draw 4 of the final netlist is the release draw.
