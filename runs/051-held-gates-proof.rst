051 Held-field clock gates of release 2.1 proved against release 2.0
=====================================================================

Release 2.1 moves the fields of the tracking pipeline that seldom change
(gap, symbol and window counts, ``mom_log2`` and ``soft_shift`` of S2 to S7)
behind one clock gate a stage (``u_s2_held_gate`` to ``u_s7_held_gate``).
Each gate opens only in a cycle in which one of its fields takes a new value.
The SRAM wrapper gets a port gate on each port's read flag in front of the
four lane gates. Neither change may alter what the units do, so with
``scan_en`` low both must be cycle for cycle equal to release 2.0 (e2486d4)
at every output from reset on. This run proves that with the equivalence
checker and measures how much of it the benches exercise. The RTL under
proof is the uncommitted 2.1 change, applied to 909cc1f.

Proof
-----

``make gate-proof`` (``scripts/gate_proof.mk``) takes each unit alone. It
synthesizes the 2.1 RTL of the unit with its registers kept under their own
names and polarity, and proves that netlist equal to two references, release
2.0's RTL of the unit read from e2486d4 and the 2.1 RTL itself. Both proofs
start with one clock of ``rst_n`` low and then leave every input free, with
``scan_en`` held at 0. Together they make the 2.1 RTL equal to the 2.0 RTL at
every output, from reset. The checker reads the kit's gating cell from its
Liberty as a latch and an AND, so a gated register sees an edge only when the enable latched
while the clock was low is high. Release 2.0's pipeline has no ``scan_en``
port, so its reference gets one that nothing reads. The SRAM macro is a cell
of its Liberty and is compared at its pins.

.. list-table:: Proofs of run 051 (make gate-proof, four threads, 7.5 s in all)
   :header-rows: 1

   * - Unit
     - Reference
     - Result
     - Outputs compared
     - Registers and latches
     - Wall time
   * - ``tracking_pipeline``
     - release 2.0 RTL
     - equal
     - 470
     - 2,135 against 2,141
     - 3.2 s
   * - ``tracking_pipeline``
     - 2.1 RTL
     - equal
     - 470
     - 2,141 against 2,141
     - 1.8 s
   * - ``sram_2p_256x32``
     - release 2.0 RTL
     - equal
     - 64, and 308 macro pins
     - 74 against 76
     - 0.4 s
   * - ``sram_2p_256x32``
     - 2.1 RTL
     - equal
     - 64, and 308 macro pins
     - 76 against 76
     - 0.2 s

The six extra storage elements of the pipeline are the latches of the six
new gates, and the two of the SRAM wrapper are those of the port gates. The
whole target takes 7.5 s from an empty build folder and redoes nothing while
its inputs stay the same. It runs in ``make check`` through
``tests/gate_proof``, whose seven tests took 11 s on four workers. The
checker's verdict lines are in ``tools/logs/051-held-gates-proof.txt``.

The proof must fail on a gate that misses a change. Each patch of
``tests/cases/gate_proof`` breaks one enable, and the test sees the netlist
differ from release 2.0 while it still equals its own broken RTL.

.. list-table:: Broken enables
   :header-rows: 1

   * - Patch
     - Fault
     - First output that differs
   * - ``s2_soft_shift_left_out``
     - ``soft_shift`` left out of the S2 enable
     - ``moment_sum_abs[10]``
   * - ``s6_count_without_dump``
     - S6 enable compares the symbol count before its step on a dump
     - ``write_symbol_count[0]``
   * - ``b_port_gate_on_a_flag``
     - port B gate opened by port A's read flag
     - ``b_read_data[0]``

Benches
-------

``make bench`` passes its 12 runs and ``make unit`` passes every unit bench
with the gates in place (the tracking cluster's 162 checks among them). ``make
gate-activity`` builds the testbench and the tracking unit bench again with
counters bound into every ``tracking_pipeline`` and ``sram_2p_256x32``. For
each run it counts the cycles out of reset in which a gate's enable is high,
and the clock edges at which each S2 field took a new value. The openings of
S3 to S5 are within three of S2's in every run. Port counts are summed over
the ten SRAM wrappers.

.. list-table:: Gate openings (percent of cycles) and S2 field changes, run 051
   :header-rows: 1

   * - Run
     - Cycles
     - S2
     - S6
     - S7
     - Gap
     - Symbol, window
     - ``mom_log2``, ``soft_shift``
     - Port A, port B
   * - workload
     - 77,396
     - 5.1
     - 9.7
     - 5.0
     - 276
     - 3,667
     - 1, 1
     - 0, 10,595
   * - stall
     - 77,416
     - 5.1
     - 9.7
     - 5.1
     - 278
     - 3,667
     - 1, 1
     - 0, 10,453
   * - bist
     - 37,846
     - 2.7
     - 5.4
     - 2.7
     - 2
     - 1,026
     - 1, 1
     - 15,915, 15,632
   * - bist_full
     - 91,190
     - 3.0
     - 6.0
     - 3.0
     - 6
     - 2,730
     - 3, 2
     - 12,800, 20,926
   * - core_reset
     - 70,920
     - 3.5
     - 5.3
     - 3.5
     - 1,127
     - 1,323
     - 14, 14
     - 12,800, 18,846
   * - reg_reset
     - 20,072
     - 2.1
     - 4.2
     - 2.1
     - 2
     - 416
     - 1, 1
     - 0, 2,522
   * - tags
     - 22,416
     - 4.3
     - 7.1
     - 4.3
     - 343
     - 655
     - 1, 1
     - 0, 2,796
   * - lag
     - 126,406
     - 3.1
     - 5.8
     - 3.1
     - 553
     - 3,432
     - 2, 2
     - 0, 13,760
   * - timeout
     - 71,640
     - 14.3
     - 16.0
     - 14.2
     - 8,967
     - 1,601
     - 3, 2
     - 0, 7,254
   * - regs
     - 157,822
     - 11.8
     - 16.5
     - 11.8
     - 10,932
     - 7,861, 7,863
     - 10, 5
     - 0, 17,917
   * - grid
     - 41,236
     - 3.9
     - 6.2
     - 3.9
     - 567
     - 1,103, 1,102
     - 4, 3
     - 0, 5,451
   * - short
     - 52,390
     - 3.3
     - 5.6
     - 3.3
     - 554
     - 1,267
     - 5, 5
     - 0, 7,077
   * - tracking unit, workload
     - 77,079
     - 5.0
     - 9.7
     - 5.0
     - 253
     - 3,650
     - 1, 1
     -
   * - tracking unit, tags
     - 21,679
     - 4.2
     - 7.0
     - 4.2
     - 279
     - 645
     - 1, 1
     -
   * - tracking unit, hold
     - 36,639
     - 3.4
     - 6.0
     - 3.4
     - 253
     - 1,037
     - 2, 1
     -
   * - tracking unit, readmit
     - 36,639
     - 10.1
     - 12.0
     - 10.1
     - 2,973
     - 859
     - 2, 1
     -

Each gate is closed in 83% to 98% of the cycles of every run. S6 opens about
twice as often as S2. Its symbol count is S5's count plus the dump flag, and
in these runs it changes in other cycles than the window count (3,667 changes
of each in the workload run against 7,535 openings), where at S2 both change
together. The counts change in every run, so the benches see each gate open
and close thousands of times.

``mom_log2`` and ``soft_shift`` are another matter. They change only when
software writes them, once in most runs and at most 14 times. The benches do
not see a gate that misses such a change. With ``s2_soft_shift_left_out``
applied, the tracking unit bench still passes its 162 checks and ``make
bench`` its 12 runs. Only the proof finds it. ``s6_count_without_dump``, by
contrast, fails 32 of the tracking unit bench's checks (wrong symbol index
in the readmit set's FIFO words). The port B fault was not run on the
benches. Port A's gate opens only in the BIST runs, as port A reads only
under BIST.

Not covered
-----------

- Scan mode. ``scan_en`` is held at 0 in both proofs, and the gates' test
  enable is not looked at.
- Timing of the gates. The enables now end at the gates' latches instead of
  at register inputs, and nothing here checks their setup to the clock or
  the gated clocks' skew. That belongs to the layout and sign-off runs of
  2.1, which have not been made.
- The checker cannot pair the registers one to one, because it finds no
  partner for a gate's latch in release 2.0 and leaves such a job undecided
  (exit 2). The proof therefore leaves registers free and compares outputs.
  The checker does not judge the form of the references' clocks and resets,
  and it counts its guard against clock pulses as best effort, with no check
  of clock crossings.
- The proof is of each unit alone. ``make check`` proves the chip's placed
  netlist against the chip's RTL (``make equiv``), which was not run here.
- The activity counts come from builds of the benches with the counters
  added, in the same simulator as ``make bench``. Their verdicts match the
  plain builds.
