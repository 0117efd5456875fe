009 Routed layout, supply tap short and sign-off of the layout checks
=====================================================================

The flow now goes from placement to a routed and filled layout, its GDS and
the hand-off views (``make pnr-cts pnr-grt pnr-route pnr-final handoff``, on
8 threads). From placement to the GDS it took about six minutes on a shared
machine, two of them in the tree stage (tree and repair). Detailed routing
takes ten seconds.

Supply tap short
----------------

The first detailed route ended with five violations it could not mend:

.. code-block:: text

   Violations left: 5 Short on TopMetal2.
     1 at ( 391.58 1533.80 ) - ( 396.58 1549.80 ): pins or wires hemmed in by obstructions or supply wires
     1 at ( 571.58 0.00 ) - ( 576.58 16.00 ): pins or wires hemmed in by obstructions or supply wires
   violation type: Short
           srcs: net:VDD net:VSS

One short sat at each supply tap. The VDD and VSS pads of a tap are placed on
the nearest TopMetal1 strap of each net, and these are half the mesh pitch
apart (15 um), so pads of 20 um overlapped by 5 um. The floorplan check and
``check_power_grid`` do not see it, and the placement runs never routed. The
pads are now 12 um wide (``SUPPLY_TAP_WIDTH_UM``), which leaves 3 um against
the TopMetal2 spacing of 2 um and still covers the 9 um strap under each tap,
so the via arrays are unchanged. After that the router finished with no
violation. The placement is the same as in run 004 (worst slack 0.41 ns,
hold -0.63 ns before the tree), and the floorplan check passes.

Antennas were repaired after detailed routing with 100 jumpers and 9 diodes
(105 nets, then 3), after which ``check_antennas`` finds none. The rows were
filled with 112,985 fill cells and no decap cells.

Sign-off of the layout checks
-----------------------------

``signoff run signoff/mikulov_ssc.toml --only
slack,electrical,clocks,routing,antenna,placement,macros,grid`` was run three
times, each on the layout of its own flow run:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Checks
     - Setup slack (ns)
     - Hold slack (ns)
     - Register skew (ns)
   * - ``layout1``
     - macro lead 0.3 ns
     - 8 of 8 pass
     - 0.641
     - 0.060
     - 0.163
   * - ``layout2``
     - macro lead 0.25 ns
     - 8 of 8 pass
     - 0.152
     - 0.026
     - 0.228
   * - ``layout3``
     - Metal3 adjustment 0.4
     - 8 of 8 pass
     - 0.073
     - 0.051
     - 0.253

``layout1`` passed, but the timer's own latency report at the slow corner
gave 0.62 ns between the earliest macro pin (1.55 ns, early arrival) and the
latest register (2.17 ns, late arrival), over the 0.6 ns target:

.. code-block:: text

      1.55         network latency u_output.g_bank[1].u_ram.u_macro/B_CLK
              2.17 network latency u_context.g_antenna[1].stored_held_sum_sq[19]$_DFF_PP0_/CLK
   ---------------
      1.55    2.17 latency
              0.62 skew

The lead asked of the tree builder was lowered from 0.3 to 0.25 ns, which the
routed tree gives as 0.21 to 0.24 ns. That changed the tree, and the global
route then had 3 tracks over capacity (run 008), which the Metal3 adjustment
cured. ``layout3`` is the final layout. Its three register figures of
sign-off are at the slow corner (setup, in the engine's loop filter) and the
fast corner (hold, at the SRAM data inputs).

Final layout, each corner in a session of its own with its parasitics
(capacitance of the extraction times 1.12 at the slow corner and 0.88 at the
fast one):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Worst setup slack (ns)
     - 0.078
     - 2.330
   * - Setup TNS (ns)
     - 0
     - 0
   * - Worst hold slack (ns)
     - 0.186
     - 0.038
   * - Insertion delay over all sinks (ns)
     - 1.742 to 2.161
     - 0.734 to 0.884
   * - Skew over all sinks, late arrivals (ns)
     - 0.418
     - 0.150
   * - Skew with derates (ns)
     - 0.584
     - 0.220
   * - Macro lead on the mean register (ns)
     - 0.214
     - 0.090
   * - Macro lead on the 1,286 registers at macro pins (ns)
     - 0.239
     - 0.103

Slew, capacitance and fanout limits hold everywhere. The design has 45,115
cells without fill (1,975 clock buffers, 865 hold buffers, 9 diodes), 976,410
um2 of cell area and 57.1% utilization. Wire is 2.86 m, none of it on Metal1
or above Metal5.

Open points
-----------

* The margins are thin: 73 ps of setup and 51 ps of hold at sign-off. Setup
  varied from 0.64 to 0.07 ns over the three layouts as the tree changed, on
  the same logic path family, so it is not under control of the flow's
  settings yet. Hold at the fast corner binds at the SRAM data inputs, where
  the lead is only 0.09 ns. The repairs run on nominal wires, while sign-off
  takes the fast corner at the least capacitance, which cost about 0.06 ns of
  the 0.1 ns hold margin.
* The skew with derates (0.584 ns) is within the target by 16 ps.
* drc, lvs, power, ir and the other checks were not run here.
* The hand-off views were written (``build/handoff``) but not read back by a
  top level.
