026 Release 1.4 ECO: WEIGHT_HOLD from 1.3's spare cells
=======================================================

Release 1.4 makes CONTROL[1] WEIGHT_HOLD and METAL_REVISION 1 on 1.3's routed
database, on Metal1 to Metal5 alone, from 1.3's own spare cells (``eco/``,
``make eco``). The work here was done in the working build at commits
78e7e44 to 172bcaf; the release run is run 027.

Start
-----

The stage starts from 1.3's routed database, rebuilt from the committed
sources, and stops unless the routed DEF's SHA-256 is
``fd3ee417...f47``, the digest of run 024's clean rebuild of 7be8595 (the
working build's DEF gave the same digest).

The netlist change
------------------

We designed the change as a netlist before routing anything. The hold
register is a spare flop behind its own gate, loaded exactly where RUN is, so
that the RTL (the register in RUN's ``always_ff``) and the netlist have the
same next state. Each 1.3 net that the change reads was traced in 1.3's
netlist and is checked by name and driver in the script:

.. list-table::
   :header-rows: 1

   * - Net
     - Function
     - Use
   * - ``u_regs.u_control_gate._01_``
     - ``write_control`` or ``core_going_down``
     - enable of ``spare_059_slgcp_0``
   * - ``u_regs._2012_``
     - ``write_control`` and ``req_wstrb[0]``
     - select of ``spare_059_mux2_0``
   * - ``net2857``
     - ``req_wdata[1]``, a buffered copy
     - mux input 1
   * - ``net15611``
     - core domain reset (also resets ``ant_enable``)
     - RESET_B of ``spare_059_sdfrbpq_0``
   * - ``scan_en_l0_514``
     - scan enable branch of the CONTROL gate
     - SCE of the flop and its gate (finding EC4-2)
   * - ``u_regs._0089_``
     - address is CONTROL
     - A1 of ``spare_068_a21oi_0``
   * - ``u_regs._0223_``
     - read data bit 1, inverted
     - into ``spare_068_inv_0``; the AOI's output replaces it at the response
       mux
   * - ``_3970_``
     - estimator not in its write phase
     - into ``spare_047_nor2_0``; ``spare_047_inv_0``'s output replaces it at
       the two weight-gate decoder inputs; the estimator's own two loads keep it

The change list (``build/eco/changes.txt``, copied to the 1.4 hand-off) names
7 spare cells in groups 047, 059 and 068, 6 nets added and 17 rewired: the
seven logic nets above, ``u_regs.metal_revision[0]``, the tie-high pair's
spare net, and seven spare tie nets that lose loads. ``spare_059_tiehi_0``
drove only the flop's reset. A first version removed its net, and that of
the revision tie-low, and sign-off then counted both tie cells as removed
(``cells_removed`` 2): a cell with no net at all is no longer in the netlist.
The nets now stay, each with its tie output alone and no wire.

Proof before routing. The prover took the changed netlist against the
patched RTL directly and found no pairing of registers, with every setting
we tried: 1.3's or the resynthesis's stages as hints, the spare flop renamed
to the register that synthesis names, the resets named, clock gates read as
enables, and register matching that lets registers move. Each ended
undecided (exit 2) after 2 to 38 minutes. In two steps it proves the change
in under two minutes: the resynthesis of the patched RTL against that RTL,
and the changed netlist against the resynthesis (``make eco-netlist-equiv``):

::

   eco_synth_mikulov_ssc: Verdict: EQUIVALENT (exit 0) ... mode replace
   eco_netlist_mikulov_ssc: Verdict: EQUIVALENT (exit 0) ... mode replace

Sign-off's own ``equiv`` (routed netlist against the resynthesis, every point
proved) and ``rtl`` (against the patched RTL) pass as well, the latter with
127 of 33,600 points resting on random cycles, as for 1.3.

Route
-----

The change must route only its own nets. Five attempts:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Incremental route with every net free
     - Clean in 1 s, but 24 nets changed: the change's, ``_0419_`` and two
       clock trunk nets (``core_clk_trunk_net_3`` and ``_4``), whose tapers
       the router lays again wherever it loads them (at 462, 402 um, far from
       the change)
   * - The same with every other net dont_touch
     - The same 24 nets
   * - Every other net frozen as special wiring
     - DRT-0073: no access point for revision bit 0's tie-high output
   * - Nets with Metal2 over that pin left movable
     - Clean; ``_0419_`` moved, 22 nets rerouted against the change's own 21
   * - Strap drawn by hand (adopted)
     - Clean; no net outside the change touched

The tie-high's output pin (x 1235.86 to 1236.145 um) lies under the Metal2 of
``_0419_`` (x 1235.90 to 1236.10), and the track to the west carries
``u_regs._1786_``. The adopted strap leaves the pin on Metal1 westward inside
the cell, drops a Via1 at (1235.52, 965.16) on the free track between the two
(0.28 um from each, against 0.21 um), and joins the net's own Metal3 above by
a Via2; the old Via1 on the tie-low goes (``eco/revision_wire.tcl``). The
other nets route in a scratch session in which every net the change leaves
alone is special wiring. The trunk nets stay regular, to keep their wider
rule, and are not near the change. Only the changed nets' wires are carried
into 1.3's database, where ``detailed_route -check_only`` finds no violation
and ``check_antennas`` none. The whole stage, route and final files, takes
about 35 s.

The wiring comparison of the routed DEF with 1.3's (``make eco-wires``):

::

   nets before 50323, after 50329, wired anew or added or removed 23, kept word for word 50306
   eco wires: PASS

The 23 are the change's 6 added and 17 rewired nets. The revision tie-low's
spare net has no wire before or after, so sign-off's ``nets_rerouted`` reads
22, the change's own count, which ``eco/weight_hold_netlist.tcl`` writes at
the head of the change list and the goal holds.

The longest new net is the hold register's output, 914.7 um to group 047
(Metal5 518.7 um), and the rewired write data bit 1 is 1152.9 um. Both stay in
the central band and cross no SRAM strip or channel.

Timing of the change
--------------------

Worst paths through each used spare (``eco_paths_slow.rpt``,
``eco_paths_fast.rpt``), slack in ns:

.. list-table::
   :header-rows: 1

   * - Cell
     - Setup, slow
     - Hold, fast
   * - ``spare_059_slgcp_0`` (enable)
     - 3.065
     - 0.512
   * - ``spare_059_mux2_0``
     - 2.467
     - 0.523
   * - ``spare_059_sdfrbpq_0``
     - 3.183
     - 0.520
   * - ``spare_068_inv_0``, ``a21oi_0`` (read path)
     - 1.168
     - 0.429
   * - ``spare_047_nor2_0``, ``inv_0``
     - 2.096
     - 0.771

No repair was needed, so no spare buffer or inverter was spent on timing.
A partial sign-off of this layout (``--only logic,layout,decks,timing``) gave
setup 0.513 ns, hold 0.054 ns and 39.886 mW at the workload, with frozen,
equiv, rtl, drc, lvs, antenna and crossings passing.

What is left in the groups
--------------------------

Group 059 has no free flop left, and no gate of its kind beside the register
file. Groups 047 and 068 keep their flops. 1,329 spare gates and flops remain
unused (2.97% of the logic cells), with every logic cell still within
134.53 um of a group that has them.
