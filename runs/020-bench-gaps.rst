020 Testbench gaps of release 1.2
=================================

Run 019 left mutants that no run of the bench caught, each with the test that
would catch it. We wrote those tests from the specification and ran them on
release 1.2's RTL (commit 1f3ca4f, ``rtl/`` unchanged since). Every new test
passes there, so they found no fault in 1.2. The bench still has its twelve
runs, and the new tests are phases at the end of existing runs. The mutant
draws (default, seeds 2 and 3) were run again with the new bench, and the
memory BIST was run on faulty macros, which the bench's own SRAM model now
provides. The regs run also checks the two register values of release 1.3,
which fail on 1.2 by design.

New tests
---------

.. list-table::
   :header-rows: 1

   * - Run, phase
     - What it checks
     - On 1.2's RTL
     - Deliberate fault that fails it
   * - timeout, last phase
     - At 256 samples per symbol with zero samples, each result is taken
       after its last dump and before the next symbol's first one (2,048
       cycles), so no FIFO holds its last word back for its next arrival
     - passes, every result 21 cycles after its first dump
     - ``read_issue_fifo3.patch``, mutant 110 of the default draw
   * - tags, last phase
     - RUN set and cleared by CONTROL writes while out-of-range samples
       arrive: DISCARD_COUNT and GAP_COUNT both equal the slots between the
       two acceptance edges less one, RESYNC_COUNT stays 0
     - passes, 219 of each
     - ``run_fall.patch``, mutant 21 of seed 3 (220 of each)
   * - core_reset, new reset
     - A reset whose domain reset asserts while the decoder takes a word at
       every edge: readies, SLVERR, reset values, OUT_LEVEL 0, and the stream
       restarts after the host programs the block again
     - passes
     - ``taken_held.patch``
   * - bist_full, last phase
     - BIST entered 0 to 3 cycles after a write-back, for each of the eight
       FIFOs (32 entries), on a tone whose results show which antennas
       joined: the first result after the exit was dumped after it, and the
       third holds all eight antennas
     - passes
     - ``bist_in_flight.patch``
   * - short, last phase
     - The decoder holds ``sym_ready`` low from the first result, OUT_LEVEL
       reaches 512 with both output macros full, then 560 results drain and
       match the model
     - passes
     - ``bank1_address.patch``
   * - bist, with ``+sram_fault``
     - March C- reports exactly the faulty macros in BIST_STATUS and on
       ``bist_fail``, after the full march and after exit, and an aborted
       march only faulty ones
     - passes with each of the five fault runs below
     - ``collar_port_a.patch``, ``collar_port_b.patch``, mutants 13 and 102
       of seed 2 and 105 of seed 3

The tone of the bist_full phase is a square wave in step with the nominal
subcarrier, of amplitude 2^(a+1) on antenna a. It leaves every loop error at
zero, so antenna a's soft symbols are 2^a and a result at weight 16 reads
four times the set of antennas in it (0x3FC for all eight). With zero samples,
as in the other phases, a missing antenna would not show.

The tags phase rests on one assumption, stated in the bench: two writes of
CONTROL take effect the same number of cycles after their acceptance. The
lock then takes the sample registered at the edge at which RUN rises, and the
sample registered at the edge at which it falls is the first one left out, so
the counts follow from the two acceptance edges. The rise is searched four
edges at a time (it locked in the first window), so that tag 0 never
mismatches four times in a row.

``tests/model/test_bench_faults.py`` applies each patch and checks the first
error of its run, for example:

.. code-block:: text

   BENCH ERROR at core cycle 30614: symbol 0000 taken 2063 cycles after the first of its dumps, not before the next symbol's
   BENCH ERROR at core cycle 22422: RUN cleared while samples arrive: DISCARD_COUNT 220, GAP_COUNT 220, expected 219 each
   BENCH ERROR at core cycle 49229: only 0 of 60 symbols within 20000 cycles
   BENCH ERROR at core cycle 56230: BIST entered 0 cycles after antenna 0 wrote back symbol 0004: third symbol after the exit 0009 has data 03f8, not all eight antennas
   BENCH ERROR at core cycle 52126: symbol index 00f5 (data f210) where 00f4 was expected
   BENCH ERROR at core cycle 29668: BIST_STATUS after the march: register 0f0 reads 03fb0003, expected 03ff0003

SRAM model and faulty macros
----------------------------

``tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v`` is written from the kit's
datasheet and pin list, and instantiates nothing of the kit. It replaces the
kit's model in ``make bench``, lint, the four-state start-up check and, through
the ``model`` key of the ``[[macro]]`` entry in
``signoff/mikulov_ssc_block.toml``, in sign-off. With no fault it behaves as
the kit's core: ``tests/sram_model/sram_model_tb.sv`` drives both of them with
40,000 random accesses on all pins and compares DOUT every cycle, and
``tests/model/test_sram_model.py`` also shows the comparison failing on each
kind of fault and on a model without write-through
(``tests/cases/sram_model/write_through.patch``).

The fault comes from ``+sram_fault=MACROS,PORTS,KIND,WORD,BIT[,AGGRESSOR]``,
and several such groups can be joined with colons, each for its own macros.
MACROS is a mask in the order of BIST_STATUS, and each instance takes its
number from ``g_fifo[a]`` or ``g_bank[b]`` in its path (``%m``). KIND is a
stuck-at 0 or 1 of one bit of one word as read through port A, port B or both,
a stuck-at 0 or 1 of that bit as written through a port (``wsa0``, ``wsa1``),
or a coupling fault in the array. The bench reads the same masks and expects
it in BIST_STATUS. A fault seen through port A alone is found only by the
port A march, so it needs that collar's port A select term, and the same holds
for port B. A single run cannot test both terms of one collar, because the
port A march always comes first and its fail bit is sticky. So one run puts a
port A fault into all ten macros and another a port B fault, and together
they exercise all twenty select terms:

.. code-block:: text

   +test=bist +sram_fault=3ff,a,sa1,c5,7        BIST_STATUS 0x03ff0003
   +test=bist +sram_fault=3ff,b,sa0,e2,18       BIST_STATUS 0x03ff0003
   +test=bist +sram_fault=040,ab,cf1,9b,3,9a    BIST_STATUS 0x00400003
   +test=bist +sram_fault=200,ab,sa0,f0,31      BIST_STATUS 0x02000003
   +test=bist_full +sram_fault=3ff,ab,sa1,c5,7  aborted after 100 cycles, 0

The words lie above those that the bist run's traffic reaches, so the stream
checks stay on. These five runs are given by hand. Two of the twelve sign-off
runs now carry faults of their own, as described under *Faulty macros in the
sign-off runs*.

Mutant draws
------------

``signoff run signoff/mikulov_ssc.toml --only mutants [--seed N] -j 4`` at
commit c926125 (new bench, 1.2's RTL), against run 019:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, run 019
     - All modules, now
     - Control logic, run 019
     - Control logic, now
   * - default
     - 27 of 30
     - 27 of 30
     - 19 of 20
     - 20 of 20
   * - seed 2
     - 27 of 30
     - 27 of 30
     - 18 of 20
     - 18 of 20
   * - seed 3
     - 27 of 30
     - 28 of 30
     - 17 of 20
     - 17 of 20

Now caught in the draw: default 110 (timeout) and seed 3 number 21 (tags).
Caught when the mutant's bench is run again with the fault runs, which the
draw does not have (``bench0/test=bist.sh ... +test=bist +sram_fault=...
+signoff_mutant=N``):

.. code-block:: text

   seed 2, 13 (FIFO 3, port A select), port A faults: BENCH FAIL, BIST_STATUS 03f70003, expected 03ff0003
   seed 2, 102 (FIFO 5, port B select), port B faults: BENCH FAIL, BIST_STATUS 03df0003, expected 03ff0003
   seed 3, 105 (FIFO 1, port A select), port A faults: BENCH FAIL, BIST_STATUS 03fd0003, expected 03ff0003

With the other port's faults each of them passes, as it must. Still
surviving, with the reason:

* ``u_output.taken`` never reset (seed 2, 2). Every core reset leaves RUN at
  0, and RUN low flushes the output buffer, which clears the flag at the first
  edge before RUN can rise again. The core_reset phase with a word taken at
  the reset's edge passes with the mutant, so no output can change.
* Bank 1's write term stuck at 1 (seed 2, 99). Output macro 1 is then written
  in every cycle in which the write pointer is in its half, at the pointer's
  own place. That place holds an unread word only with 512 words unread in the
  ring, and the read side prefetches up to four words whenever one is unread,
  so fewer than 512 ever are. The short phase that fills both macros passes with it.
* FIFO 5's write request stuck at 1 outside the BIST hold (seed 3, 104). The
  macro is written at the write pointer in every cycle, which holds an unread
  word only with 256 unread, and a word is read as soon as the head is free,
  so at most 255 are. It never writes in the hold, so a BIST entry with a word
  in flight cannot see it either, and the bist_full phase passes with it.
* The pipeline's restart flag stuck at 1 (seed 3, 100), below.
* Lost resets of registers that are written before any read (default 24,
  seed 2 number 5, seed 3 numbers 10 and 12). The start-up sweep and the
  valid bits hide them.
* Output bank 1's capture gate held open (default 13 and 17). The capture then
  loads what the macro holds, so only power changes.
* The three select-term mutants above, in the draw itself, until the
  sign-off runs took faults (below).

Faulty macros in the sign-off runs
----------------------------------

The draws above still counted the select-term mutants as survivors, because
no run of ``design.json`` took a fault. Now bist_full and core_reset end with
a whole march during workload traffic, and each carries faults in all ten
macros. In bist_full, FIFOs 0 to 4 have a read fault of port A and the other
five a write fault of port B. In core_reset it is the other way round:

.. code-block:: text

   +test=bist_full +sram_fault=01f,a,sa1,c5,7:3e0,b,wsa0,e2,18
   +test=core_reset +sram_fault=01f,b,wsa1,3a,25:3e0,a,sa0,5c,12

Only the port A march can find a port A read fault, and only the port B march
a port B write fault, so each of the 20 select terms is needed by exactly one
of the two runs. Port A reads and port B writes only under BIST, so the
traffic never meets these faults, whatever the word. The bist run stays
fault-free. A traced build of the bench before and after the change gives the
bist run the same trace on the RTL over all 4,520 signals of ``dut`` (48.9
million value changes), so the BIST power run's activity has not changed. ``tests/model/test_bench_runs.py`` checks that
``tb/runs.txt`` and ``design.json`` hold the same runs, that the bist run has
no fault, that the fault runs use only these two kinds, and that all 20 terms
are covered. Four bad lists in ``tests/cases/bench_runs`` make it fail.

We cut each collar's port A and port B access in turn, in a copy of the RTL,
and ran both fault runs each time. Each of the 20 cuts failed exactly one
run, on its fail bit:

.. code-block:: text

   BENCH ERROR at core cycle 83034: BIST_STATUS after the march: register 0f0 reads 03fe0003, expected 03ff0003
   BENCH ERROR at core cycle 50110: BIST_STATUS after the march: register 0f0 reads 01ff0003, expected 03ff0003

Four of these cuts are kept as ``collar_port_a.patch``,
``collar_port_b.patch`` (both failing bist_full), ``collar_fifo0_port_b.patch``
and ``collar_bank0_port_a.patch`` (both failing core_reset) in
``tests/cases/bench_faults``.

The draws were run again at commit 520db11, which has release 1.3's register
file. The columns headed "before" are the draws above:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, before
     - All modules, now
     - Control logic, before
     - Control logic, now
   * - default
     - 27 of 30
     - 27 of 30
     - 20 of 20
     - 20 of 20
   * - seed 2
     - 27 of 30
     - 28 of 30
     - 18 of 20
     - 19 of 20
   * - seed 3
     - 28 of 30
     - 28 of 30
     - 17 of 20
     - 18 of 20

Seed 2's 13 (FIFO 3, port A) and 102 (FIFO 5, port B) and seed 3's 105
(FIFO 1, port A) are now caught in the draw by bist_full. The default draw
has no select term stuck at 0 (its mutant 7 inverts one, and the bist run
catches it). Every other verdict is as before, although a few mutants of the
register file were drawn anew because release 1.3 changed its text, and all
of them are caught. The survivors left are default 13, 17 and 24, seed 2
numbers 2, 5 and 99, and seed 3 numbers 10, 12, 100 and 104, for the reasons
given above.

With the two longer runs the twelve runs simulate 760,314 cycles, and the
sign-off bench takes 7.00 s of runs (``rtl_simulation_s``) and 33 s with its
build. bist_full takes 0.86 s and core_reset 0.60 s. ``make bench``,
``make lint`` and ``python3 -m pytest -q tests/model`` (63 tests) pass, and
the case sets reproduce. The gate-level simulation of the synthesized netlist
passes all twelve runs from every start. The final netlist's was not run,
because this build folder has no layout, and coverage was not measured again.

The restart flag
----------------

``s7_restart`` marks a slot that restarts its moment window after a write to
SHIFTS, and its only use is the symbol group's write enable in S8
(``symbol_write = s7_valid & (s7_dump | s7_restart) | sweep``). Stuck at 1,
the group (previous sign, symbol count, the two moment sums and the window
count, 70 bits) is also written by slots that neither dump nor restart. Such
a slot writes back exactly what its S1 read returned: without a dump the
previous sign and the symbol count pass unchanged, the soft magnitude and
square are zeroed, so the sums stay, and the window count adds nothing;
without a restart S2 takes the read values. No other unit writes the group,
and no other slot of the same antenna comes between that read and this
write-back, because the antenna's next slot reads in t+9 and a bubble holds
back a slot that a resynchronization brings early. While the counter is
unlocked the sweep's own write takes the bus. The isolation gates open with
the same enable and pass the same values. So the mutant loads every register
of the group with its own value and no output can change. Only the group's
clock and data pins toggle more, which is power. It stays a survivor, because
proving it needs the invariant between the context and the pipeline stages,
which a proof from a start of zeros does not reach in a minute.

ID and REVISION
---------------

The regs run now reads ID as 0x4D530208 and REVISION at 0x0F4 as 0x00001300,
at their own offsets, among the reset values and with low address bits set,
and no longer counts 0x0F4 as unmapped. On 1.2's RTL these are its only
errors:

.. code-block:: text

   BENCH ERROR at core cycle 52: register 000 after reset reads 4d530108, expected 4d530208
   BENCH ERROR at core cycle 662: register 0f4 after reset reads 00000000, expected 00001300
   BENCH ERROR at core cycle 692: ID at an address with low bits set: register 003 reads 4d530108, expected 4d530208
   BENCH ERROR at core cycle 702: REVISION at an address with low bits set: register 0f6 reads 00000000, expected 00001300

``tb/pending`` listed the regs run, and the coverage and mutant runs that stop
at it, while the bench ran on 1.2's RTL. With release 1.3's register file
(commit 2a891ba) and its tie cell models, the regs and core_reset runs pass,
and the rows left when the two were merged (commit 64cd537). core_reset now compares a read in flight with the ID
that it reads after its first reset, so only regs judges the value.

Bench time
----------

.. list-table::
   :header-rows: 1

   * - Bench
     - Simulated cycles, twelve runs
     - Sign-off runs (``rtl_simulation_s``)
     - Bench check with its build
   * - 1.2
     - 644,663
     - 7.39 s
     - 35 s
   * - this run (commit 21fdfb8)
     - 714,106
     - 7.24 s
     - 29 s

Both were measured with ``signoff run signoff/mikulov_ssc.toml --only bench
-j 4`` on a shared machine, so the seconds vary by about as much as the runs
added. The longest run is still regs (1.45 s). The five fault runs take about
0.4 s each and are not part of the sign-off bench.

Other checks
------------

``make lint``, the four-state start-up check (``make xcheck``) and
``python3 -m pytest -q tests/model`` (53 tests) pass, and the case sets
reproduce. Sign-off's gate-level simulation of the synthesized netlist passes
every run from three random starts and from all ones with the new model,
except regs on ID and REVISION. Coverage with the new runs, measured before
the ID change, is 99.28% of lines and 97.84% of branches.

Not run: the gate-level simulation of the final netlist and the scan shift
check, which need a routed layout that this build folder does not have. Both
take the new model as well. The unit benches in ``tests/unit`` still use the
kit's model.
