001 Trial placement on the plan's numbers
=========================================

The first synthesized netlist (34,263 cells, 10,099 registers, 723,621 um2 of
cells before scan; sha256 ef63e1a315beac2f...) was taken through floorplan,
macro placement, grid, scan swap, global placement, stitching and detailed
placement on the trial outline (2,256.48 x 1,504.44 um core), with the
channels at 80 um and the street at 100 um as the plan has them:

.. code-block:: text

   make pnr-report pnr-grid pnr-check FLOW_VARIANT=plan FLOOR_STREET_UM=100 FLOOR_OUTPUT_CHANNEL_UM=80

The run took 68 s on 8 threads. Setup met at the slow corner with ideal
clocks and placement parasitics (worst slack 0.31 ns, the macro read of
FIFO 3 into its DOUT capture). The trial global route was the weak point:
469 gcell edges were over their adjusted capacity, by 572 tracks in all,
though every one still had free tracks. Almost all of it is vertical, in the street where it meets channel N and
channel S. The capture flops of FIFOs 0 to 7 sit in the channels and their
read data runs north or south through the street to the alignment logic and
the combiner in the central band.

.. list-table::
   :header-rows: 1

   * - Region
     - Cell area (um2)
     - Row area (um2)
     - Density
   * - West logic region
     - 455,402
     - 1,123,253
     - 40.5%
   * - Channel N
     - 40,897
     - 87,216
     - 46.9%
   * - Channel S
     - 39,721
     - 87,216
     - 45.5%
   * - Central band
     - 367,494
     - 893,993
     - 41.1%
   * - Output channel
     - 24,946
     - 37,194
     - 67.1%
   * - Street beside the stacks
     - 7,622
     - 43,392
     - 17.6%

The output channel between OUT 0 and OUT 1 was also the densest region.
Both led to the wider street and output channel of run 002. The floorplan
check fails this layout on the street width of the settled config
(``FAIL macros: street 100.00 um, under 120.0 um``), and passes everything
else.
