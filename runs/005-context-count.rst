005 and 006 Synthesis at eight and nine contexts
================================================

The first synthesis of the whole design, at commit caa13ad: ``make synth``
at the planned CONTEXT_COUNT of 8 (run 005), and ``make synth
CONTEXT_COUNT=9`` with the top parameter overridden on the command line only,
to count what one more context costs (run 006). Both ran at the slow corner
against ``constraints/flow.sdc`` on four threads, in 21 s and 25 s. The
netlist of run 005 was proved equal to the RTL (``make equiv``, 17 s), and so
was a netlist written from the flow's placed, scan-stitched database.

.. code-block:: text

   005: 34263 cells, 10099 of them registers, area 1686287.4; the clock of 7.14 ns
        is met with 0.03 ns to spare, by an estimate of the layout
   006: 36683 cells, 10912 of them registers, area 1838968.7; the clock of 7.14 ns
        is met with 0.03 ns to spare, by an estimate of the layout

Counts leave buffers and ties out, as the planned size does. Areas are in
square microns.

.. list-table::
   :header-rows: 1

   * - Figure
     - N = 8 (run 005)
     - N = 9 (run 006)
     - One more context
   * - Logic cells
     - 22,267
     - 23,889
     - +1,622
   * - Flops
     - 10,099
     - 10,912
     - +813
   * - Logic cells and flops
     - 32,366
     - 34,801
     - +2,435 (+7.5%)
   * - Buffers and ties
     - 1,887
     - 1,871
     - -16
   * - Macros
     - 10
     - 11
     - +1
   * - Cell area
     - 723,621
     - 780,036
     - +56,415
   * - Cell and macro area
     - 1,686,287
     - 1,838,969
     - +152,681 (+9.1%)

At eight contexts the design holds 32,366 logic cells and flops, 1.1% over
the planned 32,000, so CONTEXT_COUNT stays at 8. A ninth context would also
bring an eleventh macro and lower each antenna's sample rate to 15.6 MS/s,
which gives 1.94 Msym/s at eight samples per symbol, under the 2.1 Msym/s
that the design must reach.

Where the cells are at eight contexts, from the unit names that synthesis
keeps in the flat netlist:

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells
     - Flops
     - Cell area
   * - ``u_context``
     - 2,743
     - 4,814
     - 268,602
   * - ``u_pipeline``
     - 4,218
     - 2,084
     - 142,876
   * - ``u_fifos`` (8 macros)
     - 2,922
     - 1,389
     - 98,884
   * - ``u_engine``
     - 3,949
     - 317
     - 55,643
   * - ``u_combiner``
     - 2,919
     - 299
     - 42,301
   * - ``u_regs``
     - 1,995
     - 440
     - 41,304
   * - ``u_output`` (2 macros)
     - 749
     - 346
     - 25,219
   * - ``u_snr``
     - 1,566
     - 160
     - 24,320
   * - the rest (top, input, AXI, alignment, BIST, resets)
     - 1,206
     - 250
     - 24,474

Keeping the units' names costs 496 buffers at their borders (0.5% of the cell
area): a flat build of the same RTL gave 22,266 logic cells, the same flops
and 720,016 um2.

Not checked here. The slack is synthesis's own estimate of the layout, and
the margin is thin: 26 ps on the FIFO occupancy count (30 cells deep) and 49
ps on the subcarrier frequency state of the loop engine. Timed with ideal
clocks and without the buffers that layout adds, the worst path misses by
1.27 ns (the SNR estimator's mean square) with 200 ns of negative slack in
all, so the placement's own timing decides. Hold is not timed in synthesis.
Run 006 was only counted: it was neither linted nor simulated at nine
contexts, and its BIST controller still serves ten macros.
