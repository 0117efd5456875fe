Mikulov-SSC release notes
=========================

Release 2.3
-----------

Release 2.3 is 2.2's function with one fault of the alignment mended, on
new base layers with 2.2's outline, pins, pin order and supply taps. The
clocks stay at 6.25, 12.5 and 50 ns, with BIST at speed. REVISION reads
0x00002300 (BASE_REVISION 0x23, no metal revision), and ID stays
0x4D530208. Every mask changes.

What changed:

* Alignment in a decoder stall: each FIFO flags an antenna whose last word
  arrived 256 or more indices past k (*far ahead*), and such a FIFO puts the
  array under pressure only once every steady FIFO is full. In 2.2 a
  leading antenna's FIFO that stayed full with its head at k while k passed
  its stored words started the discards as soon as the output buffer was
  full, so a stall of 600 to 700 symbols beside an antenna leading by more
  than a FIFO's capacity lost 93 to 167 symbols, where the interface
  promises none below about 766. An antenna whose symbol loop runs fast
  did the same. Stalls among antennas within a FIFO's capacity of each
  other discard as in 2.2 (*Mikulov-SSC specification*, *FIFOs and
  alignment*; design review RV22-4 and RV23).
* Placement draw 11 (run 059). The flow has a new stage on the routed and
  filled layout that sizes up listed cells in place, and two cells of the
  tracking pipeline's index path are sized up by it
  (``flow/eco_resize.txt``).

It is built from commit ba67680 by ``make signoff`` on a clean checkout in
run 060: ``SIGNOFF PASS`` in all four modes (28 checks), with setup slack
0.336 ns in func, capture and mbist, hold 0.0095 ns at the fast corner,
power 45.88 mW at the workload and 54.99 mW at the BIST run's activity,
``core_clk`` insertion 2.057 to 2.593 ns and skew 0.536 ns (0.732 ns with
derates), the ``reg_clk`` spare flops at 0.534 to 0.558 ns among registers
at 0.540 to 0.548 ns, drop 0.40% and 0.46% at the measured power (0.50% and
0.58% at 1.25 times), current density at most 30.6% of the LEF limit (the
Metal5 straps in BIST), eight chains of 1,296 or 1,297 flops, utilization
57.9% (58% allowed), coverage 99.6% and 98.3%, mutants 28 of 30 and 20 of
20. Every own check passes, the clock check with the skew with derates
open. The kit's whole DRC deck (862 rules) finds no marker. Timed at 7.142 and 14.284 ns the same layout has 1.228 ns of
setup and 0.0095 ns of hold in every mode. ``make compare-views`` against
2.2's views (run 058's build of b32de04) finds the pin order, outline, pin
shapes and obstructions equal and antenna figures that differ at 180 of 186
pins. The trial metal revision on 2.3's routed database, never released, passes:
2 nets changed (1 rerouted), Metal2, Via1, Via2 and Metal3, no cell
changed, with frozen, DRC, LVS and the equivalence with METAL_STRAPS 8'h01
passing. ``signoff run --release`` gives
``SIGNOFF PASS`` (29 checks), as the command leaves the project's own rows
of the pending list to the project, so 2.3 is not signed off with nothing
open: its skew with derates misses the own clock check's bound and stands in
the pending list (``clockcheck.skew_with_derates``).

What the chip team and software must update: the power (45.88 and 54.99 mW,
against 45.64 and 54.73 mW in 2.2), every view (GDS, netlist, abstract with
its antenna figures, Liberty and SPEF at three corners, supply report, spare
map and picture) and the models, the SDC of each mode, and REVISION
0x00002300. Software that counts lost symbols sees a stall beside a far
leader counted in LOST_COUNT only once the other FIFOs are full. The
register map, the clocks and the pins are 2.2's. 2.3 replaces 2.2.

What stays open: the skew with derates (0.732 ns against 0.6 ns), a row
of the pending list; no draw of this netlist met every goal, and the
release draw needs the resize stage's list, which holds for this netlist
and draw alone (run 059); the release draw's hold (0.0095 ns) and BIST power (0.11 mW) margins are thin; a fault of the FIFOs' arrival term
passes the held bench. The README lists the open items.

Release 2.2
-----------

Release 2.2 is 2.1's function with two faults of the FIFOs and the
alignment mended, and three that only 9 and 10 contexts show, on new base
layers with 2.1's outline, pins, pin order and supply taps. The clocks stay at 6.25, 12.5 and 50 ns, with BIST at speed.
REVISION reads 0x00002200 (BASE_REVISION 0x22, no metal revision), and ID
stays 0x4D530208. Every mask changes.

What changed:

* FIFOs: a word that reaches a FIFO holding 256 words, a pending write
  counted, is dropped and counted in LATE_COUNT. In 2.1 such a word was
  written, so a FIFO whose antenna led by more than about 320 symbols took a
  257th word and wrapped, and 256 of its symbols were lost uncounted.
* Alignment: a steady FIFO (active, of an antenna that does not lag) that is
  full with its head at k puts the array under pressure, which readies a
  lagging antenna's empty FIFO and lets a full output buffer discard. Any
  empty FIFO is ready only when more than half of the steady FIFOs are full.
  An antenna lags while its last word was dropped for its index. In 2.1 any
  full FIFO readied every empty FIFO, so an antenna that led by more than a
  FIFO's capacity dragged k past the words that the others were about to
  deliver, the aligned antennas were dropped as late, and after a correction
  nothing was output for up to L - 254 symbols. A slow antenna and a lagging
  antenna are still left out once the others fill
  (*Mikulov-SSC specification*, *FIFOs and alignment*; design review RV22).
* At 9 and 10 contexts, which no release is built with: the combiner's sum
  is 20 bits wide, so sums beyond 262,143 no longer wrap; the bubble window
  is seven slots, as the context loop takes eight cycles at any count; and
  WEIGHT, OVERRUN_LO, OVERRUN_HI and the overrun clears cover antennas 0 to 7
  alone. The eight-context netlist of these changes is unchanged.
* Placement draw 4 of five (run 057), the only one that meets the power and
  setup goals and the skew bound over all sinks on this netlist.

It is built from commit b32de04 by ``make signoff`` on a clean checkout in
run 058: ``SIGNOFF PASS`` in all four modes (28 checks), with setup slack
0.363 ns in func, capture and mbist, hold 0.030 ns at the fast corner,
power 45.64 mW at the workload and 54.73 mW at the BIST run's activity,
``core_clk`` insertion 1.954 to 2.550 ns and skew 0.595 ns (0.782 ns with
derates), the ``reg_clk`` spare flops at 0.486 to 0.570 ns among registers
at 0.519 to 0.525 ns, drop 0.43% and 0.49% at the measured power (0.54% and
0.61% at 1.25 times), current density at most 36.0% of the LEF limit (a
0.185 um piece of a Metal1 rail; 30.3% on the Metal5 straps in BIST), eight
chains of 1,295 or 1,296 flops, utilization 57.9% (58% allowed), coverage
99.6% and 98.3%, mutants 28 of 30 and 20 of 20. Every own check passes, the
clock check with the skew with derates open. The kit's whole DRC deck (862 rules)
finds no marker. Timed at 7.142
and 14.284 ns the same layout has 1.255 ns of setup and 0.030 ns of hold in
every mode. ``make compare-views`` against 2.1's views (run 055's build of
0af75d7, rebuilt for this run) finds the pin order, outline, pin shapes and
obstructions equal and antenna figures that differ at 181 of 186 pins.
The trial metal revision on 2.2's routed
database, never released, passes: 2 nets changed (1 rerouted), Metal2, Via1,
Via2 and Metal3, no cell changed, with frozen, DRC, LVS and the equivalence
with METAL_STRAPS 8'h01 passing. ``signoff run --release`` gives
``SIGNOFF PASS`` (29 checks), as the command leaves the project's own rows
of the pending list to the project, so 2.2 is not signed off with nothing
open: its skew with derates misses the own clock check's bound and stands in
the pending list (``clockcheck.skew_with_derates``).

What the chip team and software must update: the power (45.64 mW at the
workload and 54.73 mW in BIST, against 45.17 and 54.28 mW in 2.1), every
view (GDS, netlist, abstract with its antenna figures, Liberty and SPEF at
three corners, supply report, spare map and picture) and the models, the SDC
of each mode, and REVISION 0x00002200. Software that counts lost symbols
must read LATE_COUNT as counting the words dropped at a full FIFO too. The
register map, the clocks and the pins are 2.1's. 2.2 replaces 2.1.

What stays open: the skew with derates (0.782 ns against 0.6 ns), a row of
the pending list; the power, setup and skew margins of the release draw are
thin, and other draws miss them (run 057); a decoder stall beside an antenna
that leads by more than a FIFO's capacity starts its discards early
(design review RV22-4); a fault of the FIFOs' arrival term passes the held
bench. The README lists the open items.

Release 2.1
-----------

Release 2.1 is 2.0's function at 160 MHz on new base layers that take less
power, with 2.0's outline, pins, pin order and supply taps. The clocks stay
at 6.25, 12.5 and 50 ns, with BIST at speed. REVISION reads 0x00002100
(BASE_REVISION 0x21, no metal revision), and ID stays 0x4D530208. Every mask
changes.

What changed (run 052):

* Read capture: a port clock gate on each SRAM port's read-issued flag feeds
  the port's four lane gates, so the clock branch along the macro's edge is
  quiet between reads. The lanes are clocked at least 0.35 ns after their
  macro (0.25 ns in 2.0) by delay cells behind the port gate, and a lane may
  end up to 0.05 ns past the latest register.
* Tracking pipeline: the gap, symbol and window counts and the moment and
  soft shifts of stages S2 to S7 (276 flops) sit behind one clock gate a
  stage, opened exactly when one of them takes a new value. Run 051 proves
  both RTL changes equal to 2.0's from reset with scan enable low.
* Flow: the 0.6 ns slew bound holds the data paths only, and the tree is
  built to the library's limit, with the trunk's rule down to its first
  branch. The repair after global route estimates vias at the technology
  LEF's resistance, which pads a hold miss into an SRAM address that the
  estimate had hidden. The final extraction uses the same via resistance,
  and the final layout is also timed in each sign-off mode (run 049).
  Scan enable nets over the fanout limit after the repair are split.

It is built from commit 0af75d7 by ``make signoff`` on a clean checkout in
run 055: ``SIGNOFF PASS`` in all four modes (28 checks),
with setup slack 0.380 ns in func, capture and mbist, hold 0.021 ns at the
fast corner, power 45.17 mW at the workload and 54.28 mW at the BIST run's
activity, ``core_clk`` insertion 2.033 to 2.613 ns and skew 0.581 ns
(0.774 ns with derates), the ``reg_clk`` spare flops at 0.588 to 0.644 ns
among registers at 0.600 to 0.610 ns, drop 0.40% and 0.45% at the measured
power (0.50% and 0.57% at 1.25 times), current density at most 30.1% of the
LEF limit, eight chains of 1,292 or 1,293 flops, utilization 57.8% (58%
allowed), coverage 99.6% and 98.3%, mutants 28 of 30 and 20 of 20. Every own
check passes but the clock check, on the skew with derates. The kit's whole
DRC deck (862 rules) finds no marker. Timed at
7.142 and 14.284 ns the same layout has 1.272 ns of setup and 0.021 ns of
hold in every mode. ``make compare-views`` against 2.0's views (run 047's
build of e2486d4, which run 048 rebuilt byte for byte) finds the pin order,
outline, pin shapes and obstructions equal and antenna figures that differ
at 184 of 186 pins. The trial metal revision on 2.1's routed database,
never released, passes: 2 nets changed (1 rerouted), Metal2, Via1, Via2 and
Metal3, no cell changed, with frozen, DRC, LVS and the equivalence with
METAL_STRAPS 8'h01 passing. ``signoff run --release`` gives ``SIGNOFF
PASS`` (29 checks), but 2.1 is not signed off with nothing open: its skew
with derates misses the own clock check's bound, which stands in the pending
list (``clockcheck.skew_with_derates``). A first cut at e7a070b (run 054)
signed off too, but its own clock check failed on the trunk's rule and a
``reg_clk`` spare flop as well, which 0af75d7 fixes. Placement draws 2 and 3
were routed and signed off for slack: 0.397 and 0.312 ns, the second at one
BIST port A read 0.0007 ns short of the goal (run 053).

What the chip team and software must update: the power (45.17 mW at the
workload and 54.28 mW in BIST, against 48.7 and 57.8 mW in 2.0), every view
(GDS, netlist, abstract with its antenna figures, Liberty and SPEF at three
corners, supply report, spare map and picture) and the models, the SDC of
each mode (the port budgets are 2.0's, and only their reference
registers moved), and REVISION 0x00002100. The register map, the clocks and
the pins are 2.0's. 2.1 replaces 2.0: it has 2.0's function, timing grade
and outline at less power. At 140 MHz it replaces 1.5 for timing
(1.272 ns of setup at 7.142 ns), and its power there was not measured.

What stays open: the skew with derates (0.774 ns against 0.6 ns, over
2.0's 0.680 ns); the held-field gates' saving rests on antennas whose counts
agree, as at the locked workload (at the timeout run, with one antenna
dropped, 2.1 takes 41.72 mW against 2.0's 44.99 mW; a pass whose antennas'
symbol counts drift apart was not simulated, design review RV21-1); a fault
that leaves the soft shift out of the S2 gate's enable passes both
benches and is caught only by the proof of run 051. The README lists the
open items.

Release 2.0
-----------

Release 2.0 is the 160 MHz speed grade: ``core_clk`` at 6.25 ns and
``reg_clk`` at 12.5 ns, synchronous 2:1, on new base layers with 1.5's
function, outline, pins, pin order and supply taps. Scan shift stays at
50 ns. REVISION reads 0x00002000 (BASE_REVISION 0x20, no metal revision), and
ID stays 0x4D530208. Every mask changes.

What changed, by class of run 030 (runs 035 and 038):

* SRAM reads: the capture flops stand FIRM under their macro's DOUT pins, each
  byte lane behind its own clock gate, and the macros lead the flops by
  0.30 ns (0.15 ns in 1.5). The reads went from -0.037 ns to 0.326 ns.
* Loop engine, SNR estimator, NCO and mixer, FIFO count: retimed inside their
  modules with every port unchanged to the cycle.
* ``sym_ready``: the output register and skid buffer are a four-word ring, so
  ``sym_ready`` reaches 21 flops and no data word. ``sym_data`` and
  ``sym_index`` pass one select level after their registers.
* Register file: the write decode uses a copy of the response toggle. Past
  eight contexts, DROPPED and ANT_ENABLE now follow their byte strobes
  (design review RV6-S2).
* BIST collar: the read word is reduced by byte lane a cycle after capture
  and compared in the next, so the march takes 10,248 cycles (10,247).
* Flow: the repairs work every path under 0.35 ns and keep slews under
  0.6 ns. The ``reg_clk`` spare gates join the tree's inverted nets through
  inverters of their own, so that their flops arrive among that clock's
  registers (run 041). The hold repair after global route pads only the
  endpoints that miss its margin, which leaves 652 padding cells instead of
  977, 3 of them at the register file instead of 265 (runs 045 and 046).

It is built from commit e2486d4 by ``make signoff`` on a clean checkout in
run 047 (33 minutes). Two earlier cuts are superseded: 0a010cd (run 039)
missed the ``reg_clk`` spare flops' bound, and 13b12c1 (run 044) had the
hold repair's surplus padding. Sign-off passes every check but the goals,
whose power goals are pending rows: ``SIGNOFF OPEN``. Setup slack is
0.327 ns in func, capture and mbist, hold 0.032 ns at the fast corner, power
48.68 mW at the workload and 57.83 mW at the BIST run's activity,
``core_clk`` insertion 1.931 to 2.428 ns and skew 0.497 ns (0.680 ns with
derates), the ``reg_clk`` spare flops at 0.518 to 0.559 ns among registers
at 0.537 to 0.545 ns, drop 0.44%
and 0.50% at the measured power (0.55% and 0.62% at 1.25 times), current
density at most 32.0% of the LEF limit, eight chains of 1,291 or 1,292
flops, coverage 99.6% and 98.2%, mutants 29 of 30 and 20 of 20. The kit's
whole DRC deck finds no marker. Timed at 7.142 and 14.284 ns the same
layout has 1.219 ns of setup and 0.032 ns of hold in every mode (run 037's
configuration), so 2.0 serves a 140 MHz chip. ``make compare-views``
against 1.5's views finds the pin order, outline, pin shapes and obstructions
equal and antenna figures that differ at 185 of 186 pins.

What the chip team and software must update: the clocks (160 and 80 MHz),
every view (GDS, netlist, abstract with its antenna figures, SDC of each
mode at the new clocks, Liberty and SPEF at three corners, supply report,
spare map and picture), the models, the power (48.7 and 57.8 mW), and
REVISION 0x00002000. Software sees the same register map, and finds
WEIGHT_HOLD by BASE_REVISION 0x15 or more as before. At 140 MHz, 2.0
replaces 1.5 for timing, but it takes about 6% more power than 1.5 (its
48.68 mW scaled by 6.25/7.142 is 42.6 mW, against 1.5's 40.17 mW; power at
140 MHz was not measured), so a 140 MHz chip that is bound by power keeps
1.5.

What stays open: the power goals, after four attempts (runs 038 and 043);
the skew with derates (0.680 ns against 0.6 ns); and the reads' margin in
other placement draws. The utilization after routing is 57.1%, over the
56% that the floorplan check allowed up to 1.5 and within the 58% that it
allows from 2.0 on, with the outline kept. The trial metal revision, which
run 039 stopped on a Metal2 spacing violation, passes on 2.0's layout once
the stage trims a blockage that it lays beside frozen wiring (run 040), and
passes on the release layout with Metal2 and Via1 changed alone (runs 044
and 047). The README lists the open items.

Release 1.5
-----------

Release 1.5 is a new set of base layers with release 1.4's function at
140 MHz, on 1.3's outline, pins, pin order and supply taps. WEIGHT_HOLD is
now part of ``rtl/`` and ``tb/``, and REVISION reads 0x00001500 (base layers
0x15, no metal revision). ID stays 0x4D530208. Every mask changes.

It clears what 1.4's metal change could not (runs 029 and 031):

* The hold padding of the ``reg_clk`` to ``core_clk`` crossings sits in front
  of each request register's own short paths instead of on the register
  file's shared enable logic. The reset flag's path into SHIFTS lost its
  1.78 ns of delay cells.
* Both tie outputs of every revision pair are kept free of other nets'
  wiring up to Metal3 by routing blockages, and the floorplan check reads the
  routed layout and fails on a covered pin. A metal change deletes the bit's
  blockages before it routes a strap.
* The ``reg_clk`` spare flops are held within 0.05 ns of that clock's
  registers by the clock check.
* The spares are laid afresh: 123 groups, 1,860 cells, worst distance
  133.9 um. The macro clock lead is 0.15 ns (0.23 ns before), so that the
  skew with derates stays within its bound on the routed layout.

The bench takes the expected REVISION from its run list, checks a dropped
and readmitted antenna against the model bit for bit with the hold set and
clear, and passes unchanged at 6.25 ns (run 028). Run 030 measures 1.5's
placed timing at 6.25 ns.

It is built from commit 655ae9a by ``make signoff`` on a clean checkout in
run 032 (34 minutes): ``SIGNOFF PASS`` in all four modes, and every check of
the project's own passes. Figures: power 40.17 mW at the workload (goal at
most 40.3 mW) and 47.88 mW at the memory BIST's activity (at most 48.2 mW);
setup slack 0.740 ns in every mode but shift; hold 0.057 ns at the fast
corner; ``core_clk`` insertion 2.008 to 2.330 ns, skew 0.322 ns and
0.513 ns with derates, spares included; drop 0.376% and 0.455% per rail at
1.25 times the workload's power; current density at most 26.0% of the LEF
limit; eight chains of 1,267 or 1,268 flops; mutant draws 27, 28 and 28 of
30 (run 028). ``make compare-views`` against 1.4's views finds the pin order,
outline, pin shapes and obstructions equal, and antenna figures that differ
at 185 of 186 pins.

What the chip team and software must update: every view (GDS on all
layers, netlist, SPEF, Liberty, SDC, supply report, spare map and picture,
abstract with its antenna figures). Software finds WEIGHT_HOLD by
BASE_REVISION 0x15 or more, and a 1.5 part has no metal revision yet.

``signoff run --release`` on the same build passes (29 checks, nothing
pending). The kit's whole DRC deck, main and extra rules, finds no marker
over its 862 rules on the layout of 655ae9a built again from a clean clone
(run 034), whose sign-off figures equal run 032's.

What stays open: the survey's conclusion (run 030) is about 6.48 ns with 5%
margin as built, and about 6.15 to 6.3 ns with physical fixes and RTL
retiming, with the SRAM read as the floor. The hold padding as a whole grew
from 358 delay cells in run 029 to 523 in 1.5 (run 033). Most of the growth
is on SRAM inputs and on the crossings and follows the clock change of run
031, but 39 cells at register file D pins have a need that our own timing
does not reproduce, and 80 of the 93 crossing cells are more than their paths
need on the final layout. The design review's suspected items that were not
shown (a four-state read of REVISION without the plusarg, the DROPPED byte
strobe at 9 or 10 contexts) are unchecked. What 1.3 and 1.4 left open otherwise stays open, except the
items above.

Release 1.4
-----------

Release 1.4 adds one function, CONTROL[1] WEIGHT_HOLD, and is made on 1.3's
routed database on the metal layers alone, from 1.3's own spare cells. While
WEIGHT_HOLD is 1 the SNR estimator writes no new weight: every WEIGHT[a], and
the weight that travels with each symbol into the combiner, keeps its value,
while the moments and the estimator's scan go on. The initialization sweep
still writes 16 into every weight, so clearing RUN or losing the lock returns
the weights to 16 whatever WEIGHT_HOLD holds. WEIGHT_HOLD resets to 0 with
the core domain and reads back at CONTROL[1] (*Mikulov-SSC interface*,
*Mikulov-SSC specification*, *Weight hold*). REVISION reads 0x00001301: the
base layers are still 0x13, and METAL_REVISION is 1. ID stays 0x4D530208.

The change uses seven spare cells in three groups (a flop behind its own gate
and a mux beside the register file for the register, an inverter and an
AND-OR-invert for the read-back, a NOR2 and an inverter for the write
gating), and revision bit 0's strap moves to its tie-high
(*Mikulov-SSC specification*, *Release 1.4 metal change*; the change list is
``mikulov_ssc_changes.txt`` in the hand-off). No cell is added, removed, moved
or resized; the router lays only the change's 23 nets (6 added, 17 rewired),
and every other net keeps its wires and vias word for word (run 026). The
RTL and testbench changes are patches on 1.3's sources (``eco/rtl.patch``,
``eco/testbench.patch``), so ``rtl/`` and ``tb/`` remain 1.3's.

Masks. The layer-by-layer comparison of 1.4's GDS with 1.3's
(``mikulov_ssc_masks.txt``) finds Metal1, Via1, Metal2, Via2, Metal3, Via3,
Metal4, Via4 and Metal5 changed, and no other layer: every front-end layer,
Cont and the grid's TopVia1, TopMetal1, TopVia2 and TopMetal2 are 1.3's.
Metal1 changes only by revision bit 0's strap (0.09 um2).

It is built from commit acab9dc by ``make signoff`` on a clean checkout in
run 027, which builds 1.3's layout (its routed DEF equal to run 024's by
digest), makes the ECO on it and signs the ECO off: every check passes in all four
modes (``SIGNOFF PASS``), the frozen check among them (ports, pins, pin
order, outline, clock tree, base layers and the grid's layers above Metal5,
with 0 cells added, removed, resized or moved and 22 nets rerouted, the
change's own count), and so does every check of the project's own.
So do ``signoff run --release`` on the same build (31 checks, nothing
pending) and the kit's whole DRC deck with its extra rules (862 rules, no
marker).

Figures of 1.4 against 1.3: power 39.9 mW at the workload (39.9 mW, goal at
most 40.3 mW) and 47.6 mW at the memory BIST's activity (47.6 mW, goal at
most 48.2 mW); setup slack 0.513 ns in capture and 0.616 ns in func and mbist
(0.516 and 0.619 ns); hold 0.054 ns at the fast corner (the same); insertion
delay, skew and skew with derates 2.114, 0.395 and 0.558 ns, the hold
register a live sink (the same); drop 0.36% and current density 21.8% of the
LEF limit at the workload (the same); line and branch coverage 99.4% and
98.2%; the eight scan chains are 1.3's. The worst path through the new cells
has 1.168 ns of setup slack (the read-back) and 0.429 ns of hold slack (run
026).

The bench checks the hold bit for bit against the model in the grid run
(hold set before the lock, released, set again while three antennas fade,
through a register-domain reset, and one write that clears RUN and sets the
hold), across a core reset and in the register run, and each new check fails
on a deliberate fault patch (run 025). The interface now states the edge at
which a register write takes effect, and the RUN-cleared test rests on it.
The mutant draws on the patched RTL catch 27, 28 and 28 of 30, and 20, 19
and 18 of 20 in control logic, as for 1.3.

What the chip team must update: the GDS (metal layers only), the netlist, the
SPEF of each corner, the Liberty models, the supply report and the spare-cell
map, which now marks the seven spares in use with their new nets. The LEF,
pin order, SDC and supply taps do not change: ``make compare-views`` finds
the pin order, the abstract and its antenna figures equal to 1.3's, and the
LEF and the four SDC files are byte for byte 1.3's. The Liberty values move
by at most 0.015 ns. Chip-level fault
coverage counts the hold register and its cells as given in the integration
notes. Software finds WEIGHT_HOLD by METAL_REVISION of 1 or more with
BASE_REVISION 0x13; on 1.3 CONTROL[1] reads 0 and is ignored.

What 1.4 leaves open: the worst setup path's 2.03 ns of hold delay cells on
the reset flag's shared logic, which only the next base layers can move
(run 024); the revision pairs' tie outputs, which the next base layers should
keep free of other wiring so that a strap needs no hand-drawn wire; group 059,
which has no free flop left; a dropped and readmitted antenna under the hold,
specified but not tested bit for bit (run 025); the change's proof, which
goes through the resynthesis of the patched RTL because the prover found no
pairing of registers against the RTL directly (run 026). What 1.3 left open
stays open.

Release 1.3
-----------

Release 1.3 prepares the block for a fix on the metal layers alone. It is a
new layout of 1.2's function with two additions (*Mikulov-SSC
specification*, *Spare cells* and *Revision register*):

* 120 groups of spare cells, 1,824 cells in all, each group with two
  inverters, a buffer, two NAND2, two NOR2, an AND-OR-invert, a mux and a
  resettable scan flop behind a clock gate of its own, every input tied and
  every output open. Every logic cell has a group within 150 um (worst
  134.5 um), and a change can use a spare flop by restrapping its gate's
  enable, without touching the clock tree's cells or sinks. The groups beside
  the AXI slave also carry a flop on ``reg_clk``.
* REVISION (0x0F4), which reads 0x00001300: base layers 0x13 and a metal
  revision of 0, whose eight bits each come from a tie-high and tie-low pair
  that a metal-only change can restrap. ID reads 0x4D530208, because the
  register map's version goes from 1 to 2.

The outline, the pin places and pin order and the supply taps are 1.2's. It
is built from commit 7be8595 by ``make signoff`` on a clean checkout in run
024, which passes every check in all four modes (``SIGNOFF PASS``) and every
check of the project's own.
So do ``signoff run --release`` on the same build (30 checks, nothing
pending) and the kit's whole DRC deck with its extra rules (862 rules, no
marker).

The testbench was extended to close the gaps that run 019's mutant draws
showed, and every new test was run first on 1.2's RTL (run 020). None of them
fails there, so 1.2 has no known fault from this work. The new tests end one
antenna's stream and wait for its last symbol, fill both output-buffer
macros before the decoder drains them, clear RUN while samples arrive, reset
the core while the decoder takes a word, enter the BIST with a word in flight
to each FIFO, and run the memory BIST against faulty macros. For the last, the
SRAMs are simulated by a model of the project's own that takes a stuck-at or
coupling fault in chosen macros, and two of the sign-off runs carry faults
that only the port A march or only the port B march can find, so every
collar's select terms are exercised. The mutant draws on 1.3's RTL catch 27,
28 and 28 of 30, and 20, 19 and 18 of 20 in control logic (default, seeds 2
and 3).

Figures of 1.3 against 1.2: power 39.9 mW at the workload (39.1 mW, goal at
most 40.3 mW) and 47.6 mW at the memory BIST's activity (46.8 mW, goal at
most 48.2 mW), of which the spares take about 1 mW (run 023); setup slack
0.516 ns in capture and 0.619 ns in func and mbist (0.599 ns); hold 0.054 ns
at the fast corner (0.046 ns); insertion delay up to 2.114 ns (2.219 ns);
skew 0.395 ns and 0.558 ns with derates, spare flops included (0.393 and
0.567 ns); 35,564 logic cells and flops (35,511); eight chains of 1,268 or
1,269 flops; drop 0.36% and current density 21.8% of the LEF limit at the
workload. The README gives every target.

Two findings of the 1.2 review are settled. The setup figure's fall from
0.784 ns (run 018) to 0.599 ns (run 019) came from a different placement
draw after the pins moved, not from the pins themselves: other draws of the
same netlists gave 0.134 to 0.784 ns (run 021). Two syntheses of one commit
give the same netlist; the 4,814 and 4,822 context flops came from different
commits (run 022).

What the chip team must update: the GDS, the netlist, the SPEF of each
corner, the Liberty models, the SDC of each mode, the supply report and the
abstract, whose antenna figures differ from 1.2's at 181 of its 186 signal pins. The pin order
and the abstract's outline, pin shapes and obstructions are 1.2's (``make
compare-views`` against 1.2's views built from 1f3ca4f). The hand-off adds
the spare-cell map (``mikulov_ssc_spares.txt``). Chip-level fault coverage
must count the spares' pins as untestable, beside the isolation gates'
enables (integration notes, *Spare cells and metal revision*). Software
that checks ID must accept 0x4D530208, and can read REVISION to tell the
base layers and a later metal revision.

What 1.3 leaves open: the mutant survivors that no test at the ports can
catch (run 020 gives each with its reason); setup slack that moves with the
placement draw (run 021); hold at the fast corner (0.054 ns) and the skew
with derates (0.558 ns against 0.575 ns) as the thinnest margins; the
``reg_clk`` spare flops, which arrive up to 0.13 ns after that clock's
registers; the untestable enable faults of design review PR-9. Density and
the SRAMs' insides still fall to the chip.

Release 1.2
-----------

Release 1.2 is a new layout of the same function that takes 39.1 mW at the
sustained workload, 36% less than 1.1's 60.8 mW, and 46.8 mW at the memory
BIST's activity (67.3 mW in 1.1). Registers, ports and their behaviour are
those of 1.1. It is built from commit 1f3ca4f by ``make signoff`` on a clean
checkout in run 019, which passes every check in all four modes
(``SIGNOFF PASS``) and every check of the project's own.
So do ``signoff run --release`` on the same build and the kit's whole DRC
deck with its extra rules (862 rules, no marker).

Run 017 took 1.1's power apart from its sign-off power runs. Registers drew
41.2 mW and the clock tree 13.1 mW. Of the 5,554 flops clocked on every cycle,
2,999 held their value in 90% or more of the cycles (13.5 mW), and the seldom
clocked context flops drew 7.9 mW at data pins that the shared write buses
switch about every second cycle. Release 1.2 fixes both at their cause (run
018, *Mikulov-SSC specification*, *Clock gating and data isolation*):

* 86 more clock gates stop the register file, the SRAM wrappers' DOUT
  capture, the FIFO controllers, the BIST collars and controller, the output
  buffer, the combiner, the loop engine and the SNR estimator, in every cycle
  in which their registers cannot change. The design has 134 gates.
* 3,256 AND gates zero each antenna's copy of the context file's sample,
  symbol, dump and moment write data except in the cycle that writes it.

Power by unit at the workload, sign-off's power runs (mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.1 (run 017)
     - 1.2 (run 019)
   * - tracking pipeline
     - 17.10
     - 17.45
   * - clock tree buffers and clock gates
     - 13.22
     - 9.05
   * - context file, sample, symbol, dump and moment groups
     - 8.42
     - 2.26
   * - context file, read path and isolation gates
     - 3.36
     - 3.77
   * - context file, engine and weight groups
     - 0.57
     - 0.52
   * - FIFO bank with its SRAMs, wrappers and collars
     - 6.86
     - 1.19
   * - output buffer with its SRAMs, wrappers and collars
     - 1.74
     - 0.14
   * - register file
     - 2.11
     - 0.01
   * - loop engine and SNR estimator
     - 2.92
     - 1.19
   * - combiner and alignment
     - 1.53
     - 0.16
   * - sample input, AXI slave, BIST controller, resets
     - 1.22
     - 1.11
   * - repair, hold and other buffers
     - 1.76
     - 2.23
   * - total
     - 60.81
     - 39.08

Other figures of 1.2 against 1.1: setup slack 0.599 ns in func, capture and
mbist (0.719 and 0.821 ns), hold 0.046 ns at the fast corner (0.050 ns),
insertion delay up to 2.219 ns (2.070 ns), skew 0.393 ns and 0.567 ns with
derates (0.417 and 0.575 ns), 762 hold buffers (1,295), 35,511 logic cells
and flops (32,366), drop 0.34% and current density 20.9% of the LEF limit at
the workload. The README gives every target.

What the chip team must update: the GDS, the netlist, the SPEF of each
corner, the Liberty models, the SDC of each mode as the timer writes it, and
the supply report. The pin order and the supply taps are 1.1's, and so are
the abstract's outline, pin shapes and obstructions (``make compare-views``
against 1.1's views built from 48f0986). The abstract's antenna figures
differ on 177 of its 186 signal pins, because they follow the wiring inside
the block, so the chip's antenna check must read the 1.2 abstract. Software
needs no change.

What 1.2 leaves open: hold at the fast corner (0.046 ns) and the skew with
derates (0.567 ns against 0.575 ns) remain the thinnest margins. The mutant
draws with seeds 2 and 3 pass on 1.2's RTL (27 of 30 each, and 18 and 17 of
20 in control logic), and so does the default draw, but their survivors stay
until the testbench may change. Run 019 lists each with the test that would
catch it, among them BIST select terms that the March C- run cannot tell
apart while every macro is sound, the output buffer's bank select, the FIFO
write's BIST hold term, RUN in the sample input and two terms of the new
gate enables. The enable input of every isolation gate has a stuck-at-1 fault that no scan
pattern detects (design review PR-9). Density and the SRAMs' insides still
fall to the chip.

Release 1.1
-----------

The files that this section names are those of commit 48f0986. From release
1.2 on, the two patches are part of ``rtl/`` and ``tb/``.

Release 1.1 changes one reset value: LOOP_GAINS resets to 0x706060 in place
of 0xA8C6B5, so that every loop of every antenna locks on the nominal signal
without a write to it (*Mikulov-SSC specification*, *Dumps and the loop
engine*). ID and every other register are as in 1.0. The change is an ECO on
1.0's routed database. The 1.0 RTL, testbench and layout scripts stay as they
are, and ``make`` still builds 1.0 from them. ``eco/rtl.patch`` and
``eco/testbench.patch`` give the 1.1 RTL and testbench as patches, and
``eco/reset_values.tcl`` is the scripted stage that changes the layout.

Release 1.1 is built from commit 48f0986 by ``make signoff`` on a clean
checkout in run 016, which rebuilds 1.0 and the ECO. The ECO's sign-off
configuration (``signoff/mikulov_ssc_eco.toml``) passes in all four modes
(``SIGNOFF PASS``), with its [frozen] check against 1.0's layout and its
goals. So do ``signoff run --release`` on it, the kit's whole DRC deck on its
GDS, and every check of the project's own on the ECO's layout and the patched
RTL. 1.0's configuration passes as before on 1.0's layout.

What the ECO changed (run 015):

* 13 of the 24 LOOP_GAINS flops change their reset value. Each gets an
  inverter on its functional D input and one at its Q pin, so it stores the
  other polarity. The scan path keeps the flop's own Q, and the eight chains
  shift as in 1.0.
* 26 cells added in filler gaps, none removed, resized or moved; 60 nets
  rewired or added and 8 more laid again by the router. Ports, pins, pin
  order, outline, clock tree and placement are those of 1.0.
* Worst setup slack 0.719 ns (capture, slow corner) and 0.821 ns in func
  (0.824 in 1.0); hold 0.050 ns at the fast corner, as in 1.0. Power, drop
  and current density are 1.0's figures.

What the chip team must update: the GDS, the netlist, the SPEF of each
corner and the Liberty models, which are in ``build/handoff/1.1``. The
models' timing values move by at most 1.9 ps. The LEF, the pin order, the SDC
of every mode and the supply report's figures are unchanged. Software that
programs LOOP_GAINS after reset works with either release. Software that
relies on the reset value must read LOOP_GAINS to tell the releases apart,
since ID is the same.

The testbench of both releases now exposes the FIFO arrival-filter fault in
every FIFO, where 1.0's caught it only in FIFO 3. The path-class tables give
the outputs less slack than sign-off does, and the cause is now known: the
two timers read the reference register's clock differently under derates,
and the tables' figures are the safe ones (integration notes, *Port timing*).

What 1.1 leaves open: what 1.0 leaves open below, except the programming of
LOOP_GAINS and the arrival-filter fault. The 1.0 notes said that SHIFTS must
be programmed too; no field of SHIFTS reaches a loop, and its reset value
stays. In the ECO the router laid eight nets again that the change does not
touch, the clock root among them, and run 015 names them. The mutant draws
with seeds 2 and 3 were not repeated with the changed ahead set.

Release 1.0
-----------

Release 1.0 is the ``mikulov_ssc`` block at commit 916ce01, built from a
clean checkout by ``make signoff`` in run 014. The commits after it add only
the release's records, documents and comments. It passes the whole sign-off
run in all four modes (``SIGNOFF PASS``), the release bars of
``signoff run --release``, the kit's whole DRC deck with its extra rules, and
every check of the project's own. Its figures against the targets are in the
README, and its hand-off views in *Mikulov-SSC integration notes*, *Hand-off
views*.

What 1.0 contains:

* the RTL as frozen, with eight antenna contexts, ten two-port SRAMs, full
  scan in eight chains of 1,262 or 1,263 flops and a March C- memory BIST;
* the routed layout in a die of 2,352.96 x 1,568.70 um, with five supply taps
  per rail on TopMetal2;
* the hand-off views: GDS, netlist, abstract, SDC of each mode, Liberty models
  of the func mode at three corners, SPEF at three corners, the pin order and
  the supply report;
* the testbench of twelve runs, the reference model and the project's own
  layout checks.

What 1.0 leaves open:

* The thinnest margins are hold at the fast corner (0.050 ns, on a scan chain
  link between two clock-gated branches) and clock skew with derates
  (0.575 ns against 0.6 ns). Three cheap layout changes were tried in run 013
  and none widened one without narrowing the other.
* The testbench catches the FIFO arrival-filter fault of the mutant draw only
  in FIFO 3, where its set of antennas in step exposes it. The mutant draw
  with seed 3 is at its bar (26 of 30).
* Density and the SRAMs' insides are not checked at block level. They fall to
  the chip.
* The sign-off equivalence of RTL and netlist rests on random simulation for
  127 of 33,453 compare points (the combiner's pair sums).
* The reset values of LOOP_GAINS and SHIFTS do not lock the loops well on the
  model's workload, so the host programs them after reset.
* The scan shift simulation is zero-delay. Shift timing is judged by the
  sign-off command's shift mode.
