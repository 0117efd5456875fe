Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and got only the requirements and the plan. They worked cases through it and
reported the faults below, each with its failing case. A second reading of the
plan against the requirements found four more cases (RC-1 to RC-4), and
release 1.1 adds one found after release 1.0 (EC-1). Release 1.2's clock
gating and data isolation were reviewed in the same way by a reviewer who
had no part in them and read only the requirements and the plan (PR-1 to
PR-9), and release 1.3's spare cells and revision register by another such
reviewer (RV-1 to RV-9). Release 1.4's metal-only change was reviewed before
it was routed by a reviewer who had no part in it and read only the
requirements, the plan and the change's netlist and routes (EC4-1 to EC4-4).
Release 1.5's fold of 1.4 into the sources, its bench changes and its
base-layer fixes were reviewed by a reviewer who had no part in them and read
only the requirements, the plan and the changes (RV5-1 to RV5-6). That review
ran the testbench, the unit benches and the timer on the layout it was given,
and compared the folded RTL with 1.4's proved sources as text, without a new
equivalence proof.
Release 2.0's changes for the 160 MHz grade were reviewed by a reviewer who
had no part in them and read only the requirements, the plan and the
changes (RV20-1 to RV20-7). That review ran the testbench, the unit benches
and the timer on a layout built from the working tree of the time, whose
settings it names. Rows RV6-S1 and RV6-S2 settle the two suspicions that
1.5's review left unshown.
Where a finding rested on a reading that the plan's wording allowed
but the design does not follow, the plan was made exact and the row says so.
Every
finding is settled in *Mikulov-SSC specification* and covered by a testbench
run (``+test=NAME``), an assertion or a layout run. No tool was run by the
reviews themselves; the figures in the failing cases are theirs.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - All eight antennas dump in one round at eight samples per symbol. With
       an engine of 8 cycles per update, antenna 7's done toggle becomes
       visible at edge 72, after its next dump is tested at 71, so every
       symbol overruns. Two dumps of one antenna can also come 7 samples
       apart under loop pull.
     - One update every 6 cycles; the pending test sits in write-back; the
       service order (oldest first) and the cycle count are specified, and the
       model follows them cycle by cycle. The eighth antenna of a burst is
       done 41 cycles after its write-back.
     - ``workload``: 8 samples per symbol, a burst of aligned dumps, loop
       pull; OVERRUN_LO and OVERRUN_HI must read 0.
   * - DR-2
     - high
     - The SNR estimator had no read port on the moment sums, and restarting
       a window gave the sums a second writer, whose clear the pipeline's
       write-back overwrote.
     - The pipeline owns the window, copies the sums into a moment snapshot
       with a toggle and restarts them in one write-back; the estimator reads
       only the snapshot.
     - ``workload``: a different SNR on every antenna; combined values are
       bit-exact against the model over many windows and WEIGHT[a] is checked
       at the end.
   * - DR-3
     - high
     - The decoder holds ``sym_ready`` low, the buffers fill, and a timeout on
       stalled FIFOs drops every antenna although all still deliver.
     - The timeout counts missing samples only. On overflow the alignment
       discards symbol k from every FIFO together and counts it.
     - ``stall``: ``sym_ready`` low for over 768 symbols, then released; one
       index jump equal to LOST_COUNT, values against the model.
   * - DR-4
     - high
     - ``core_rst_n`` alone: the AXI slave accepts a write while the register
       file is in reset, and a read accepted just before waits for ever.
       ``reg_rst_n`` mid-write lets the core see a half-cleared address.
     - Readies low while the core domain is in reset, SLVERR for a transfer
       it could not perform, and the core takes a request only while the
       register domain is not going down.
     - ``core_reset`` and ``reg_reset``: each reset alone in mid-traffic,
       with an AXI access and a sample in the first cycle after release.
   * - DR-5
     - medium
     - Antenna 5 receives 40 symbols after antenna 0, so index k names
       different symbols on the two antennas.
     - A signed per-antenna index offset is added at the FIFO write.
     - ``workload``: delays of up to 40 symbols with matching offsets,
       checked against the model.
   * - DR-6
     - medium
     - The macros have no conflict handling; a read released by a write
       index that moves at the write request reads the word in the cycle it
       is written.
     - The read side sees a word only once the macro has latched its write.
     - An assertion in ``sram_2p_256x32``: never a port A write and a port B
       read of one address in one cycle, in every run.
   * - DR-7
     - medium
     - The macros forbid an access one cycle before and after BIST_EN
       changes, and after BIST the decoder gets overwritten words.
     - The BIST controller alone drives BIST_EN with guard cycles, holds
       ``sym_valid`` low and restarts the FIFO and output pointers empty.
     - ``bist`` entered during traffic; an assertion in ``sram_2p_256x32`` on
       the guard cycles.
   * - DR-8
     - medium
     - The front end sends tags 2, 3, 3, 4: the second read of context 3
       comes before the first write-back and a sample is lost silently; tags
       8 to 15 alias.
     - Tags are compared with a free-running slot counter; mismatched and
       out-of-range samples are discarded and counted; the resynchronization
       rule is specified.
     - ``tags``: repeated, out-of-range and missing tags and one
       resynchronization, counts and output against the model.
   * - DR-9
     - medium
     - The west region would carry the context file, pipeline and register
       file at 59% before repair cells, while the rest sits at 13%.
     - The register file moves to the central band's east column; density
       per region is measured at placement.
     - Trial placement: density per region in the run records, held by the
       floorplan check in CI.
   * - DR-10
     - medium
     - The macros' input hold at the slow corner (0.85 to 1.0 ns) against a
       flop's 0.31 ns clock-to-output needs thousands of delay cells.
     - Macro clock pins lead the flops around them inside the skew target;
       BIST data fans out from one register per collar.
     - The first clock-tree run: hold at both corners, hold-cell count and
       macro clock lead in the run records.
   * - DR-11
     - medium
     - March C- on all ten macros at once draws about twice the sustained
       workload's power, which no sign-off check uses.
     - BIST runs in two groups of five macros.
     - The project's IR and current-density check, run also on the ``bist``
       run's activity.
   * - RC-1
     - high
     - The decoder takes one word from a full buffer and stalls again. The
       fill count reads 511 for the five cycles a result takes through the
       combiner, so four more symbols are combined with no room.
     - The output buffer counts reserved words (stored plus in flight) and
       the alignment combines only below 512.
     - ``stall``: one word taken from a full buffer, then a stall; no stored
       result lost or overwritten.
   * - RC-2
     - high
     - Antenna 3 misses eight samples; a context that stands still during the
       gap falls one symbol behind for good, and the combiner adds its symbol
       n+1 to the others' n.
     - Every slot is processed, with a zero sample where none was accepted,
       so NCOs, timing and index advance; the timeout counts gap slots.
     - ``tags``: a burst of 8 missing samples on antenna 3, with the output
       checked against the model.
   * - RC-3
     - high
     - Antenna 7 lags by 256 symbols. Discarding k from every FIFO leaves
       FIFO 7, which had no k, one symbol behind once its k arrives.
     - A word whose index is behind k, or not past the last written index,
       is dropped at the FIFO write, so no FIFO holds an index behind k.
     - ``lag``: the lagging antenna and a lowered offset mid-run, every
       output checked against the antennas that delivered its index.
   * - RC-4
     - high
     - ``core_rst_n`` falls just after a ``reg_clk`` edge with both readies
       high; the next edge accepts a write into a register file in reset, and
       the sampled reset can go metastable in a flop timed as synchronous.
       ``reg_rst_n`` mid-strobe can let the core write zero to address 0.
     - Both reset synchronizers synchronize assertion too; the core domain
       flags that it is going down two edges before its reset asserts; the
       core takes no request once the register domain is going down.
     - ``core_reset``; ``reg_reset`` with a write raised at each of five
       register edges around the fall of ``reg_rst_n``, of which those taken
       two or three edges after it must not be performed; the unit bench of
       the AXI slave.

Review of the specification
---------------------------

The specification refined the plan's alignment (prefetched FIFO heads compared
with k, in place of write indices), the start-up and reset sequences and the
handling of missing samples. Those parts got a review of the same kind,
which read only the requirements and the specification and worked cases
through them. Its findings, each settled in the specification:

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR-1
     - high
     - An overflow discard in the cycle after a pop moves k past a FIFO whose
       head is still refilling; its next head is behind k and the output
       stops for good.
     - The alignment acts only when every active FIFO is settled (head valid,
       or empty with no write pending).
     - ``stall`` and ``lag``, whose ``ahead`` set keeps antenna 0 and then
       antenna 4 254 symbols ahead, so that every FIFO in turn gets its word
       just as the alignment could act without it, with every result checked
       against the model and by the testbench's stream property and word
       count (every word of the model's files in a result or counted late or
       lost). An empty FIFO is now ready only under majority pressure or,
       under pressure, as a lagging antenna's, so a fault of the arrival term
       in FIFO 0, 3 or 7 now passes the run, and the fault tests list it as a
       miss.
   * - SR-2
     - high
     - An antenna that lags by more than a FIFO's capacity keeps k moving at
       its own rate under discards, and nothing is ever output.
     - Under pressure the empty FIFO of a lagging antenna, one whose last
       word was dropped for its index, counts as ready, and under majority
       pressure any empty FIFO, so the others combine without it. Its late
       words are dropped and counted in LATE_COUNT.
     - ``lag``: a lag of about 256 symbols, and the word count against
       LATE_COUNT.
   * - SR-3
     - high
     - With every antenna dropped for 20 ms, k stands still while the indices
       run on, and after readmission every word looks behind k.
     - A restart flag (reset, unlocked, BIST exit, no active antenna) lets the
       first delivered word load k.
     - ``timeout`` and ``bist``.
   * - SR-4
     - high
     - After a resynchronization a context is read again before its previous
       write-back, so one dump is written twice and the engine is queued twice.
     - Such a slot is a bubble; the engine's done toggle copies the dump
       toggle it read.
     - ``tags``: a resynchronization, against the model.
   * - SR-5
     - medium
     - A short RUN-low pulse leaves contexts unswept, with a stale symbol
       count that makes the FIFO drop that antenna's words.
     - The counter locks only after 2N cycles since it became unlocked and
       2N - 1 since the edge of the last NOMINAL write, so every context has
       been swept with the current words.
     - ``core_reset`` (reprogramming and restart), unit bench of the tracking
       cluster.
   * - SR-6
     - medium
     - Slots in flight when RUN falls write the FIFO that was just emptied.
     - No FIFO write or engine push while unlocked, from any stage.
     - Unit bench of the tracking cluster.
   * - SR-7
     - medium
     - After a reset of one domain, request and response toggles disagree and
       a stale write is performed again.
     - Requests and responses in flight are discarded across a reset of
       either domain.
     - ``core_reset``, ``reg_reset`` and the unit bench of the AXI slave.
   * - SR-8
     - medium
     - OKAY or SLVERR for a transfer near a core reset depended on an
       unstated crossing latency.
     - Every transfer not answered when the slave sees the flag gets SLVERR
       with RDATA 0; a minimum reset width is stated.
     - ``core_reset``.
   * - SR-9
     - medium
     - Loop pull at 256 samples per symbol overflows the 20-bit arms.
     - The symbol loop clamps its frequency word to at most 256 samples per
       symbol.
     - Unit bench of the tracking cluster.
   * - SR-10
     - low
     - MOM_LOG2 lowered mid-window gives a window far longer than 2^MOM_LOG2
       and overflows the estimator.
     - A write to SHIFTS restarts every moment window.
     - ``regs``.
   * - SR-11
     - low
     - "Reaches TIMEOUT" was ambiguous after readmission.
     - Drop whenever the gap count is TIMEOUT or more.
     - ``timeout``.
   * - SR-12
     - low
     - The state after BIST exit and after an aborted BIST was not stated.
     - Restart flag at exit; abort rules and BIST_STATUS lifetime stated.
     - ``bist``.
   * - SR-13
     - low
     - Counts in the text disagreed (FIFO absorption, snapshot width,
       OUT_LEVEL).
     - Corrected and OUT_LEVEL defined.
     - ``stall``.
   * - EC-1
     - medium
     - A host that writes only the nominal words, the offsets and CONTROL
       after reset gets loops that never lock: with LOOP_GAINS at its 1.0
       reset value (0xA8C6B5) the carrier loops do not settle and the
       subcarrier and symbol loops slip after about 1,500 symbols (reference
       model, workload signals).
     - Release 1.1 resets LOOP_GAINS to 0x706060, by an ECO on the routed
       1.0 layout. SHIFTS reaches no loop and keeps its value.
     - ``tests/model/test_reset_lock.py``; the second set of the release 1.1 testbench run ``regs``;
       runs 015 and 016.
   * - PR-1
     - high
     - A word for an empty FIFO arrives, and the compared count moves only
       once the macro has latched the write, a cycle after the arrival. If
       the read side's gate opened only on the arrival, the count would miss
       that cycle, no read would issue and k would never move.
     - The read side's enable also holds a read to issue (words written and
       not yet read, with no head loaded) and a read in flight, which the
       latched write makes true. The plan now names these terms.
     - Every run that moves words through the FIFOs (``workload``, ``lag``,
       ``stall``) on the RTL and on both netlists; run 018.
   * - PR-2
     - high
     - The output buffer's reservation count and LOST_COUNT change at the
       combine, which comes from the alignment's late decision. Behind a gate
       without that term the reservation is lost and the buffer overfills,
       and with it the pop would end at a gate's enable pin inside the
       one-cycle budget.
     - The reservation count and the taken flag stay on the free clock, and
       the lost-symbol event reaches the register file from a flop. The plan
       now says so.
     - ``stall`` (``sym_ready`` low for over 768 symbols, LOST_COUNT and the
       stream against the model); sign-off's gating checks in every mode.
   * - PR-3
     - high
     - ``reg_rst_n`` alone resets the slave's request toggle while the core's
       response toggle, behind a closed gate, keeps its value.
     - The response group opens whenever the two toggles differ, which that
       reset makes true, so the core side follows as in release 1.1. The
       plan now gives the enable.
     - ``reg_reset`` (each domain reset alone in mid-traffic, an access in
       the first cycle after).
   * - PR-4
     - medium
     - If gated flops took their reset values through the clock, a core reset
       alone would leave a closed group (the collars' fail bits, the FIFO
       pointers) at its old value.
     - Every reset is asynchronous from ``reset_sync`` and reaches gated
       flops without a clock. The plan now says so, and gives the reason for
       the register file's open gates in reset.
     - ``core_reset``, ``reg_reset``, ``bist``; the four-state start-up
       check; sign-off's gate-level runs from random starts.
   * - PR-5
     - medium
     - An antenna is dropped with words in its FIFO. If flush meant only RUN
       low and BIST, the FIFO's gates would stay closed and keep a stale head
       and last index for its readmission.
     - A FIFO's flush includes its antenna being inactive, as in release 1.1.
       The plan now says so.
     - ``timeout`` (drop and readmission against the model).
   * - PR-6
     - medium
     - The plan gave no release 1.2 power, cell count or area, so the target
       and the cost of the AND gates were not shown.
     - The plan gives the power of run 018 and the cost of the isolation
       (3,256 AND gates); the cell count, area and region density are in the
       run records.
     - Runs 017 and 018; the sign-off power_mw goal; the floorplan check.
   * - PR-7
     - low
     - The rule that an enable may open in more cycles than its registers
       change is false for the context file, which has no hold term. An
       extra opening would load the bus.
     - The context file's enables are exactly release 1.1's writes, and the
       plan lists them. A flop that registers the event that opens its own
       group stays on the free clock.
     - ``regs`` (a SHIFTS write restarts the windows), ``workload`` (overrun
       counters at 0), ``tags``, the mutant draws.
   * - PR-8
     - low
     - The register file could not give every register its own gate within
       16 gates, and the shared groups were not listed.
     - The plan lists the 16 groups and their enables.
     - Synthesis cell count (134 gates); ``regs``.
   * - PR-9
     - low
     - An AND gate's enable stuck at 1 cannot be observed, because the flop
       behind it is not clocked while the enable is low and shift selects
       the scan input. These are 3,256 faults that no pattern detects.
     - None. The block has no stuck-at coverage target, and these faults are
       redundant by construction. Fault coverage at chip level must count
       them as untestable (integration notes, *Scan*).
     - Not covered; listed as open in the release notes.
   * - RV-1
     - high
     - The interface still gave ID as 0x4D530108 and had no REVISION row, so
       a test written from it would expect the old ID and read 0 at 0x0F4.
       ID's fields were defined nowhere, so "the map version goes to 2" could
       not be checked.
     - *Mikulov-SSC interface* gives REVISION (0x0F4, 0x00001300 with its
       fields), ID 0x4D530208 with its three fields, and what a host can tell
       from ID, REVISION and LOOP_GAINS about each release.
     - ``regs``: reads ID and REVISION and expects both values.
   * - RV-2
     - medium
     - One tie-low per group would drive 22 inputs against the library's
       fanout limit of 8, so every group would fail the fanout check, and a
       repair could buffer the tie nets.
     - Three tie-lows per group, at most eight inputs each; the tie nets are
       dont_touch.
     - Sign-off ``electrical`` on the routed layout; the spare map names each
       input's tie net.
   * - RV-3
     - medium
     - Read as adding the spares after the stage that continuous integration
       checks, the floorplan check there would find no group and fail, or
       the rules would be checked only outside it.
     - The plan states that the spares are in the placed database, which
       continuous integration's floorplan check reads (made exact).
     - The floorplan check on ``3_place.def`` in continuous integration and
       on the routed DEF in ``make signoff``.
   * - RV-4
     - medium
     - The spare flop sits behind its gate's clock-to-output arc (0.17 to 0.20
       ns at the slow corner). Left unbalanced, the spare flops would be the
       latest sinks and add up to 0.2 ns to skew and insertion.
     - Each spare gate is joined to the built tree at the net where its flop
       arrives within the spread of its clock's registers, because the tree
       builder made the tree three levels deeper with the gates as sinks
       (run 023); the spare flops count among the sinks of the clock figures.
     - Run 023 and the own clock check on the routed layout (skew with
       derates at most 0.575 ns, insertion at most 3.0 ns, spare flops
       included).
   * - RV-5
     - medium
     - Synthesis could drop the unloaded tie-high and fold the tie-low's
       constant into the read logic, and the floorplan's tie repair would
       replace each tie by a new one beside its load, so the next change
       would find no pair to flip.
     - Synthesis keeps both cells and the bit's net; the flow sets them
       dont_touch before the tie repair and places the eight pairs abutting
       and fixed in one row.
     - The routed layout's check of eight abutting pairs with each bit's net
       on its own tie-low; ``regs`` reads METAL_REVISION 0 on the final
       netlist (sign-off gatesim).
   * - RV-6
     - medium
     - The plan did not say how sign-off treats about 1,000 constant spare
       outputs, the spare flops outside every chain, the spare gates' test
       enables tied low against the rule that every gate's is ``scan_en``,
       or the registers that the RTL lacks.
     - The test-enable rule is stated for the functional gates; spare outputs
       load nothing, so equivalence is unaffected; the integration notes
       count the untestable pins. The structure check flags neither the
       spares' nor the revision cells' open outputs, so the configuration
       lists none (an entry that matches nothing fails).
     - Sign-off ``structure``, ``equiv`` and ``rtl``; the scan shift through
       every chain of the routed netlist.
   * - RV-7
     - medium
     - Every spare flop hung on ``core_clk``, so a fix in the AXI slave, which
       runs on ``reg_clk``, had no flop on its own clock without touching the
       ``reg_clk`` tree.
     - A group within 150 um of a ``reg_clk`` flop has a second gate and
       flop on a ``reg_clk`` leaf.
     - The spare map lists the eight ``reg_clk`` gates and flops, and the
       floorplan check holds every spare gate to its own clock's tree (run
       023). From release 1.5 the clock check holds their flops within
       0.05 ns of the ``reg_clk`` registers (run 029).
   * - RV-8
     - low
     - By area the lattice gives at least 100 groups, not about 70, and a
       gate's pin and wire are 10 to 15 fF, not 5 fF, so the plan's 0.2 mW
       understated the cost.
     - The plan gives the measured 120 groups and 0.98 mW, most of it in the
       buffers that join the spare gates to the trees.
     - Sign-off power on the routed layout against the 40.3 mW goal, and the
       measured cost in the run records.
   * - RV-9
     - low
     - "Names hold revision" gave no pattern that a frozen table can use,
       and the plan did not say that the spare map is marked as generated.
     - Revision cells are named ``*revision_bit_<bit>*``; the spare map's
       first line says that it is generated and by which script.
     - ``make handoff``: the spare map's header; the routed layout's check of
       the revision pairs finds them by that pattern.
   * - EC4-1
     - high
     - The first route of the change moved ``_0419_``, a net outside the
       change (``u_pipeline.s7_drop[0]``, which enables the DROPPED register's
       clock gate and feeds a scan hop). Its Metal2 covers revision bit 0's
       tie-high pin, so the router moved it to reach the pin. That breaks the
       rule that every other net keeps its wires, and the nets_rerouted goal.
     - The router runs with every other net frozen, and revision bit 0's
       strap is drawn by hand: Metal1 from the tie-high's pin westward inside
       the cell, a Via1 onto the free Metal2 track between ``_1786_`` and
       ``_0419_`` (0.28 um from each), into the net's own Metal3. The old Via1
       to the tie-low goes. The plan's *Revision register* now asks the next
       base layers to keep both tie outputs of every pair free of other wiring.
     - Run 026: the wiring comparison finds 23 nets changed, all the change's
       own; sign-off nets_rerouted 22 (goal 22); DRC and LVS clean.
   * - EC4-2
     - medium
     - The hold flop's clock gate and its scan enable were tied low, so in
       shift the flop was clocked by shifting data and held an unknown value
       in every pattern. That value reaches the weight gates' enables and read
       data bit 1 in capture, and ATPG would report the tied test enable.
     - Both scan enables of the hold flop and its gate join the CONTROL gate's
       own scan enable branch. In shift the flop loads its tied scan input and
       holds 0. It stays off the chains, which are 1.3's. The integration
       notes count the faults that stay untestable.
     - Run 026 (change list: ``scan_en_l0_514`` rewired); the scan chain flush
       on the ECO netlist; sign-off slack in shift mode.
   * - EC4-3
     - medium
     - Clearing RUN while WEIGHT_HOLD is 1 lets the initialization sweep write
       16 into every weight while CONTROL still reads the hold as set. The
       requirement's wording ("every WEIGHT keeps its value") would have a
       testbench written from it fail.
     - The plan states the rule: the hold stops the estimator's writes, never
       the sweep's, so RUN low (or no lock) always returns the weights to 16.
       *Mikulov-SSC interface* says it in the CONTROL table and in the table
       of where requests meet.
     - ``+test=grid`` (hold set): one write that clears RUN and sets
       WEIGHT_HOLD must leave 16 in every weight; fault patch
       ``hold_gates_sweep`` fails it.
   * - EC4-4
     - low
     - The routed layout's revision check and the hand-off spare map still
       described 1.3: bit 0 on its tie-high failed the check, and the map
       listed the seven used spares as free.
     - The floorplan check takes the release's revision value and the change
       list (``--revision``, ``--used``). The 1.4 spare map marks each used
       spare ``eco`` with its new nets. Group 059 has no free flop left.
     - The floorplan check on 1.4's layout (run 027); ``make handoff``:
       ``build/handoff/1.4/mikulov_ssc_spares.txt``.
   * - RV5-1
     - high
     - After the fold, ``make unit`` failed: the control unit bench expected
       REVISION 0x00001300 with no ``+revision=`` and its CONTROL model had
       no WEIGHT_HOLD (a read of 0x004 gave 0000ff03 against 0000ff01), and
       the tracking cluster left ``cfg_weight_hold`` unconnected, so that
       bench did not build.
     - The control bench takes REVISION from ``+revision=`` and fails
       without it or on a value that is not eight hex digits; its CONTROL
       model holds bit 1. The tracking bench drives the hold from the host
       writes of the ``hold`` and ``readmit`` sets.
     - ``make unit``; the unit fault tests (no plusarg, a malformed value,
       00001400, and ``weight_hold_ignored`` against the tracking bench).
   * - RV5-2
     - medium
     - The crossing padding's setup guard read the first path group's slack
       through a launching pin, the recovery check's 11.07 ns for
       ``u_reg_reset.stage4`` where its crossing has 2.32 ns, and judged it
       before the cell went in. At 6.25 ns that crossing would have been
       padded below the 1.5 ns that the guard keeps.
     - The guard takes the worst setup slack into ``core_clk`` registers
       through the padded load pins, less the chosen cell's slow-corner
       delay.
     - The flow log of run 032 (the guard held back no pin) and the
       sign-off slack check. The slack that the guard used for each pin is
       not logged.
   * - RV5-3
     - low
     - The padding went on the launching register's whole output net, so
       the register domain's own reset distribution was delayed by about
       0.84 ns, and scan paths and the lockup latch took delay cells too.
     - The cells go in front of the load pins through which the short
       crossings leave, and the register domain's loads of the same
       registers get none.
     - Run 032: no timing path from a crossing delay cell ends on a
       ``reg_clk`` register.
   * - RV5-4
     - medium
     - Five cells of the first 1.5 layouts lay up to 186.9 um from every
       spare group, against the reach of 150 um: clock tree and repair
       buffers placed after the groups, where the placement step had dropped
       a site as covered exactly by others.
     - A site is dropped only where another covers each of its cells and
       pins with 40 um to spare (``SPARE_KEEP_MARGIN_UM``), 123 groups.
     - The floorplan check on the routed layout (runs 031 and 032).
   * - RV5-5
     - low
     - The README still described main as 1.3's sources with the ECO on
       them, named ``eco/eco.mk`` and a ``signoff-1.3`` target that no
       longer exist.
     - The README describes 1.5 and says how each earlier release is
       rebuilt from its commit.
     - The README of the release commit. No check reads it.
   * - RV5-6
     - low
     - The routing blockages over the revision tie outputs stay in the
       routed database, and a strap move needs Via1 and Metal2 over the free
       tie's output, which the Metal2 blockage forbids, so a metal change
       that does not delete it cannot route the strap. The final DEF does
       not carry the blockages.
     - The specification (*Revision register*) and the integration notes
       state that a metal change first deletes the bit's blockages.
     - Run 036: ``make metal-trial`` on 1.5's routed database deletes bit
       0's three blockages, routes its strap to the tie-high alone with no
       violation, and passes the routed revision check at revision 1 and
       sign-off's frozen, DRC and LVS checks. Run 040 does the same on 2.0's
       database once the stage trims a blockage that it lays, so that the
       blockage keeps the layer's spacing from frozen wiring (a Metal2 wire
       passed the freed tie-low 0.035 um away). Runs 044 and 047 pass
       on the later cuts of the release, with Metal2 and Via1 changed alone.
   * - RV6-S1
     - low
     - Without ``+revision=`` both benches fail, and the expected value can
       never be X. A revision bit that reads X or Z passes the reset-value
       loop of ``regs``, which compares with ``!=``. Only its read at 0x0F6
       (``!==``) fails the run, and only in four states. The two-state build
       that sign-off uses reads such a bit as 0 and passes, and ``make lint``
       does too. The loop passes an X reset value of any register that is
       not read again with ``!==``.
     - The testbench is held and keeps this weakness. ``make
       bench-four-state`` runs the run list in four states, and ``make
       unit`` runs the control bench in four states, where an X or Z read
       fails a check. The ``-Wall`` lint of the unit benches flags an
       undriven or open tie output.
     - ``tests/model/test_bench_four_state.py``: 12 runs pass, and ``regs``
       fails on ``revision_tie_floating`` (000020zz) and
       ``revision_bit_open`` (0000200X) with the 0x0F6 error alone;
       ``tests/unit/test_unit_faults.py``: the four-state control bench fails
       on both, the two-state one fails only at its lint (its REVISION read
       is a strict expected failure); ``make bench`` on both patches passes.
   * - RV6-S2
     - medium
     - At 9 or 10 contexts DROPPED readmitted bits 8 and up on strobe 0 alone
       and ignored strobe 1, and ANT_ENABLE wrote bits 16 and up on strobe 1
       alone and ignored strobe 2. Nothing changed at 8 contexts. The
       interface said only that write strobes select bytes. INDEX_OFFSET,
       WEIGHT and OVERRUN hold eight antennas, so antennas 8 and 9 alias
       antennas 0, 1 and 4 there.
     - DROPPED readmits and ANT_ENABLE is written by byte lane. The netlist
       of the RTL before the change is proved equivalent to the RTL after
       it. *Mikulov-SSC interface* states the strobe rule for DROPPED and the
       counters. Since 2.2 WEIGHT and the overrun registers and their clears
       cover antennas 0 to 7 alone, and antennas 8 and 9 share the
       INDEX_OFFSET entries of antennas 0 and 1, as the interface states.
     - ``make unit`` (strobe bench, all 16 strobe patterns at 8, 9 and 10
       contexts: 264 of 2,634 checks failed before the fix, 0 after); fault
       patches ``dropped_strobe_0`` and ``enable_strobe_1`` fail it at 9 and
       10 only, and ``dropped_any_strobe`` fails it at 8 too. The block bench
       at 8, 9 and 10 contexts (``tests/unit/contexts``) reads WEIGHT and the
       overrun registers, and fails on ``register_antennas``.
   * - RV20-1
     - high
     - The BIST collar's compare paid for the capture lanes' clocks: from
       ``u_output.g_bank[0].u_ram.g_lane[2].b_lane_data[4]`` to that
       collar's ``fail`` the reduction along the macro's edge missed by
       0.101 ns (nand4_1 1.120, nor4_1 1.503 ns), the only failing endpoint.
     - The collar reduces the read word by byte lane into registers of its
       own and compares the lanes' results a cycle later. Its gate stays
       open four cycles after BIST mode and the sequence drains five, so
       BIST takes 10,248 cycles (10,247 before), inside the bench's window.
     - ``make bench`` (``bist``: 10,248 cycles); the collar's assertion that
       its gate never closes on a read being compared, which the fault patch
       ``collar_tail_short`` fails; the release run's slack check.
   * - RV20-2
     - high
     - The skew over all ``core_clk`` sinks with derates came to 0.666 ns
       against 0.6 ns (0.464 ns without derates). The earliest sink is a
       macro's clock pin, set by the lead, and the routed lanes came out up
       to 0.122 ns later than estimated, against the latest register's
       0.070 ns.
     - The lanes are held within the latest register with no room. The lead
       that the reads need (0.30 ns) and the skew bound with derates cannot
       both hold on this tree: the target stays missed and is listed with
       its four trials (run 035 and the release record).
     - The clock check of the release run; the README's open items.
   * - RV20-3
     - medium
     - The plan, the settings and the records disagreed on the lead (0.25
       against 0.23 ns), on the lanes' bound, and named a run record not yet
       committed.
     - *Mikulov-SSC specification* (*Clock structure*) gives the lead,
       lag and bound of ``flow/config.mk``; run 035 is committed.
     - Reading the specification against ``flow/config.mk``.
   * - RV20-4
     - medium
     - The plan still described 140 MHz: clocks, rates, mode table and the
       reset bound.
     - The specification and the interface give 6.25 and 12.5 ns, 20 MS/s
       and 2.5 Msym/s, and keep 140 MHz as history. The integration notes
       give 2.0's clocks (6.25 and 12.5 ns) with the figures of its release
       run (run 047).
     - Reading the documents; the bench's throughput line (2,502 ksym/s).
   * - RV20-5
     - medium
     - ``sym_ready`` had about 0.02 ns at 6.25 ns by 1.5's figures, because
       it reached 132 flops through ``take``.
     - The output register and skid buffer became a four-word ring, so
       ``sym_ready`` reaches 21 flops and no data word.
     - The held bench's backpressure runs; the ring's proof against 1.5's
       output stage in the memory unit bench; the release run's port slack.
   * - RV20-6
     - medium
     - The power goals of 46.1 and 55.1 mW leave 0.2 and 0.4 mW over 1.5's
       figures scaled, while 2.0 adds clock load.
     - Measured on every 2.0 layout and broken down (``make
       power-breakdown``). The goals are missed and listed with the three
       attempts made.
     - Sign-off's power runs of the release build.
   * - RV20-7
     - low
     - The reason given for the flow's scan_en exception was wrong: no mode
       times scan_en, since every sign-off mode holds it by case analysis.
     - The reason now says so, and why its setup into core_clk registers
       stays timed (its buffer tree stays bounded).
     - ``constraints/flow.sdc``.


Release 2.1
-----------

Release 2.1's power changes (port gates in front of the read capture lanes,
clock gates on the tracking pipeline's seldom-changing fields, the slew
bound limited to data paths, and a capture lag of 0.35 ns) were reviewed
before they were merged by a reviewer who had no part in them and read only
the requirements, the plan, the change and the files that it touches or that
read them. This review ran tools on the
change. It ran the held testbench (all 12 runs pass), with a counter bound to
each new enable in a build of its own that is not kept. It also ran synthesis,
the timer on the synthesized netlist, and the flow up to the built tree
(``make pnr-cts``, four threads) with the timer at both corners. For
comparison it ran the same flow on 2.0's sources, which stopped at the scan
enable check after the tree builder's summary, so no 2.0 figure below comes
from after the tree. It also ran an equivalence job of 2.1's RTL against
2.0's netlist. The layout was not routed, and no sign-off run, gate-level
simulation or scan shift simulation was made. Figures from the tree are
placement estimates at the slow corner unless a row says otherwise.
Hold at the fast corner on that estimate was checked and is met at the new
gates' enables (0.259 ns at the lane gates, 0.468 ns at the port gates,
0.430 ns at the pipeline gates) and at the capture flops (1.619 ns). The
enables come from ``core_clk`` flops and the configuration stays in the core
domain, so no new crossing was found.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RV21-1
     - medium
     - The pipeline gates save power only while every antenna's symbol,
       window and gap counts are equal, because each stage holds a
       different antenna in every cycle. The workload clears all counts at
       the same start and runs about 9,600 symbols, so they stay equal.
       Shown in the workload: S2 to S5 and S7 open in 3,910 of 77,396
       cycles (5.1%) and S6 in 7,535 (9.7%). In ``timeout``, with one
       antenna dropped, S2 opens in 14.3% of cycles. Suspected in operation:
       antennas at different Doppler rates drift apart by whole symbols over
       a pass. Once two antennas differ, every stage opens in almost every
       cycle, so the power run at 160 MHz overstates the saving.
     - Keep the configuration fields (moment and soft shifts) behind a
       gate and put the counts back on the free clock. If the gates stay,
       the power claim must state that it rests on equal counts.
     - To settle: a unit run with counts that differ per antenna (a
       symbol apart, and a dropped antenna) that reports each gate's open
       fraction, and the power run of both activities. The held
       ``workload`` cannot be changed for it.
   * - RV21-2
     - medium
     - The read capture lanes end past the latest register and some fall
       short of the lag. The lag pass only reports both (FLW-0153 and
       FLW-0154) and never fails. Shown after the tree: "70 delay cells, 13
       of 80 groups short of 0.350 ns, latest other register 2.302 ns". 60
       of the 80 groups end after 2.302 ns, the latest at 2.348 ns
       (``u_fifos.g_fifo[3]`` lane B2), and the shortest lag is 0.279 ns
       (``g_fifo[3]`` B0). The lanes are now the latest sinks, with skew with
       derates at 0.628 ns against 0.6 ns. Run 038 measured 0.778 ns for lanes
       let past the latest register. 2.0's sources gave "0 delay cells, 1 of
       80 groups short of 0.250 ns" at the same step. Suspected cause: the
       port gate's delay now sits in every lane's path, on top of the higher
       target. The collar's compare is not at risk (3.543 ns) and the
       reads keep 0.297 ns.
     - Count the port gate in the lag, or lower ``CAPTURE_CLOCK_LAG_NS``
       until every lane fits within the latest register. The lag pass
       should fail when a lane ends past its bound.
     - To settle: the clock check and the read paths of a routed 2.1
       layout in a sign-off run. Until then the skew target of 2.0's open
       list applies with a larger miss.
   * - RV21-3
     - medium
     - The slew bound now reaches only the data paths of the two clocks.
       After the tree, the timer reports 30 slew violations at slow, most of
       them at clock gate enables: ``u_snr.u_square_gate`` GATE at 1.51 ns,
       ``u_output.u_ring_gate`` at 1.44 ns and ``u_fifos.g_fifo[3].u_read_gate``
       at 1.05 ns against 0.60 ns. This is the case that the constraint's own
       comment cites from run 035. Shown on 2.1. It is not known whether
       2.0 shows the same at this step, because its rebuild stopped before
       the timing report. The expected gain was not seen either. The tree
       builder kept its own slew target: the largest clock slew is 0.127 ns
       (a macro's ``A_CLK``), and the builder reports 103.1 ps at a register
       against 97.0 ps for 2.0. Nets that no clock reaches (``test_mode``,
       the reset ports) are left with no project bound at all (suspected).
     - Restore ``set_max_transition 0.6 [current_design]``. Relax the clock
       network, if that is wanted, with a separate ``-clock_path`` value
       and a written reason. Note that the macros' clock pins keep their
       own limit of 0.595 ns.
     - To settle: slew violations after global route and after routing, and
       sign-off's electrical check and power, for both constraint sets on
       one netlist.
   * - RV21-4
     - medium
     - 2.1 is said to keep 2.0's function, but no proof was made. Shown:
       an equivalence job of 2.1's RTL against 2.0's synthesized netlist
       ended INCONCLUSIVE (exit 2) after its 750 s search. The 26 new
       gates had no partner and 1,255 registers stayed unknown. The 12
       bench runs pass on 2.1's RTL, and in each of them the new gates
       open and close. Not run here: the proof of 2.1's netlist against
       its own RTL, the gate-level runs, the scan shift simulation through
       the new gates' test enables, and BIST on the netlist.
     - Prove the pipeline and the SRAM wrapper unit by unit against 2.0
       with the reset named and a larger budget. Each pipeline gate opens
       exactly when a next value differs from the held one, and each port
       gate has its lanes' enable, so with the gates read as load enables
       the registers match one for one.
     - To settle: that proof, ``make equiv`` on 2.1, and sign-off's
       gatesim, scan shift and BIST runs on the routed netlist.
   * - RV21-5
     - low
     - Each lane gate now has the same enable as the port gate that feeds it,
       so it gates nothing more and only adds a gate delay to the capture
       clock. Release 2.0 had moved from one gate a port to one a lane
       because a port gate's net along the 700 um edge lengthened the tree.
       Shown after the tree: ``core_clk`` latency 1,817.5 to 2,149.7 ps and
       349,200 um of clock wire, against 1,725.9 to 2,070.3 ps and 332,873 um
       for 2.0. The netlists also differ in the pipeline gates, so not all of
       the difference comes from the port gates. The 20 port gates also put
       20 more ``scan_en`` loads at the macro edges. The flow times
       ``scan_en`` at speed, and one of the two worst setup ends after the
       tree is a new port gate's test enable (``g_fifo[7].u_a_port_gate``,
       -0.272 ns, 48 ends failing). Sign-off holds ``scan_en`` constant.
     - Drive the lane flops from the port gate with no lane gates, or keep
       the lane gates on the free clock and drop the port gate. Compare the
       two in the power run.
     - To settle: sign-off's power and clock checks of both structures on a
       routed layout.
   * - RV21-6
     - low
     - The specification does not describe 2.1. *Clock structure* still
       gives a lag of up to 0.25 ns. *Clock gating and data isolation*
       still says that the pipeline stages run on the free clock and that
       an enable comes from a flop or shallow logic. The gate table lacks
       the port gates and the held groups, and the count of 194 gates is
       now 220 (synthesis reports 220 ``sg13g2_slgcp_1``). Shown: the
       S2 enable leaves ``u_context.read_gap_count[0]`` and passes
       through 20 cells (arrival 3.594 ns on the synthesized netlist). Its
       slack after the tree is 0.715 ns, so the deep enable is legal but
       breaks the stated rule.
     - Update the specification with the change, or follow its rule by
       registering the enable one stage earlier.
     - Reading the specification against the RTL and
       ``flow/config.mk``.

What release 2.1 did with these rows, and the test or run that covers each:

* RV21-1: the gates stay, and the specification (*Clock gating and data
  isolation*) says that their saving rests on antennas that agree. The bench
  runs open them in 2% to 17% of cycles (``make gate-activity``, run 051).
  The power at the bench's timeout run, with one antenna dropped, is
  41.72 mW on trial t8's layout against 44.99 mW on 2.0's
  (``signoff/mikulov_ssc_timeout.toml``, run 052). A pass whose antennas'
  symbol counts drift apart was not simulated, so this stays open.
* RV21-2: a lane now takes a delay cell that passes the target by up to
  0.05 ns and may end 0.05 ns past the latest register, since the collar
  compares lane by lane (4 of 80 lanes short instead of 13). The skew over
  all sinks stays within 0.6 ns and the skew with derates is over it, a
  listed miss; without the room a read lane's hold failed (trials t11 and
  t12, run 052). Covered by the own clock check and sign-off's slack in the
  release run (run 055) and in placement draws 2 and 3 (run 053).
* RV21-3: the bound stays on the data paths alone. The slew misses after
  the tree are repaired at global route, whose report shows none, and
  sign-off's electrical and slack checks pass with no clock gate enable among
  the worst ends (run 055). Putting 2.0's bound back on the tree cost
  2.1 mW and broke the skew bound (trial t9, run 052).
* RV21-4: the pipeline and the SRAM wrapper are proved equal to 2.0's RTL
  unit by unit from reset with scan enable low (``make gate-proof``, run
  051). The release run proves the netlist against 2.1's RTL and runs
  gate-level BIST and the scan shift of all eight chains (run 055).
* RV21-5: the lane gates are kept. Dropping them would hang 32 flops on one
  gate along the macro's edge, which lengthened the tree in run 035; the
  two structures were not compared in the power run. The port gates' test
  enables are timed at speed only in the flow's own constraints.
* RV21-6: fixed; the specification describes 2.1's gates, the lag and the
  exception of the held-field enables.

Release 2.2
-----------

The FIFO limit and the alignment change (a word that meets a FIFO holding
256 words is dropped, pressure comes only from a full FIFO whose head is k,
and under pressure only a lagging antenna's empty FIFO is ready) and the
changes for 9 and 10 contexts were reviewed by a reviewer who had no part in
them. This review read the specification and the interface, the change, the
RTL that it touches and the reference model. It ran the held testbench
(``make bench``) and the unit benches (``make unit``) on the change. Every
unit bench passes but the memory bench's ``lag`` run (RV22-3). It also
drove the memory side (FIFOs, alignment, combiner and output buffer, wired as
``tests/unit/memory`` wires them) from a scratch bench with chosen index
schedules, once on the change and once on release 2.1's RTL, each antenna
with weight 1 and a symbol of its own bit, so that every result names the
antennas that joined it. That bench and a monitor bound into the alignment
are not kept. An antenna that leads by 300 symbols, half the antennas leading
by 300, and a symbol loop that runs fast all behave as the specification
says. No synthesis, timing, equivalence or gate-level run was made. From the
RTL alone, the change takes ``fifo_full`` off the ready terms, and its new
terms (the registered pressure, the lagging flags and bit 8 of the count)
come from flops, so no longer path to the pops, the port B reads or the
count is expected. This is not measured.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RV22-1
     - high
     - An antenna whose symbol loop runs slow drags k and the whole array
       behind it. Such an antenna never has a word dropped for its index,
       because k waits for its empty FIFO, so it is never flagged as
       lagging, and the aligned antennas' words are dropped at the 256-word
       limit instead. Shown on the memory side with antenna 7 missing one
       dump in 16 rounds. At round 8,000 k is 7,500 while antennas 0 to 6
       deliver 7,999, and the gap grows without bound. FIFOs 0 to 6 hold 255
       or 256 words. In the last 200 rounds 714 of their words were dropped
       and only 98 of 188 results held all of antennas 0 to 6. In all,
       LATE_COUNT reached 8,778 and 1,010 results held antenna 7 alone.
       Release 2.1's RTL on the same input leaves antenna 7 out once the
       others are under pressure. It gives 200 results in each 200 rounds,
       every one with antennas 0 to 6, and LATE_COUNT rises by 187 (antenna
       7's words).
     - An antenna must also count as lagging when the others' FIFOs are
       full and its own is empty, for example when a FIFO has held 255
       words with its head at k for a set time. The rule must stay in the
       specification and the model with the RTL.
     - To settle: a bench set whose antennas' symbol rates differ until
       one lags by more than 256 symbols, against the model.
   * - RV22-2
     - high
     - When the word that loads k at a restart comes from an antenna that
       lags the others by more than 256 symbols, the array follows that
       antenna for good. Shown on the memory side with antenna 7 delivering
       index r in round r and its word first, and antennas 0 to 6 index
       r + 300 from round 1. Over 3,000 rounds, k stays with antenna 7 and
       every result holds it, 696 results hold antenna 7 alone, and only
       2,304 hold all of antennas 0 to 6. LATE_COUNT reaches 3,073, all of
       them words of antennas 0 to 6 that met a full FIFO. In the same run
       on release 2.1's RTL, antenna 7 is left out after its first 255
       results, and 2,745 results hold antennas 0 to 6.
     - The fix of RV22-1 covers this case too. Loading k from the first
       word of a restart is otherwise kept.
     - To settle: a bench set that restarts the array (RUN or a drop and
       readmission) while one antenna lags by more than 256 symbols and its
       word comes first.
   * - RV22-3
     - high
     - The change was merged with the ``lag`` run failing in the held
       testbench and in the memory unit bench, because the reference model
       still applies release 2.1's rule (pressure from any FIFO holding 255
       words or more, no 256-word limit). Shown: ``make bench`` passes 11 of
       12 runs, and ``lag`` stops with 501 errors, the first at core cycle
       16,558 (symbol 0xFFF6, data 0xFCBB, expected 0xFB16). ``make unit``
       fails ``lag ready`` with the same data. A monitor shows the cause. At
       the first result (cycle 16,422, k = 0xFFF4) antenna 7, which the set
       delays by 256 symbols, is 252 symbols behind antenna 0 and joins the
       result, because FIFOs 0, 2, 3, 5 and 6 hold at most 252 words and
       FIFOs 1 and 4, which hold more, have heads 12 and 7 past k and give
       no pressure. From index 0x0000 on every result holds all eight
       antennas, and FIFO 1 drops its words past its 256th. Release 2.1's RTL
       passes the run.
     - Put the new rules into ``model/mikulov_model.py``, generate the cases
       again, and state in the lag set which antennas each result must
       hold. A rule change must not be merged while a held run fails.
     - ``make bench`` (run ``lag``) and ``make unit`` (memory, ``lag
       ready``).
   * - RV22-4
     - medium
     - While the decoder stalls, a leading antenna's FIFO, which stays at
       256 words, brings the array under pressure whenever its head reaches
       k, so the aligned antennas' words are discarded as they arrive while
       their own FIFOs are empty. Shown on the memory side with antenna 7
       leading by 300 and ``sym_ready`` low from round 1,200 to 2,000. At
       round 1,800 FIFOs 0 to 6 hold no word and k is at antenna 0's newest
       index. LOST_COUNT ends at 144 against 35 for the same stall with no
       lead, and the 144 indices are missing from the output. The count
       matches the gaps, so LOST_COUNT itself is right.
     - Leave a FIFO that is at its limit because its antenna leads out of
       the discard's pressure, so that discards start only when the
       aligned FIFOs are full, as they do with no lead.
     - To settle: the stall run with one antenna leading by more than 256
       symbols, its LOST_COUNT compared with that of the plain stall.
   * - RV22-5
     - low
     - Suspected only. Pressure is taken from the cycle before, so it can
       outlive the FIFO that set it when that antenna is disabled or
       dropped in that cycle, since its flush is at the same edge. In the
       next cycle a lagging antenna's empty FIFO then counts as ready and
       the alignment can act once (a skip, or with no room a discard that
       counts in LOST_COUNT) with no full FIFO. In every other case the pop
       that follows pressure clears the head, so a stale value finds the
       FIFO not ready. Not simulated.
     - Clear the registered pressure when the active set changes, or take
       ``cfg_active`` of the current cycle into it.
     - To settle: a unit case that clears ANT_ENABLE of the only full
       FIFO while another antenna is flagged as lagging and ``sym_ready``
       is low.
   * - RV22-6
     - low
     - At 9 and 10 contexts WEIGHT and the overrun registers are now limited
       to antennas 0 to 7, but INDEX_OFFSET still aliases. A write to entry
       0 or 1 also sets antenna 8's or 9's offset, since the entry select
       compares ``req_addr[4:2]`` with the antenna's low three bits. The
       interface states this. Antennas 8 and 9 therefore cannot be aligned
       on their own, and an antenna at another delay than antenna 0 or 1
       leads or lags by that difference, which leads to RV22-1 and RV22-2.
       Read in the RTL only. The sum widths (20 bits for at most
       10 × 63 × 512 = 322,560), the seven-slot bubble window and the byte
       strobes at 9 and 10 contexts (``make unit``) showed no fault.
     - Give antennas 8 and 9 INDEX_OFFSET entries of their own, or state
       that a 9 or 10 context build needs antennas 8 and 9 at the delays of
       antennas 0 and 1.
     - Reading ``rtl/register_file.sv`` and the interface's register
       notes.

What releases 2.2 and 2.3 did with these rows, and the test or run that covers each:

* RV22-1: fixed. An empty FIFO is now ready whatever its antenna under
  majority pressure (more than half of the steady FIFOs full, wherever their
  heads are), besides a lagging antenna's under pressure. A slow antenna's
  empty FIFO is then ready once most FIFOs are full, its next word arrives
  behind k, and it is left out. Covered by the ``slow`` scenario of the
  alignment unit bench (``tests/unit/align``), which fails on the rule
  reviewed here.
* RV22-2: fixed by the same rule. Antenna 7 is combined alone for its first
  255 results and then left out, as in 2.1. Covered by the bench's
  ``restart_lag`` scenario, which fails on the rule reviewed here.
* RV22-3: the reference model carries the new rules, the case sets are
  generated from it again, and the ``lag`` runs of the held testbench and
  the memory unit bench pass (``make bench``, ``make unit``).
* RV22-4: fixed in release 2.3. Each FIFO flags an antenna whose last word
  arrived 256 or more indices past k (far ahead), and such a FIFO puts the
  array under pressure only once every steady FIFO is full, so in a decoder
  stall the discards start when the other FIFOs fill, as with no lead. A
  FIFO within its capacity of k still gives pressure when it is full at k,
  so stalls among antennas that lie within a FIFO's capacity of each other
  discard as before, and the held testbench's ``stall`` run passes
  unchanged. Covered by scenarios of the alignment bench that fail on
  release 2.2's RTL and pass: ``stall_lead`` (lead 300, LOST_COUNT within 2
  of the same stall with no lead: 34 against 35, 144 before),
  ``stall_far_lead`` (lead 856, a 650-round stall while k passes the
  leader's stored words: no index lost, 138 before), ``stall_fast`` (antenna
  7's symbol loop fast, a 650-round stall at a lead of over 300: none lost,
  10 before) and ``stall_lead_257`` (RV23-1).
* RV22-5: fixed. The active set is registered beside the pressure, and a
  change of it cancels the pressure for that cycle. This is read in the RTL
  and was not simulated.
* RV22-6: kept. The interface states that antennas 8 and 9 take the
  offsets of antennas 0 and 1 and must reach the block with their delays.

Release 2.3
-----------

This review covers the far-ahead flag of release 2.3. It read the
specification's *FIFOs and alignment* and *Output buffer*, the interface's
*Where requests meet*, the change to the FIFO bank, the alignment, the top
level and the reference model, and the alignment unit bench. It ran the
alignment unit bench (11 of 11 pass) and the held testbench (``make bench``,
12 of 12 pass) on the change. It also drove the memory side (wired as
``tests/unit/memory`` wires it) from a scratch bench with chosen index
schedules, on the change and on release 2.2's RTL, one word per antenna
every 64 cycles in slot order 0 to 7. That bench is not kept. It prints
LOST_COUNT, LATE_COUNT and the results delivered and asserts nothing. On
release 2.2's RTL it gives the figures that the change's own runs give
before the change (LOST_COUNT 144 for a lead of 300 and 138 for a lead of
856), and on the change 35 for the plain 800-round stall. Unless a row says
otherwise, ``sym_ready`` is low from round 1,200 to 2,000 and the lead
starts at round 400. These cases behave as the specification says (the
figures are LOST_COUNT). Antenna 7 leading by 258, 260, 300 or 856 loses 34,
and antenna 0 or 3 leading by 257 loses 35, as with no lead. A lead of 300
written back to 0 during the stall loses 34, against 89 before. A lead of
856 written back to 0 during a 650-round stall loses 0, as before. A lead of
856 disabled for 100 rounds and readmitted, or silent for 100 rounds, loses
34. A fast antenna 7 passing leads of 237 to 300 during 650-round stalls
loses 0, against 5 to 12 before. A slow antenna 7 loses 109, as before. A
far leader beside an antenna lagging by 300 loses 288, as before, because
the lagging antenna keeps the other FIFOs at 254 words. RUN, BIST and a
timeout drop were checked by reading only. Each of them flushes the FIFO,
which clears the flag. No synthesis, timing, equivalence or gate-level run
was made. From the RTL, the flag is a flop whose input shares the write
filter's subtraction and which reaches only the registered pressure, so no
longer path to the pops, the port B reads or the count is expected. This is
not measured. The fixes proposed for RV23-1 and RV23-2 were tried together
in a scratch copy of the RTL. The alignment unit bench passes 11 of 11 with
them, and the held testbench passes its ``workload``, ``stall``, ``lag``,
``timeout``, ``short`` and ``grid`` runs.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RV23-1
     - medium
     - A lead of 257 is far ahead on every slot but the last. Antenna 7's
       word arrives after the other antennas have moved k to r + 1, so the
       write filter sees a distance of 256 and leaves the flag clear. Shown
       with antenna 7 leading by 257 and a 650-round stall (rounds 1,200 to
       1,850). The first discard is in round 1,712, when the output buffer
       fills, with FIFOs 0 to 6 empty and FIFO 7 at 255 words. LOST_COUNT
       ends at 138. The same stall loses 0 with no lead, with antenna 0 or
       3 leading by 257, and with antenna 7 leading by 258. Over the
       800-round stall antenna 7 at 257 loses 229 against 35. Release 2.2's
       RTL gives the same 138 and 229.
     - Set the flag from 256 past k on, so that every lead of more than
       256 is far ahead whatever the slot. In the scratch trial antenna 7
       at 257 then loses 0 and 34, and the plain stall still loses 35 (435
       over a 1,200-round stall). Note that a lead of exactly 256 on an
       early slot then counts as far ahead too (antenna 0 at 256 loses 35
       instead of 229). The specification's definition must follow.
     - To settle: the alignment bench's stall with antenna 7 leading by
       257 and a stall shorter than the buffer and the FIFOs hold, expected
       LOST_COUNT 0.
   * - RV23-2
     - medium
     - When every FIFO that is full with its head at k is far ahead,
       nothing puts the array under pressure, so a long stall discards
       nothing. The array waits for the decoder, every new word meets a
       full FIFO, and the lost symbols are counted in LATE_COUNT alone, once
       per antenna. Shown with all eight offsets raised by 1,000 at round
       1,800 and a 1,200-round stall (rounds 1,200 to 2,400, 3,400 rounds
       in all). LOST_COUNT stays 0 and LATE_COUNT reaches 3,465, while 433
       indices never reach the output (2,967 results). Release 2.2's RTL
       gives LOST_COUNT 89, LATE_COUNT 2,878 and 2,952 results. Over the
       800-round stall the change gives LOST_COUNT 0 and LATE_COUNT 265,
       against 35 and 0. With antenna 0 alone, raised by 1,000 at round
       1,800, the 1,200-round stall gives LOST_COUNT 0 and LATE_COUNT 433,
       against 88 and 360. With antennas 0 and 7 both raised the 800-round
       stall gives 0 and 67, against 35 and 0. The specification's stall
       text covers a far leader beside FIFOs that can still fill, and not
       this case.
     - Let a far-ahead FIFO that is full at k give pressure when every
       steady FIFO is full. In the scratch trial the cases above then give
       release 2.2's figures (89 and 2,878, 88 and 360), and every other
       case tried keeps its figure but those of RV23-1. State the rule in the
       specification and the model.
     - To settle: a stall with every active offset raised by more than 256
       after the output buffer has filled, with LOST_COUNT checked, once
       with eight antennas and once with one.
   * - RV23-3
     - low
     - A lead of 2 to 256 still starts the discards early, as the
       specification states and as release 2.2 did. Over the 800-round
       stall LOST_COUNT is 134 for a lead of 100, 234 for 200 and 288 for
       254 to 256, against 35 with no lead and 34 for 258. A 650-round
       stall, which loses nothing with no lead, loses 84 with a lead of
       200. The loss grows by about the lead, and it falls by about 250
       between a lead of 256 and one of 258.
     - Nothing is required by the change. If the rule is kept, the
       specification's stall text should give the loss for a lead within a
       FIFO's capacity, because antenna delays alone put some FIFOs up to
       40 symbols ahead in the held testbench's stall run (see RV22-4
       above).
     - To settle: the alignment bench's stall with a lead of 200, with its
       LOST_COUNT stated.
   * - RV23-4
     - low
     - Suspected only. In the RTL the flag is a flop that is written at the
       end of the filter cycle, so in the cycle in which a word arrives
       the pressure term sees the arriving word in ``fifo_full`` but the
       flag of the word before. The reference model sets the flag and takes
       the full test in the same cycle. When an arrival changes the flag of
       a FIFO that is full at k, the RTL and the model can differ by one
       cycle of pressure, which can ready a lagging antenna's empty FIFO or
       allow one discard. Read only, not simulated.
     - Have the model take the flag of the cycle before, as the RTL does.
     - To settle: a model case set that raises a leader's offset past 256
       while its FIFO is full at k, beside a lagging antenna.

What release 2.3 did with these rows, and the test or run that covers each:

* RV23-1: fixed. The flag is set from 256 past k, so a word that the FIFO
  could not hold together with k flags its antenna whatever its slot.
  Covered by the alignment bench's ``stall_lead_257`` (antenna 7 at 257, a
  650-round stall, no index lost), which fails on the reviewed change and on
  release 2.2 with LOST_COUNT 138.
* RV23-2: fixed as proposed. A far-ahead FIFO full at k gives pressure once
  every steady FIFO is full. Covered by the bench's ``stall_all_ahead``
  (every offset raised by 1,000 at round 1,800 in a stall from round 1,200
  to 2,400), which needs the 88 words stored before the jump discarded and
  counted. It fails on the reviewed change (LOST_COUNT 0) and gives 89, as
  release 2.2 does. The one-antenna form was run by this review only.
* RV23-3: kept, as the change must leave the stalls of antennas within a
  FIFO's capacity of each other as they were. *FIFOs and alignment* states
  that such a lead starts the discards that many symbols earlier. Covered by
  the bench's ``stall_lead_200``, which holds LOST_COUNT to 200 more than
  the plain stall (234 against 35) and fails when that lead's pressure is
  taken away (34).
* RV23-4: fixed in the model. It takes the lagging and far-ahead flags of
  the cycle before the arrivals, as the RTL's alignment sees its flag
  registers. The case sets give the same results, and the ahead set's note
  of waiting periods moves by one. No case set drives the reviewer's
  combination of a raised leader beside a lagging antenna.
