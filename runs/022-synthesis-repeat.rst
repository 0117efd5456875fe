022 Synthesis repeatability
===========================

During the 1.2 work synthesis reported 4,814 context flops in some runs and
4,822 in others, the difference being bit 0 of ``stored_held_sum_sq`` in each
of the eight antennas. A rebuild has to give the signed-off netlist, so we
checked whether two syntheses of one commit can differ.

Runs
----

Commit 1f3ca4f was synthesized twelve times, each into a folder of its own.
Six runs were ``make synth BUILD=DIR`` at the script's four threads, one after
the other. Three ran a copy of ``tools/synth.tcl`` with the thread count set
to 1, 2 and 3, and two ran at two threads side by side. The twelfth was the
plain ``make synth`` of the rebuild in run 021. The commits on either side of
the two counts, 52dc76d and bb2addf, were synthesized three times each at
four threads, and bb2addf once more at each of 1, 2 and 3 threads. Every run
took 7 to 11 seconds.

.. list-table::
   :header-rows: 1

   * - Commit
     - Runs
     - Threads
     - Netlist (MD5, first 12 digits)
     - Context flops
     - Cells
   * - 52dc76d (isolation gates)
     - 3
     - 4
     - 24d97d8eac97
     - 4,814
     - 38,124
   * - bb2addf (memory-side gates)
     - 6
     - 1, 2, 3, 4
     - 1e001b2b9be9
     - 4,822
     - 37,484
   * - 1f3ca4f (release 1.2)
     - 12
     - 1, 2, 3, 4
     - e4d465e55f97
     - 4,814
     - 37,478

Every netlist of 1f3ca4f equals the one that run 019 signed off, byte for
byte, and so does ``cell_counts.txt``. Among the other outputs only
``synth.log``, ``run.json``, ``seconds.txt`` and the CPU time and memory lines
of ``results.txt`` differ. The cell totals of 52dc76d and bb2addf are those of
runs 018-isolation and 018-memory-gates.

Cause
-----

Synthesis of one commit is repeatable here: the two counts belong to
different commits. The register list in ``stages/ladder.txt`` shows it:

.. code-block:: text

   1f3ca4f, 52dc76d:
   u_context/g_antenna[0].stored_held_sum_sq[0]   removed   -   -   -   unused
   bb2addf:
   u_context/g_antenna[0].stored_held_sum_sq[0]   kept   u_context/g_antenna[0].stored_held_sum_sq[0]$_DFF_PP0_   Q   same   -

The bit is never read. The SNR estimator takes
``snapshot_sum_sq >> cfg_mom_log2``, and the register file holds MOM_LOG2 to
1..8, so bit 0 never reaches ``mean_of_squares``. Under the keep policy of
``tools/synth.tcl`` synthesis still drops a register once it proves that
nothing needed depends on it, and here that proof reaches across the register
file, the context file and the estimator. It succeeded at 52dc76d and at
1f3ca4f and failed at bb2addf, although bb2addf changed only the memory side
(FIFO bank, collars, BIST controller, output buffer, SRAM wrapper and the top).
We did not find out why. ``u_axi.req_wdata[31:28]`` are removed as unused at
all three commits.

The flop count can therefore change with an unrelated edit, and the scan
chain lengths with it (1,267 or 1,268 flops in 1.2). It does not change
between two runs of one commit, so no setting of the synthesis script is
needed and ``tools/synth.tcl`` is unchanged. To settle the count in the
source, the context file could store only bits 26:1 of the held sum of
squares. That is an RTL change and was not made.

Not done
--------

Only this machine and the synthesis version named in ``tools/README.rst`` were
tried. The project pins synthesis
to four threads in ``tools/synth.tcl``, so more threads were not tried. The
memory-side change that flipped the proof was not reduced to a smaller case.
