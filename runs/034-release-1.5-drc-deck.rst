034 Release 1.5 rebuilt, and the kit's whole DRC deck on it
============================================================

Run 032's build was lost with its machine before the whole DRC deck had
finished on it. We built release 1.5 again from a clean clone of 655ae9a with
``make signoff`` (36 minutes) and started the whole deck on the routed GDS as
soon as the sign-off run began, so that the two ran side by side.

The rebuild repeats run 032 to the last printed digit. ``make signoff`` ended
with ``SIGNOFF PASS mikulov_ssc: 28 passed`` and every own check passing
(``EM CHECK PASSED`` at both workloads, ``SCANSHIFT PASSED``, ``CLOCK CHECK
PASSED``, ``FLOORPLAN CHECK PASSED``, the routed netlist proved equal to the
RTL), and the ``runs/signoff.csv`` that it writes equals the committed one.

.. code-block:: text

   figures: ... synth_cells=37492 ... power_mw=40.166 period_ns=7.142
            setup_slack_ns=0.7402 hold_slack_ns=0.056515
   bist:    power_mw=47.883
   insertion delay        2.330 ns (limit 3.0 ns)  ok
   skew with derates      0.513 ns (limit 0.575 ns)  ok
   spare groups: worst distance 133.93 um (limit 150 um)

Whole DRC deck
--------------

``signoff run signoff/mikulov_ssc_fulldeck.toml --only drc --out
build/signoff/fulldeck``, main and extra rules, took 36 minutes (2,179 s)
beside the sign-off run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2179 s
   deck: ran 862 KLayout rules; markers in build/signoff/fulldeck/drc
   gds/wires: 0 shapes of the database are missing from the GDS
   gds/cells: 0 cells differ between the GDS and the database

We counted the markers in the nine report databases that the deck writes
(``front``, ``back``, ``wells`` and ``extra0`` to ``extra5``): 0 items under
862 rule categories. Density was not checked, as for every release, and the
SRAMs are the kit's black boxes. The GDS that the deck read is the hand-off
GDS (equal SHA-256).

Views against 1.4
-----------------

Release 1.4's views were built again from a clean clone of acab9dc (``make
synth``, ``make pnr-final``, ``make eco handoff``), and ``make compare-views
VIEWS_EARLIER=`` that folder was run on this build. We stopped that build once
1.4's LEF, pin list, SDC and Liberty files were written, during the power run
of its supply report, so 1.4's supply report and model comparison were not
rebuilt here.

.. code-block:: text

   pin order: 204 pin shapes, equal
   outline: 14 lines, equal
   pin shapes: 196 pins, equal
   obstructions: 14 lines, equal
   antenna figures: 185 of 186 pins differ (bist_done, bist_en, bist_fail, core_rst_n, reg_clk and more)
   VIEWS EQUAL

This is run 032's result again. With the antenna lines set aside, ``diff``
finds the two LEF files equal, and the pin lists are equal byte for byte. The
four SDC files have the same number of lines as 1.4's, and once the reference
clock pins of the port budgets are set aside no line differs. The reference
registers are ``u_context.g_antenna[2].stored_subcarrier_freq[16]$_DFF_PP0_``
and ``u_axi.s_axi_rdata[16]$_DFFE_PP0P_`` (1.4: ``u_pipeline.s7_dump$_DFF_PP0_``
and ``u_axi.req_wdata[9]$_DFFE_PP0P_``).

The integration notes' figures of 1.5 (power, clock trees, Liberty insertion
delays, margins at each budget, the model comparison, spare and revision
counts, SDC reference registers) were refreshed from this build. They had
been taken from the candidate build of a762c21, whose layout differs slightly
from 655ae9a's.

CI (``.ci/run`` on a clean clone of 653ef3d, whose design and flow files are
main's, with an empty HOME) passed 11 of 11 checks in 17 minutes.
