013 Trials on the two thinnest margins
======================================

The frozen layout (runs 010 and 011) has two thin margins: hold at the fast
corner (0.050 ns at sign-off) and clock skew with derates (0.575 ns against
0.6 ns). We read the paths behind each, and ran three layout variants from
the same netlist, each a cheap change of one setting that the paths point to.
None was adopted, and the released layout stays that of run 011.

What sets the margins
---------------------

Hold. The worst hold path at sign-off (fast corner, every mode) is a scan
chain link, from ``u_context.g_antenna[2].stored_carrier_integ[14]`` to the
scan input (SCD) of ``u_context.g_antenna[7].stored_carrier_integ[14]``. The
two flops sit on different clock-gated branches, and the capture branch
arrives 0.16 ns after the launch branch:

.. code-block:: text

     0.1329    0.9086 v u_context.g_antenna[2].stored_carrier_integ[14]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
     0.0004    0.9090 v u_context.g_antenna[7].stored_carrier_integ[14]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)
     ...
               0.9320 ^ u_context.g_antenna[7].stored_carrier_integ[14]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
     0.0500    0.9820   clock uncertainty
    -0.0919    0.8587   library hold time
               0.0503   slack (MET)

The flow repairs hold to 0.1 ns on the global route's estimate, and the
extracted wires of the detailed route take up to 0.05 ns of that. Of the
endpoints at sign-off's fast corner, 2 are below 0.06 ns, 24 below 0.08 ns,
242 below 0.10 ns and 3,098 below 0.15 ns. Of those 3,098, 2,675 are scan
inputs, and the rest are SRAM data inputs and port registers.

Skew. The skew over all sinks at the slow corner (0.417 ns) is mostly the
macro lead that the flow asks of the tree builder (0.25 ns, so that the SRAM
read paths have room), on top of the registers' own spread of 0.17 ns
(1.904 to 2.070 ns between the 1st percentile and the latest). The derates
of 0.95 and 1.05 on the 2.07 ns insertion delay add the remaining 0.16 ns.
A lower lead or a shorter tree would widen the margin.

Trials
------

Each variant was run through the whole layout flow (``make pnr-final
FLOW_VARIANT=NAME`` with the setting given on the command line, about two
minutes each) and timed by the flow's own final reports, each corner in a
session of its own. The flow's fast-corner reading of the released layout
was 0.059 ns, against sign-off's 0.050 ns.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Skew with derates (ns)
     - Hold buffers
   * - released (run 011)
     - none
     - 0.648
     - 0.059
     - 0.575
     - 1,295
   * - ``hold13``
     - ``HOLD_SLACK_MARGIN`` 0.13
     - 0.526
     - 0.061
     - 0.563
     - 2,161
   * - ``lead20``
     - ``CLOCK_MACRO_LEAD_NS`` 0.20
     - 0.455
     - 0.039
     - 0.473
     - 1,137
   * - ``both``
     - both changes
     - 0.534
     - 0.047
     - 0.472
     - 2,067

The wider hold margin added 866 buffers and moved the worst hold path to a
scan input port (``scan_in[1]``), which stayed at 0.061 ns, so hold gained
2 ps. The lower lead narrowed the skew by 0.1 ns as expected, but the SRAMs'
clocks then come later against the FIFO write data, and hold at the SRAM data
inputs fell to 0.039 ns. Setup moved on the ``core_rst_n`` recovery path,
which varies with every placement (runs 009 and 010).

So neither change widens one margin without narrowing the other, and we
kept the released layout. What would widen both is a scan chain order that
keeps each link inside one clock-gated branch, and a hold margin applied to
the SRAM data inputs alone. Both change the layout's structure and were left
for a later release. No target was changed.
