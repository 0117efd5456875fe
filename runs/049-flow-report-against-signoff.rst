049 Flow timing report against sign-off on release 2.0
======================================================

On release 2.0's layout (e2486d4, run 047) the flow's final report at the
slow corner gives 0.292 ns of worst setup and sign-off gives 0.327 ns. Two
things differ, and they do not meet at the same path: the parasitics, and
the constraints. The flow's extraction gives every via a tenth of the kit's
resistance and about 4% more capacitance than sign-off's extractor, and the
flow constraints leave ``scan_en`` free at speed, where every sign-off mode
holds it. With sign-off's SPEF and the func constraints, the flow's own
timer gives 0.326 ns on sign-off's worst path. The flow now extracts with
the kit's via resistances and also times the final layout in each sign-off
mode.

How it was compared
-------------------

``make timing-compare`` (``flow/timing_compare.tcl``,
``scripts/timing_compare.py``) times a routed layout at the slow corner in
the layout tool's timer, one session a step, and lists each step's worst
setup and its endpoints' offsets from sign-off's slack table
(``timing/func/slow_1p08V_125C/sta.tsv``). It read run 047's build in a
clean clone, which was only read:

.. code-block:: text

   make timing-compare COMPARE_DIR=build/timing_compare/r22 \
     COMPARE_LAYOUT=<run 047 build>/flow/results/ihp-sg13g2/mikulov_ssc/base \
     COMPARE_SIGNOFF=<run 047 build>/signoff/mikulov_ssc

Each step keeps the ones before it:

- ``flow``: the flow's report as it runs, on ``6_final_slow.spef``, the flow
  constraints (``1_2_yosys.sdc``) and the spare gates' enables taken off their
  ties. It gives the report's 0.292 ns again.
- ``spef``: sign-off's extraction (``parasitics/slow_1p08V_125C.spef``).
- ``tied``: the spare enables left on their ties, as sign-off reads them.
- ``sdc``: ``constraints/func.sdc`` in place of the flow constraints.
- ``session``: every clock set propagated after the constraints and the SPEF
  read again, as sign-off's session does.

Five sessions took 19 s on four threads.

Result
------

.. list-table:: Worst setup at the slow corner (ns); offsets are the step's
   slack less sign-off's on 31,305 to 31,309 internal endpoints
   :header-rows: 1

   * - Step
     - Worst
     - Endpoint
     - Mean offset
     - 1% to 99%
     - Within 5 ps
   * - flow
     - 0.292
     - ``u_pipeline.s5_transition_hold[18]`` D
     - -0.0020
     - -0.0739 to +0.0507
     - 39%
   * - spef
     - 0.224
     - ``u_output.g_bank[1]`` lane 2 ``b_lane_data[4]`` SCE, from ``scan_en``
     - -0.0004
     - -0.0016 to +0.0006
     - 100%
   * - tied
     - 0.224
     - the same
     - -0.0004
     - -0.0016 to +0.0006
     - 100%
   * - sdc
     - 0.326
     - FIFO 5 lane 0 ``a_lane_data[6]`` D, from the macro's ``A_DOUT[6]``
     - -0.0003
     - -0.0016 to +0.0007
     - 99.9%
   * - session
     - 0.326
     - the same
     - -0.0003
     - -0.0016 to +0.0007
     - 99.9%
   * - sign-off
     - 0.327
     - the same
     -
     -
     -

With the flow's SPEF and the func constraints (the order reversed), the
worst stays 0.292 ns on the same path, so neither difference alone explains
the gap. The two report lines are:

.. code-block:: text

   6_final_timing_slow.rpt:  setup worst slack max 0.292, wns max 0.000, tns max 0.000, 0 failing endpoints
   sign-off sta.tsv:         worst  max  0.326885

What was the same in both, read from the reports and the sessions:

.. list-table::
   :header-rows: 1

   * - Item
     - Flow report
     - Sign-off
   * - Libraries
     - ``sg13g2_stdcell_slow_1p08V_125C`` and the SRAM's ``slow_1p08V_125C``
     - the same two files
   * - RC corner
     - capacitance times 1.12 (``C_UNIT 1.12 PF``)
     - the same
   * - Derates
     - 0.95 early, 1.05 late on cells and nets (``constraints/clocks.sdc``)
     - the same file
   * - Uncertainty
     - 0.21 ns setup, 0.05 ns hold
     - the same
   * - Clocks
     - propagated, on-chip variation, pessimism removal on
     - the same. Setting them again changed no slack.
   * - Spare enables
     - freed in the report's session
     - tied. Freeing them changed no slack.

Parasitics
~~~~~~~~~~

Both extract with the same rules file, but the flow's SPEF holds a quarter of
sign-off's resistance. The platform's RC settings give Via1 to Via4 2 ohms
(``set_layer_rc -via Via1 -resistance 2.0E-3``), a tenth of the 20 ohms of
the technology LEF, and ``set_layer_rc`` writes that value into the
database's cut layers, where every stage's database keeps it and the final
extraction takes it. Sign-off sets the kit's values before it extracts.

.. code-block:: text

   6_final.odb cut layers:   Via1 2.0  Via2 2.0  Via3 2.0  Via4 2.0  TopVia1 0.4  TopVia2 0.22
   u_context._01274_ (two Via1, two Via2, 2.9 um of Metal3):  flow 9.58 ohms, sign-off 81.81 ohms

.. list-table:: Extractions of the release layout at the rules' own capacitance
   :header-rows: 1

   * - Extraction
     - Resistance, sum over nets
     - Capacitance, sum over nets
   * - Flow as it ran (vias at 2 ohms)
     - 2.32 Mohm
     - 498.1 pF
   * - Layout tool, kit's vias
     - 9.97 Mohm
     - 498.3 pF
   * - Sign-off
     - 10.01 Mohm
     - 479.2 pF

With the kit's vias the layout tool's resistance is sign-off's within 0.4%.
Its capacitance stays 4.0% higher in total, and sign-off's is 7.5% lower on
the median net. The extractors differ, not the rules. An older version of
the layout tool's extractor comes to 1.4% above sign-off (its lines are in
``tools/logs/049-flow-report-against-signoff.txt``).

The two differences move paths in opposite directions. On the flow's worst
path the launch and capture clocks leave the trunk on different branches.
Sign-off's wires make the data 0.086 ns faster (5.290 to 5.204 ns from the
clock pin) with its lower capacitance, while its via resistance slows the
launch clock by 0.069 ns and the capture clock by 0.059 ns.

.. list-table:: Setup slack at three endpoints (ns), slow corner
   :header-rows: 1

   * - Endpoint
     - Flow
     - Sign-off's SPEF, flow constraints
     - Kit's vias, layout tool's extraction, func
     - Sign-off
   * - ``s5_transition_hold[18]`` D
     - 0.292
     - 0.369
     - 0.278
     - 0.370
   * - FIFO 5 ``a_lane_data[6]`` D
     - 0.341
     - 0.326
     - 0.337
     - 0.327
   * - output bank 1 ``b_lane_data[4]`` SCE
     - 0.300
     - 0.224
     - not timed
     - not timed

Constraints
~~~~~~~~~~~

The flow's report reads the repair's constraints (``constraints/flow.sdc``),
which leave ``scan_en``, ``test_mode`` and ``bist_en`` free, so ``scan_en`` is
timed at speed into every scan enable with the BIST budget. Sign-off reads
each mode's file, and every mode holds ``scan_en`` by case analysis. With
sign-off's wires the slowest of those paths, into the output bank's read
capture flops, is the worst of the flow constraints at 0.224 ns. The
path-delay group differs too. The flow times ``core_rst_n`` into the
register file's read data (1.460 ns), a path that func does not time, and
func's worst there is the synchronizer's first stage (5.475 ns).

Flow change
-----------

- The final stage restores the technology LEF's via resistances before it
  writes the final database and extracts (``flow/final_vias.tcl``, as
  ``PRE_FINAL_REPORT_TCL``). The repairs' estimates keep the platform's
  values.
- The final layout is also timed in each sign-off mode at the slow and fast
  corners (``6_final_MODE_timing_CORNER.rpt``), with the mode's own
  constraints. The report against the flow constraints stays, because it is
  what the repairs work on.

Both were shown on run 047's layout by running the flow's final report
stage, the corner parasitics and the timing reports of this branch on a copy
of its ``6_1_fill.odb`` (``make do-6_report``, then the ``run`` sessions of
``final_spef.tcl`` and ``report_timing.tcl`` that ``flow/flow.mk`` makes,
44 s on four threads):

.. code-block:: text

   [INFO FLW-0082] Via1: 2.0 to 20 ohms per cut.
   [INFO FLW-0082] TopVia1: 0.4 to 4.0 ohms per cut.

.. list-table:: Final reports before and after the change (ns), against sign-off
   :header-rows: 1

   * - Report
     - Before
     - After
     - Sign-off
   * - Setup, slow, flow constraints
     - 0.292
     - 0.193 (``scan_en``)
     - not timed
   * - Setup, slow, func, capture and mbist
     - not reported
     - 0.278
     - 0.327
   * - Setup, slow, shift
     - not reported
     - 23.518
     - 23.501
   * - Hold, fast, flow constraints
     - 0.014
     - 0.039
     - not timed
   * - Hold, fast, every mode
     - not reported
     - 0.039 (FIFO 5 ``A_DIN``)
     - 0.032 (FIFO 5 ``A_DIN[0]``)
   * - Hold, slow, func
     - not reported
     - 0.095
     - 0.095

After the change the flow reads setup 0.049 ns short of sign-off at the
worst and 0.022 ns short on the mean endpoint. 99% of endpoints read at most
0.009 ns above sign-off, and none more than 0.020 ns. Before it, the offsets ran from 0.074 ns
short to 0.051 ns over at the 1% tails (0.113 ns over at the most), so a
layout idea could be judged better than sign-off would find it.

Open and unchecked
------------------

- The rest of the gap is the extractors' capacitance. It was not closed. An
  older version of the layout tool's extractor brought the worst
  to 0.325 ns and the mean offset to -0.001 ns, but with a wider spread
  (-0.042 to +0.020 ns at 1% and 99%), and was not adopted.
- Hold at the fast corner now reads 0.007 ns above sign-off at the same
  endpoint. Before the change the flow constraints read it 0.018 ns below.
- With the same SPEF and constraints the two timers still part by 0.0007 ns
  at the worst path (the clock port's driver and the macro's output slew),
  by 0.148 ns at the 74 output ports, which sign-off reads better, and by up
  to 0.034 ns at 31 internal endpoints. The ports' budgets count from a
  reference register, which the two sessions choose differently
  (``stored_sum_abs[3]`` against sign-off's ``stored_held_late[11]``, both
  in antenna 1), but the arrivals of those two differ by 0.001 ns, so the
  cause was not found.
- The change was not run through a whole flow from synthesis, and no
  sign-off run was made on it. The layout itself does not change. Only the
  final database's cut resistances, the SPEF files and the reports do.
- The typical corner is not among the mode reports.
