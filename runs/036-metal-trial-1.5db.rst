036 Trial metal revision on release 1.5's routed database
=========================================================

Design review RV5-6 left one question open. From release 1.5 the routing
blockages over the revision tie outputs stay in the routed database, and a
strap move needs Via1 and Metal2 over the free tie's output, which the Metal2
blockage forbids. A metal change must therefore delete the bit's blockages
first, but no strap had been routed that way. This run makes a trial metal
revision on release 1.5's routed database: revision bit 0 moves from its
tie-low to its tie-high, so that REVISION would read 0x00001501. The trial is
never released and ``make signoff`` does not run it.

The start is the routed database of a build of a clean clone of 655ae9a
(release 1.5), whose own sign-off run in the same build passed. The stage
copied it into its own folder and ran on the copy. CLONE below stands for
that clone's folder:

.. code-block:: text

   make metal-trial METAL_BASE=CLONE/build/flow/results/ihp-sg13g2/mikulov_ssc/base \
     METAL_BASE_REPORTS=CLONE/build/flow/reports/ihp-sg13g2/mikulov_ssc/base \
     METAL_BASE_SYNTH=CLONE/build/synth METAL_RTL_COMMIT=655ae9a

   6_final.def  sha256 1b9f996f8e34a6f1186b880018bcf175754767ae7d7286aacb8f325446244a36
   6_final.odb  sha256 9ae01f63df92923bb98f1861c75308444c9481176d2db3b2126e174d2c717ab8

What the stage does
-------------------

The stage (``metal/metal.mk``) follows release 1.4's change (run 026). In a
scratch session on the routed database it finds bit 0's pair by its names,
checks that ``u_regs.metal_revision[0]`` is on the tie-low, and deletes the
pair's three blockages: Metal3 over the tie-low's output and Metal2 and
Metal3 over the tie-high's. It then swaps the two tie outputs' nets, so that
the tie-high drives the strap and the tie-low takes the unloaded net
``u_regs.u_revision_bit_0._1_``. No cell is added, removed, moved or resized.
The pair then gets the blockages of its new straps, by the rule of
``flow/route_setup.tcl`` (Metal3 alone over the tie-high, Metal2 and Metal3
over the tie-low). Every other net with a wire is frozen as special wiring,
and the strap's net alone is routed. Only its wire leaves that session. A
second session makes the same edit on the start's database, writes that wire
in and checks the whole layout. The flow's own final step and GDS merge then
write the ``metal1`` variant.

The route reached the tie-high's output with a Via1 on the Metal2 track that
the deleted blockage had kept free. The router found no violation in any of
its iterations and took under five seconds, and its check of the whole
layout with the new wire found no rule violation, no open and no antenna
violation (the router's lines are in ``tools/logs/036-metal-trial.txt``):

.. code-block:: text

   [INFO FLW-0456] Revision bit 0: u_regs.metal_revision\[0\] moved from u_regs.u_revision_bit_0.u_tielo/L_LO
     to u_regs.u_revision_bit_0.u_tiehi/L_HI, u_regs.u_revision_bit_0._1_ now on the tie-low;
     3 blockages deleted and 3 laid for the new straps.
   [INFO FLW-0460] 49936 nets frozen as special wiring.

The strap's old wire was removed and the router laid the net again from end
to end. At the load (``u_regs._2249_`` A2) the new wire is the old one, and
its drop moved from the tie-low at x 1261.92 um to the tie-high at x
1263.84 um:

.. list-table:: ``u_regs.metal_revision[0]``, start and trial
   :header-rows: 1

   * - Figure
     - Start (1.5)
     - Trial
   * - Driver
     - ``u_revision_bit_0.u_tielo`` L_LO
     - ``u_revision_bit_0.u_tiehi`` L_HI
   * - Via1 on the tie output (um)
     - (1261.92, 1065.12)
     - (1263.84, 1063.44)
   * - Wire on Metal2, Metal3, Metal4, Metal5 (um)
     - 1.68, 0.48, 0.84, 128.16
     - 1.26, 4.32, 2.10, 122.40
   * - Total wire (um)
     - 131.16
     - 130.08
   * - Blockages over the pair
     - Metal3 on the tie-low, Metal2 and Metal3 on the tie-high
     - Metal2 and Metal3 on the tie-low, Metal3 on the tie-high

Checks
------

The whole stage ran in 17.1 minutes of wall time, most of it in sign-off's
DRC and LVS on four threads. Every check passed:

.. code-block:: text

   nets before 49959, after 49959, wired anew or added or removed 2, kept word for word 49957
   eco wires: PASS
   MASK LIST PASS: only metal and via layers change
   revision tie outputs: 16 pins, 61 routed shapes of 18 nets around them on Metal1 to Metal3, 0 covering one
   revision cells: 16 in 8 pairs, rows at y [1062.18] um, value 0x01
   FLOORPLAN CHECK PASSED
   [INFO FLW-0482] Every revision tie output of 6_final.odb has the blockages of its strap.
   PASS  frozen       21 of 21 items passed, 164 s
   PASS  drc          3 of 3 items passed, 618 s
   PASS  lvs          10 of 10 items passed, 902 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1 drc_violations=0

The trial's routed netlist was proved equivalent to 655ae9a's RTL with
METAL_STRAPS 8'h01 (``metal/rtl.patch`` on a copy) in half a minute. The
sign-off configuration ``signoff/mikulov_ssc_metal_trial.toml`` keeps ports,
pins, pin order, outline, clock tree, placement and base layers, and holds
every layer from Metal1 to TopMetal2 to the start but for
``u_regs.metal_revision[0]``.
DRC ran the kit's main deck (590 rules), and LVS compared 165,453 instances,
51,196 nets and 196 ports.

Nets rerouted and mask list
---------------------------

The DEF comparison finds two nets changed, both the change's own:
``u_regs.metal_revision[0]``, wired anew, and ``u_regs.u_revision_bit_0._1_``,
which changed its pin and has no wire before or after. Sign-off counts one net
rerouted for that reason.

.. list-table:: Layers of the GDS that differ from the start (36 compared)
   :header-rows: 1

   * - Layer
     - XOR area (um2)
   * - Metal2
     - 0.5418
   * - Via1, Via2, Via3, Via4
     - 0.0722 each
   * - Metal3
     - 1.0818
   * - Metal4
     - 0.5418
   * - Metal5
     - 1.1520

Metal1 does not change, because the Via1 pad lies inside the tie's Metal1
pin at both places. No front-end layer, pin, text or boundary layer changes, and
nothing on TopVia1 to TopMetal2. Eight masks change, although the
specification says that a flip needs only Metal1 and Metal2. The router lays
the strap's whole net again, up to Metal5. A strap that kept the old Metal3
to Metal5 wire and moved only the drop would change fewer masks, and was not
tried.

Checks seen to fail
-------------------

Each of these ran on the same trial layout (its DEF has the same SHA-256,
``6b84baa3...583d5e``, in every build of this run):

* Sign-off's frozen check with every metal layer held and no exception fails
  on each layer from Metal1 to Metal5, vias included, each time on
  ``u_regs.metal_revision[0]`` alone (for example ``Via1_YY new at 1263.84
  1063.44``). The trial configuration's one exception therefore matches the
  strap and nothing else.
* The proof of the trial netlist against 655ae9a's RTL without the patch
  ends not equivalent in two minutes, with ``u_regs._2249_``, the strap's
  load, among the suspects.
* The floorplan check with ``--revision 0`` fails the trial DEF:
  ``bit 0: u_regs.metal_revision\[0\] is driven by u_regs.u_revision_bit_0.u_tiehi``.
* The blockage check fails on the start build's ``4_cts.odb``, written before
  the blockages are laid, at all 16 tie outputs.

The tests in ``tests/metal_trial`` hold the edit and the blockage rule to
small DEFs of the eight pairs, and see the edit stop on a bit already on its
tie-high, on a missing blockage and on a free tie whose net has a load.

Not checked
-----------

* Timing and power of the trial. The final step wrote its parasitics, but no
  timing or power run was made. The strap is a constant.
* REVISION in simulation of the trial netlist. The proof against the patched
  RTL stands in for it.
* Sign-off's own routing and antenna checks, the kit's extra DRC rules and
  density. The router's own checks of the rules, of opens and of antennas ran
  in the stage instead, and were clean.
* Hand-off views of the trial (LEF, Liberty, SDC, spare map).

Notes
-----

The router's check warns of metal inside a non-default rule's spacing at two
places of ``core_clk_trunk_net_1``. It gives the same warning on the start,
and counts no violation in either.

The DEF comparison reads the components, pins, special nets and nets, and
not the DEF's blockages or vias. The stage takes METAL_RTL_COMMIT as given,
so a wrong commit shows only as a failed proof. The sign-off configuration
names the start's copy and the ``metal1`` variant by their paths, which must
follow ``metal/metal.mk``.

A first sign-off run of this layout was stopped after about four minutes,
while DRC was running, because the route scripts were still changing. The
stage then ran twice in full on an emptied trial folder, the second time
after the route's checks were made to fail on a missing report. Both gave
the same DEF and netlist and passed every check. The figures above are the
second run's (18.2 and 17.1 minutes).
