040 Trial metal revision on release 2.0's routed database
=========================================================

Run 039 stopped the trial metal revision on 2.0's layout at the strap's
route, with one Metal2 spacing violation. This run finds the cause, mends the
stage and makes the trial again on the same database: revision bit 0 moves
from its tie-low to its tie-high, so that REVISION would read 0x00002001. The
trial is never released, and ``make signoff`` does not run it.

The start is the routed database of run 039's build of a clean clone of
0a010cd. Its build folder was copied into the stage's clone, so the base
layout was read and never rebuilt. The stage copied it into its own folder,
and the digests match run 039's copy:

.. code-block:: text

   make metal-trial METAL_RTL_COMMIT=0a010cd

   6_final.def  sha256 b52549aa4496af043d61df497d6d137bd56dc1a1fe605fccc7c582b2120178b7
   6_final.odb  sha256 49b6c7db009b563c5e539afdb5ee005143636f8eda130e121ebe24f374ad37a6

Cause
-----

The violation was not on the strap's wire. The router's report names two
sources, a frozen net and a blockage, and no wire of the strap:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:u_regs._0227_ obstruction:
           bbox = (1309.5400, 1036.2050) - (1309.5750, 1036.9500) on Layer Metal2

The revision row lies at y 1035.72 um, with bit 0's tie-low at x 1308.48 um
and its tie-high beside it. The tie-low's output pin spans (1309.575,
1036.205) to (1310.065, 1036.950) um, and the violation's box ends on that
pin's left edge and spans its height. In the base layout that pin was
strapped, so the flow laid only a Metal3 blockage over it, because the strap
itself reaches the pin through Via1 and Metal2 (``flow/route_setup.tcl``). The
router was therefore free to use the Metal2 track at x 1309.44 um beside the
pin, and ``u_regs._0227_`` runs on it from y 1036.04 to 1045.06 um, with its
right edge at x 1309.54 um. That is 0.035 um from the pin's box, which is
legal because the pin is on Metal1.

The stage freed that pin and then laid the flow's Metal2 and Metal3
blockages over its whole box. The router counts a blockage as metal, so the
new Metal2 blockage stood 0.035 um from the frozen wire, against 0.21 um of
Metal2 spacing. The frozen wire cannot move, so the route could never close.
On 1.5's database no wire ran that close to the freed pin, which is why run
036 passed. The tie-low's pin reaches 0.345 um to the left of the Metal2 track
that crosses it, so any wire on the next track to the left comes within
spacing of the pin's box.

The other figure of run 039, the route's 2,537 um, is the router's total for
every net that it holds as ordinary wire in the scratch session. That total
includes the seven clock trunk nets under the non-default rule, which stay
unfrozen (2,530 um). The strap itself is 13.2 um in the start and 9.6 um in
the trial.

To confirm the cause, a probe ran the same route with the freed tie-low given
its Metal3 blockage alone. It routed with no violation, and the strap's wire
was the same, step for step, as the one that the mended stage routes below.

Fix
---

A blockage that the stage lays on the routed database is now trimmed on the
side of any other net's wiring that lies within the layer's spacing of the
pin's box (``blockage_box`` in ``metal/blockage_rule.tcl``). The spacing
comes from the layer's own spacing table for the two widths and their
parallel run. The strap's old wire and the free tie's net are passed over,
because the old wire is about to be replaced. If another net's wire covers
the pin, or the trimmed box would be narrower than the layer's width, the
edit stops (FLW-0455). On 2.0's database one blockage is trimmed:

.. code-block:: text

   [INFO FLW-0457] The Metal2 blockage over u_regs.u_revision_bit_0.u_tielo/L_LO is trimmed
     from (1309.575 1036.205)-(1310.065 1036.950) to (1309.750 1036.205)-(1310.065 1036.950) um,
     clear of u_regs._0227_.

The trimmed blockage still covers the Metal2 track at x 1309.92 um, where
the start's strap dropped onto the pin with Via1, so a later change can reach
the tie-low there. The blockage check computes the same box from the wiring
of the database that it reads. In a database that the flow routed, no wire
comes within spacing of a blockage, so the box is the pin's own as before.

The routed revision check runs the floorplan check on the whole routed DEF,
and that check also fails 2.0's start on its utilization (0.574 over 0.560,
an open item of the release build). The trial changes no cell and cannot mend
it. The stage now runs the check on the start first, at revision 0. A miss
that the start lists word for word is printed as carried over, and any other
miss fails. The revision bit, the covered tie outputs and every other rule
are still judged on the trial alone.

The strap's route and check
---------------------------

With the trimmed blockage the router found no violation in any of its
iterations and took under five seconds. Its check of the whole layout with the new
wire found no rule violation, no open and no antenna violation. The warning
of metal inside a non-default rule's spacing at one place of
``core_clk_trunk_net_3`` is also given on the start (the router's lines are
in ``tools/logs/040-metal-trial-2.0.txt``).

The strap's old wire was removed and the router laid the net again from end
to end. The load's drop (``u_regs._2159_`` A2, Via1 at (1314.72, 1044.96) um)
and the Via2 above it are the start's. Only the drop onto the tie moved:

.. list-table:: ``u_regs.metal_revision[0]``, start and trial
   :header-rows: 1

   * - Figure
     - Start (2.0)
     - Trial
   * - Driver
     - ``u_revision_bit_0.u_tielo`` L_LO
     - ``u_revision_bit_0.u_tiehi`` L_HI
   * - Via1 on the tie output (um)
     - (1309.92, 1036.56)
     - (1311.84, 1038.24)
   * - Wire on Metal2, Metal3 (um)
     - 8.40, 4.80
     - 6.72, 2.88
   * - Total wire (um)
     - 13.20
     - 9.60
   * - Blockages over the pair
     - Metal3 on the tie-low, Metal2 and Metal3 on the tie-high
     - Metal2 (trimmed) and Metal3 on the tie-low, Metal3 on the tie-high

Checks
------

The whole stage ran in 16.2 minutes of wall time on an emptied trial
folder, most of it in sign-off's DRC and LVS on four threads. Every check
passed:

.. code-block:: text

   nets before 55684, after 55684, wired anew or added or removed 2, kept word for word 55682
   eco wires: PASS
   MASK LIST PASS: only metal and via layers change
   revision tie outputs: 16 pins, 43 routed shapes of 14 nets around them on Metal1 to Metal3, 0 covering one
   revision cells: 16 in 8 pairs, rows at y [1035.72] um, value 0x01
   CARRIED utilization: 0.574 over 0.560
   1 misses of the start carried over
   FLOORPLAN CHECK PASSED
   [INFO FLW-0482] Every revision tie output of 6_final.odb has the blockages of its strap.
   PASS  frozen       21 of 21 items passed, 149 s
   PASS  drc          3 of 3 items passed, 578 s
   PASS  lvs          10 of 10 items passed, 818 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1 drc_violations=0

The trial's routed netlist was proved equivalent to 0a010cd's RTL with
METAL_STRAPS 8'h01 (``metal/rtl.patch`` on a copy) in half a minute. DRC ran
the kit's main deck (590 rules), and LVS compared 168,598 instances, 56,971
nets and 196 ports. A first pass of the stage, made while the fix was
committed step by step, gave the same trial DEF, netlist and GDS, and the
same figures. The two GDS files differ in their bytes and were not compared
with each other, and both give the same mask list against the start.

Nets rerouted and mask list
---------------------------

The DEF comparison finds two nets changed, both the change's own:
``u_regs.metal_revision[0]``, wired anew, and ``u_regs.u_revision_bit_0._1_``,
which changed its pin and has no wire before or after. Sign-off counts one net
rerouted.

.. list-table:: Layers of the GDS that differ from the start (36 compared)
   :header-rows: 1

   * - Layer
     - XOR area (um2)
   * - Metal2
     - 2.3058
   * - Via1
     - 0.0722
   * - Via2
     - 0.0722
   * - Metal3
     - 0.3840

Four masks change, against eight in run 036, because the router kept the
load's side of the strap on Metal2 and Metal3 and moved only the tie's drop
and the Metal3 segment between the two. Metal1 does not change, because both
Via1 pads lie inside the ties' Metal1 pins, and no front-end, pin, text or
boundary layer changes.

Checks seen to fail
-------------------

* The stage as it was, on the same start (run 039): one Metal2 spacing
  violation between ``u_regs._0227_`` and the freed tie-low's blockage.
* The blockage check as it was, which expects every blockage on its pin's
  box, fails the trial's database:
  ``u_regs.u_revision_bit_0.u_tielo/L_LO has blockages on {Metal3}, not on
  {Metal2 Metal3}``.
* The floorplan check of the trial DEF at revision 0, with the start's log,
  carries the utilization miss and fails on bit 0:
  ``bit 0: u_regs.metal_revision\[0\] is driven by u_regs.u_revision_bit_0.u_tiehi``.
* The proof of the trial netlist against 0a010cd's RTL without the patch
  ends not equivalent in two minutes, with ``u_regs.u_revision_bit_0.u_tiehi``
  on ``u_regs.metal_revision[0]`` as the first suspect.
* The tests in ``tests/metal_trial`` put a Metal2 wire 0.035 um from bit 0's
  tie-low pin in a small DEF of the eight pairs. The edit trims the blockage
  to 0.21 um from that wire, the blockage check fails the same DEF with a
  full-box blockage, and a wire across the pin stops the edit. The tests in
  ``tests/floorplan`` see the floorplan check fail on a miss that the start's
  log lacks, and stop on a start log without its closing line.

1.5's database
--------------

The mended route step was run on run 036's copy of 1.5's database
(``6_final.odb`` sha256 ``9ae01f63...``). No blockage was trimmed, the route
had no violation, and the strap's wire file was byte for byte run 036's. The
mended blockage check passes run 036's trial database. The rest of the stage
was not run again on 1.5.

Again with the 58% bound
------------------------

The floorplan check's bound moved to 58% after this run (*Mikulov-SSC
specification*, *Floorplan*). The stage ran again at c39495d, in a clean
clone with ``METAL_BASE``, ``METAL_BASE_REPORTS`` and ``METAL_BASE_SYNTH``
naming run 039's build, in 19.6 minutes beside other jobs. The start and the
trial pass the floorplan check with nothing carried over (utilization 0.574,
limit 0.580), the blockage was trimmed as above, the route had no violation,
and sign-off's checks passed:

.. code-block:: text

   PASS  frozen       21 of 21 items passed, 162 s
   PASS  drc          3 of 3 items passed, 698 s
   PASS  lvs          10 of 10 items passed, 1030 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1 drc_violations=0

Not checked
-----------

* Timing and power of the trial. The strap is a constant.
* REVISION in simulation of the trial netlist. The proof against the patched
  RTL stands in for it.
* Sign-off's own routing and antenna checks, the kit's extra DRC rules and
  density. The router's own checks ran in the stage instead, and were clean.
* Hand-off views of the trial.
