002 Street and output channel at 120 um
=======================================

Same netlist as run 001. The street between the macro columns and the
channel between the two output macros were widened to 120 um, which narrows
the west logic region from 751 to 731 um. Streets of 120 and 140 um and a FIFO channel of 100 um were tried
first, with the output channel at 80 um:

.. list-table::
   :header-rows: 1

   * - Street / FIFO channel / output channel (um)
     - Tracks over the adjusted capacity
   * - 100 / 80 / 80 (run 001)
     - 572
   * - 120 / 80 / 80
     - 3
   * - 140 / 80 / 80
     - 13
   * - 100 / 100 / 80
     - 134
   * - 120 / 80 / 120 (this run)
     - 6

The wider FIFO channel barely helped, because the traffic is north-south in
the street, not along the channels. The output channel at 120 um brings its
density from 67% to 55%. The settled numbers are the defaults in
``flow/config.mk``.

Results, slow corner, ideal clocks, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001
     - Run 002
   * - Setup worst slack (ns)
     - 0.31
     - 0.20 (core_rst_n recovery); 0.49 on core_clk
   * - Setup TNS (ns)
     - 0
     - 0
   * - Hold worst slack before the tree (ns)
     - -0.51
     - -0.65
   * - Trial global route
     - 572 tracks over
     - 6 tracks over, all with free tracks
   * - Utilization (cells and macros over the core)
     - 55.9%
     - 55.9%
   * - Static drop VDD / VSS
     - 0.69% / 0.66%
     - 0.64% / 0.63%

Placement density by region:

.. list-table::
   :header-rows: 1

   * - Region
     - Cell area (um2)
     - Row area (um2)
     - Density
   * - West logic region
     - 442,975
     - 1,093,065
     - 40.5%
   * - Channel N
     - 39,993
     - 88,820
     - 45.0%
   * - Channel S
     - 40,757
     - 88,820
     - 45.9%
   * - Central band
     - 361,069
     - 883,440
     - 40.9%
   * - Output channel
     - 38,131
     - 69,074
     - 55.2%
   * - Street beside the stacks
     - 11,561
     - 54,437
     - 21.2%

Scan: 10,099 flops in eight chains of 1,262 or 1,263 flops. The 89
``reg_clk`` flops (AXI slave and its reset synchronizer) fall in chain 4,
ahead of one lockup latch (``scan_lockup_4_0``). Both reset synchronizers
are stitched in stage order, so no chain ends on a first stage. The scan
enable tree has 1,445 buffers in four levels of at most eight loads.

.. code-block:: text

   scan chains: [1262, 1263, 1262, 1263, 1262, 1262, 1263, 1262], 10099 of 10099 scan flops, 0 inverted links
   FLOORPLAN CHECK PASSED

The picture is ``runs/placement.png``.

Open points:

* The placed cells (934,487 um2 with scan, the scan enable tree and
  placement repair) exceed the trial estimate of 840,000 um2, so the core is
  at 55.9% against the 53% plan and the check passes by 0.1 point under its
  56% limit. At RTL freeze ``FLOOR_CELL_AREA_UM2`` becomes the freeze
  netlist's area with scan (this netlist: 878,404 um2 after the scan swap,
  which gives a core of 3.47 mm2).
* Hold is not repaired before the clock tree. The worst ends are the SRAM
  inputs, whose hold time is 0.85 to 1.0 ns at the slow corner.
* The hold and setup figures use ideal clocks and the ``flow.sdc`` budgets
  with ``scan_en`` free, so the scan enable tree is timed at 140 MHz.
* The drop figure uses a flat input activity of 0.2 (92 mW at the slow
  corner, no clock tree), not the workload.
