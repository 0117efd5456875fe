Mikulov-SSC release notes
=========================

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
