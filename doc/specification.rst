Mikulov-SSC specification
=========================

Mikulov-SSC is the symbol-stream combining demodulator of a deep-space
arraying receiver. The front-end decimators deliver one complex sample per
core cycle, and the samples of eight antennas follow each other in a fixed
round robin. One shared pipeline removes each antenna's residual carrier,
demodulates its square-wave subcarrier and integrates its symbols. A
time-shared loop-filter engine closes each antenna's carrier, subcarrier and
symbol loops once per symbol. Each antenna's soft symbols wait in their own
SRAM FIFO until every active antenna has delivered the same symbol index, and
the combiner then forms the weighted sum that the decoder drains from a
512-entry output buffer. Configuration and status use AXI4-Lite.

The block is one flat level, ``mikulov_ssc``, in IHP SG13G2. The core clock
runs at 160 MHz (6.25 ns), the aggregate sample rate. The register clock runs
at 80 MHz and is derived from the core clock at chip level, synchronous 2:1
with rising edges aligned. Releases 1.0 to 1.5 ran the core clock at 140 MHz
and the register clock at 70 MHz.

This document is the specification that the RTL, the reference model
(``model/``) and the testbench are written from. The ports and registers, and
every case where two requests meet on one resource, are in
*Mikulov-SSC interface*. Every number that verification needs is given once,
here or there.

Sizes and rates
---------------

The sizing parameter is ``CONTEXT_COUNT`` (N), 8 in this design. Each antenna
context brings one FIFO macro, and each antenna's sample rate is 160/N MS/s.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Per-antenna sample rate
     - 20 MS/s
     - 160 MHz / 8
   * - Highest symbol rate per antenna
     - 2.5 Msym/s
     - 20 MS/s at 8 samples per symbol (the requirement is 2.1)
   * - Samples per symbol
     - 8 to 256
     - 8 is the least the loops are specified for; 256 keeps the arm
       accumulators (20 bits) from overflowing with 12-bit samples
   * - Combined symbol rate at ``sym_*``
     - 2.5 Msym/s
     - one output per symbol index, all antennas at the same rate (the
       testbench measures 2,502 ksym/s at 6.25 ns in ``make bench``)
   * - Cycles per symbol at full rate
     - 64
     - 8 slots times 8 samples

Data flow
---------

.. code-block:: text

   smp_* -> sample input -> tracking pipeline <-> context file <-> loop engine
                                  |                     ^
                                  |                     +-- SNR estimator (weights)
                                  v
                          FIFO bank (8 SRAMs) -> alignment -> combiner
                                                                 |
                                         sym_* <- output buffer (2 SRAMs)

Units and module names:

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
   * - Sample input, slot counter and resynchronization
     - ``sample_input``
   * - Context register file with per-antenna clock gates
     - ``context_file``
   * - Tracking pipeline (NCOs, sin/cos table, complex mix, subcarrier arms,
       integrate-and-dump, transition arm, SNR moments)
     - ``tracking_pipeline`` with ``sincos_table``, ``complex_mixer``
   * - Loop-filter engine
     - ``loop_engine``
   * - SNR estimator
     - ``snr_estimator``
   * - FIFO controllers and read-data capture
     - ``fifo_bank``
   * - Alignment compare and read index
     - ``alignment``
   * - Combiner
     - ``combiner``
   * - Output buffer with prefetch and valid/ready
     - ``output_buffer``
   * - AXI4-Lite slave (register clock)
     - ``axi_slave``
   * - Configuration and status registers (core clock)
     - ``register_file``
   * - March C- controller and per-macro comparators
     - ``mbist_controller``, ``mbist_collar``
   * - Wrappers
     - ``sram_2p_256x32``, ``clock_gate``, ``reset_sync``

Number formats
--------------

All signed quantities are two's complement. ``x >>> k`` is an arithmetic shift
right (floor division by 2^k). ``satB(x)`` clamps x to the signed B-bit range
[-2^(B-1), 2^(B-1)-1]. ``sgn(x)`` is -1 for x < 0 and +1 otherwise. ``rnd(x, k)``
is ``(x + 2^(k-1)) >>> k`` for k > 0 and x for k = 0. Phase and frequency words
are 24-bit unsigned and wrap modulo 2^24.

Sample input and slot counter
-----------------------------

``smp_valid``, ``smp_slot``, ``smp_i`` and ``smp_q`` are registered at the
core clock edge on which they arrive. The slot counter decides which antenna
context the registered sample belongs to. It runs in one of two states.

*Unlocked* (after reset, and whenever CONTROL.RUN is 0): no sample is used,
and the context file, the loop engine and the SNR estimator are swept to their
initial values (section *Initialization*). The counter locks in the S1 cycle
of the first registered sample with ``smp_valid`` high and a tag below N, if
in that cycle RUN is 1 and at least 2N cycles have passed since the counter
became unlocked and 2N - 1 cycles since the edge that performed the last write
to CARRIER_NOMINAL, SUBCARRIER_NOMINAL or SYMBOL_NOMINAL. The counter takes
the tag's value in that cycle, and that sample is processed as the antenna's
first sample.

*Locked*: the counter advances by one modulo N every cycle, and every cycle
processes the context whose number the counter holds, whether or not a sample
arrived for it. The registered sample is *accepted* when ``smp_valid`` is high
and its tag equals the counter. Otherwise the slot gets a zero sample (I = Q =
0), and its NCOs, symbol timing and symbol index advance as usual, so that
index k keeps naming the same transmitted symbol on every antenna.

* A valid sample whose tag differs from the counter, or is N or more, is
  *discarded* and counted in DISCARD_COUNT.
* A slot without an accepted sample (discarded or not valid) is a *gap*,
  counted in GAP_COUNT.
* Resynchronization: a valid sample with a tag below N that differs from the
  counter increments a slip run; a valid sample whose tag equals the counter
  clears it. Invalid samples and tags of N or more leave the run unchanged.
  When the run reaches 4, the counter loads (tag + 1) modulo N for the next
  cycle instead of counter + 1, the run clears and RESYNC_COUNT increments.
  The fourth sample itself is still discarded.
* Bubble: a slot fewer than 8 cycles after its antenna's last processed slot
  (a bubble does not count) is a bubble, and only a resynchronization can
  cause one. It reads and writes no context, writes no FIFO, queues nothing
  and counts no gap, and a valid sample in it is discarded. Sweep slots of the
  unlocked state do not count here.

Example at N = 8: the front end sends tags 2, 3, 3, 4, 5, 6, 7, 0, 1 in
consecutive cycles with the counter at 2 for the first. Tags 2 and 3 are
accepted. The second 3 meets counter 4 and is discarded, and 4, 5 and 6 meet
counters 5, 6 and 7 and are discarded too, so antennas 4 to 7 get zero samples
(gaps). That is the fourth mismatch in a row, so the counter loads 7. The
sample with tag 7 meets counter 7, but antenna 7's last processed slot was
one cycle earlier, so that slot is a bubble and the sample is discarded. Tags
0 and 1 are accepted, and from then on the counter and the tags agree. Five
samples were discarded and one resynchronization counted.

Each antenna has a gap counter in its context (16 bits, saturating). An
accepted sample clears it, and a gap increments it. In every slot in which the
new value is TIMEOUT or more (if TIMEOUT is not 0) the antenna is *dropped*:
its bit in DROPPED sets and it leaves the active set. The host readmits it by
writing 1 to its DROPPED bit; an antenna that is still silent then drops again
in its next slot. The timeout watches
samples only, so a stalled decoder never drops an antenna that still
delivers.

An antenna is *active* when its ANT_ENABLE bit is set and its DROPPED bit is
clear.

Context loop
------------

The pipeline processes one slot per cycle. The slot's context is read in stage
S1 (registered read), computed in S2 to S7 and written back in S8, so that it
is in the flops when the slot returns eight cycles later. There is no bypass.

.. list-table:: Context loop, for a slot whose sample is registered at the end of cycle t
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - S0
     - t
     - sample registered
   * - S1
     - t+1
     - slot counter, accept, discard and gap decisions; context of the slot
       selected (8:1) and registered
   * - S2 to S7
     - t+2 to t+7
     - sin/cos lookup, complex mix, subcarrier arms, accumulation, dump,
       soft symbol, moments (the RTL may place the work freely in these
       stages)
   * - S8
     - t+8
     - write-back bus presented; the context flops load at the edge that ends
       cycle t+8; FIFO write request; pending test; engine queue push

A value that another unit writes at the edge ending cycle c is seen by the
pipeline's read in cycle c+1 or later. The next sample of the same slot is
read in cycle t+9.

Every context field has exactly one writer. A write is a clock-gated load from
that writer's bus. Each antenna's copy of the sample, symbol, dump and moment
groups also sees its bus through AND gates driven by the same enable as its
clock gate (407 bits an antenna, 3,256 AND gates), so its data pins stay at
zero except in the cycle that writes it. The write buses carry a
different antenna's state nearly every cycle, and without the AND gates every
copy's data pins would follow them (see *Clock gating and data isolation*).

.. list-table:: Context fields (per antenna)
   :header-rows: 1

   * - Field
     - Bits
     - Writer
     - Readers
   * - carrier_phase, subcarrier_phase, symbol_phase
     - 24 each
     - pipeline
     - pipeline
   * - arm accumulators prompt_i, prompt_q, early, late, transition
     - 20 each, signed
     - pipeline
     - pipeline
   * - transition_hold
     - 20, signed
     - pipeline
     - pipeline
   * - previous_sign (1 = negative)
     - 1
     - pipeline
     - pipeline
   * - symbol_count
     - 16
     - pipeline
     - pipeline
   * - moment sums sum_abs, sum_sq and window count
     - 18, 27, 8
     - pipeline
     - pipeline
   * - gap count
     - 16
     - pipeline
     - pipeline
   * - dump snapshot: sign of prompt_i, prompt_q, early, late,
       transition_hold, previous_sign; dump toggle
     - 83
     - pipeline
     - loop engine
   * - moment snapshot: sum_abs, sum_sq; moment toggle
     - 46
     - pipeline
     - SNR estimator
   * - carrier_freq, subcarrier_freq, symbol_freq
     - 24 each
     - loop engine
     - pipeline
   * - carrier_integ, subcarrier_integ, symbol_integ
     - 24 each, signed
     - loop engine
     - loop engine
   * - done toggle
     - 1
     - loop engine
     - pipeline (S8), loop engine
   * - weight
     - 6, unsigned
     - SNR estimator
     - pipeline

Per-sample computation
~~~~~~~~~~~~~~~~~~~~~~

For the slot's antenna a, with x = (xI, xQ) the accepted sample or zero, and
the context fields as read in S1:

1. Carrier. ``p = carrier_phase[23:16]``; ``c = COS[p]``, ``s = SIN[p]``,
   where ``COS[i] = floor(511 cos(2 pi i / 256) + 0.5)`` and
   ``SIN[i] = floor(511 sin(2 pi i / 256) + 0.5)``, 10-bit signed.
   ``yI = sat12(rnd(xI c + xQ s, 9))`` and ``yQ = sat12(rnd(xQ c - xI s, 9))``.
   The new phase is ``carrier_phase + carrier_freq``.
2. Subcarrier. With ``ph = subcarrier_phase``, the prompt reference
   ``rp = +1`` when ``ph[23]`` is 0 and -1 otherwise; the early reference
   ``re`` is the same function of ``ph + 2^21`` and the late reference ``rl``
   of ``ph - 2^21`` (modulo 2^24). The new phase is
   ``subcarrier_phase + subcarrier_freq``.
3. Arms. ``prompt_i += rp yI``, ``prompt_q += rp yQ``, ``early += re yI``,
   ``late += rl yI``, ``transition += rp yI`` (all 20-bit, wrapping). The
   symbol loop keeps symbol_freq at 2^16 or more, so a symbol has at most 256
   samples and the accumulators cannot overflow.
4. Symbol timing. ``n = symbol_phase + symbol_freq`` as a 25-bit sum.
   ``dump`` is n[24] (the carry). ``mid`` is ``!symbol_phase[23] & n[23] &
   !n[24]``. The new symbol phase is n[23:0].
5. Mid-symbol. If ``mid``: ``transition_hold`` takes the transition
   accumulator including this sample's term, and the transition accumulator
   restarts at 0. Otherwise the accumulator keeps this sample's term.
6. Dump. If ``dump``, the four arm accumulators including this sample's terms
   are the symbol's values PI, PQ, E, L, and the arms restart at 0. The soft
   symbol is ``soft = sat10(rnd(PI, SOFT_SHIFT))``. The FIFO word
   ``{weight, index, soft}`` goes to antenna a's FIFO, with
   ``index = symbol_count + INDEX_OFFSET[a]`` (16 bits, wrapping, with the
   offset as it stands in S5) and the weight as read in S1. ``symbol_count`` increments. The dump snapshot and toggle are
   handled as in *Dumps and the loop engine*. ``previous_sign`` takes
   ``PI < 0``.
7. Moments (on a dump). ``sum_abs += |soft|``, ``sum_sq += soft^2``, window
   count += 1. When the new count equals 2^MOM_LOG2 (compared in 9 bits, as
   the count reaches 256 at MOM_LOG2 = 8), the moment snapshot takes
   the new sums, the moment toggle flips, and sums and count restart at 0. A
   write to SHIFTS restarts every antenna's window: at each antenna's next
   slot the sums and count restart at 0 without a snapshot, and that slot's
   own dump, if any, counts as the first of the new window.
8. Gap count. Cleared by an accepted sample, else incremented (saturating at
   65535). Reaching TIMEOUT sets DROPPED[a] (see above).

Dumps and the loop engine
~~~~~~~~~~~~~~~~~~~~~~~~~

A dump is *pending* while antenna a's dump toggle differs from its done toggle.
The pipeline tests this in S8 with the done toggle as it stands in the flops
during cycle t+8. On a dump:

* If no dump is pending, the dump snapshot takes sgn(PI), PQ, E, L,
  ``transition_hold`` and the old ``previous_sign``, the dump toggle flips,
  and antenna a is pushed into the engine queue at the edge that ends cycle t+8.
  While the slot counter is unlocked, no slot, including one already in the
  pipeline, pushes the queue or writes a FIFO.
* If a dump is pending, the new dump is an *overrun*: the snapshot and toggle
  stay, nothing is queued, and OVERRUN_COUNT[a] increments (8 bits,
  saturating). The soft symbol and moments are produced as usual.

The engine queue holds antenna numbers in the order their dumps were written
back, so service is oldest first. Two dumps never become visible on the same
edge, so there are no ties. In a cycle T in which the engine is idle and the
queue is not empty, the engine pops the head a and reads a's snapshot and
integrators. It writes a's three frequency words, three integrators and done
toggle at the edge that ends cycle T+5 (the done toggle takes the value of
the dump toggle that it read), and is idle again in cycle T+6. One
update therefore takes exactly six cycles. With all eight antennas dumping in
one round, the eighth is done 41 cycles after its write-back, and the earliest
next dump of any antenna comes 56 cycles after its previous one (seven samples
of a symbol loop pulling the phase), so no overrun occurs at 8 samples per
symbol.

Loop update for antenna a, from the snapshot (PI, PQ, E, L, TH, previous
sign) with ``sp = sgn(PI)`` and ``pp`` = -1 if the previous sign bit is 1,
else +1:

.. list-table::
   :header-rows: 1

   * - Loop
     - Error e
     - Nominal word
     - Gains (shifts)
   * - carrier (Costas)
     - ``sp * PQ``
     - CARRIER_NOMINAL
     - C_KP, C_KI
   * - subcarrier (early minus late)
     - ``sp * (E - L)``
     - SUBCARRIER_NOMINAL
     - S_KP, S_KI
   * - symbol (data transition)
     - ``(sp - pp) / 2 * TH``, so +TH, -TH or 0
     - SYMBOL_NOMINAL
     - Y_KP, Y_KI

For each loop: ``integ' = sat24(integ + (e >>> KI))``, with integ' a signed
24-bit number. For the carrier and subcarrier loops
``freq' = (NOMINAL + integ' + (e >>> KP)) mod 2^24``. For the symbol loop the
same sum is formed without wrapping and clamped to [0x010000, 0x400000], so a
symbol lasts 4 to 256 samples.

From release 1.1, LOOP_GAINS resets to 0x706060: KP 0 and KI 6 for the
carrier and subcarrier loops, KP 0 and KI 7 for the symbol loop. With these
gains every loop of every antenna locks on the nominal signal without a write
to LOOP_GAINS. In the reference model, on the workload's signals run four
times as long, the slowest is antenna 7's carrier loop at 487 symbols, and a
test holds every loop to 750. The workload itself runs with Y_KI 8 (0x806060).
We kept the reset one step lower because the integrator's shift rounds down,
and the bias that leaves pulls the symbol timing late by an amount that
doubles with each step of Y_KI. At 8 the weakest antenna reaches a quarter
symbol of timing error after about 2,300 symbols. Release 1.0 reset to
0xA8C6B5, with which the carrier loops do not settle and the subcarrier and
symbol loops slip after about 1,500 symbols. SHIFTS keeps its reset value
0x08050204, because none of its fields reaches a loop. They scale the soft
symbols, the weights and the combined sum.

ID names the register map and the context count, not the release. It read
0x4D530108 in releases 1.0 to 1.2, and reads 0x4D530208 from release 1.3 on,
where REVISION raised the register map's version to 2 (*Revision register*).
Releases 1.0 and 1.1 differ only in the reset value of LOOP_GAINS, which a
host can read before it writes the register.

SNR estimator
~~~~~~~~~~~~~

The estimator scans the antennas in order with a pointer p. In a cycle in
which it is idle it compares antenna p's moment toggle (as in the flops) with
its own seen bit for p:

* If they differ, it captures p's moment snapshot, flips its seen bit, and
  works for 12 cycles: it writes p's weight at the edge that ends the twelfth
  cycle (T+11 for a start in cycle T). In cycle T+12 it is idle with the
  pointer at p+1.
* If they are equal, the pointer moves to p+1 for the next cycle.

With L = MOM_LOG2: ``mean = sum_abs >> L``, ``msq = sum_sq >> L``,
``var = msq - mean^2``, or 1 if that is below 1.
``weight = min(63, floor((mean << WEIGHT_SHIFT) / var))``.

A weight is used for the symbols whose S1 read comes after its write, and it
travels with each symbol in its FIFO word, so the weight that multiplies a
soft symbol is fixed when the symbol is dumped.

The estimator does not look at the active set. A dropped antenna's slots are
still processed, with zero samples while it is silent, so its moment windows
go on filling. Once a window of zero soft symbols completes, its estimate has
a mean of 0 and writes a weight of 0. Neither the drop nor the readmission
writes the weight, so a readmitted antenna rejoins with the last weight that
an estimate wrote, and its next completed window sets it again.

Weight hold
~~~~~~~~~~~

CONTROL[1] is WEIGHT_HOLD. Release 1.4 added it to 1.3's base layers as a
metal change, and from release 1.5 it is part of the RTL. While it is 1, the estimator still
scans, takes its snapshots, flips its seen bits and divides, but the write at
the end of the twelfth cycle is left out. The estimate is used up, and no
later write repeats it. Every WEIGHT[a], and so the weight that each new
symbol carries to its FIFO, keeps its value. The write at the edge that ends
cycle T+11 follows WEIGHT_HOLD as it stands in cycle T+11, so a CONTROL write
that takes effect at that same edge does not yet change it. When the hold is
cleared, each antenna's weight changes at its next completed estimate, which
comes up to one moment window later.

The hold leaves the initialization alone: the sweep writes 16 into every
weight in every cycle in which the slot counter is unlocked, whatever
WEIGHT_HOLD holds. A single CONTROL write that sets RUN and WEIGHT_HOLD
together changes both at one edge, so the counter locks with the hold already
in force and every weight stays at 16 until the hold is released. A write that
clears RUN and sets WEIGHT_HOLD returns every weight to 16 all the same.

A dropped antenna gets no weight while the hold is set, as every other
antenna. Its weight therefore does not fall to 0 while it is silent, and when
the host readmits it during the hold it rejoins the combination with the
weight that it had when the hold was set. After the release, its next
completed estimate may still cover some of the silent symbols, and then
writes a low weight until the following window.

WEIGHT_HOLD is a configuration bit of the core domain. A core reset clears it
with the rest of CONTROL and returns every weight to 16, and a register
domain reset alone leaves it as it was. A core reset also clears DROPPED, so
an antenna dropped during a hold is readmitted by the reset itself and
rejoins, once RUN is set again, with the initial weight of 16 rather than the
weight it had when the hold was set. Release 1.3 has no such bit, and its
CONTROL[1] reads 0.

Initialization
~~~~~~~~~~~~~~

While the slot counter is unlocked, every unit writes initial values through
its own write port, one antenna per cycle in turn:

* pipeline fields: phases, accumulators, transition_hold, counts and moment
  sums 0; previous_sign 0; the dump toggle takes the done toggle; the moment
  snapshot is not written;
* engine fields: each frequency word takes its NOMINAL register, integrators
  0; the engine queue is empty;
* estimator: weights take 16 (whatever WEIGHT_HOLD holds), each seen bit
  takes its moment toggle, and the pointer rests at 1, so the estimator's
  first comparison, in the cycle in which the counter locks, is of antenna 1;
* the per-antenna gap counters are 0 and DROPPED keeps its value.

The lock rule (2N cycles since the counter became unlocked, 2N - 1 since the
edge of the last NOMINAL write) lets the sweep finish an engine or estimator
update that was in progress and overwrite every context that a slot in flight
wrote back. RUN falling returns the slot counter to the unlocked state,
empties the FIFOs and the output buffer, and sets the alignment's restart
flag. A slot already in the pipeline when RUN falls may still drop its
antenna.

FIFOs and alignment
-------------------

Each antenna's FIFO is one 256x32 two-port macro: port A writes, port B reads.

.. list-table:: FIFO word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:26
     - weight (unsigned)
   * - 25:10
     - symbol index
   * - 9:0
     - soft symbol (signed)

Indices are compared as 16-bit serial numbers: ``a`` is *behind* ``b`` when
``(a - b) mod 2^16`` is 2^15 or more, else ``a`` is *at or past* ``b``.

The alignment holds the read index k and a restart flag. The flag is set by
reset, while the slot counter is unlocked, at BIST exit and while no antenna
is active. While it is set, the first word that an active antenna delivers
loads k with its own index and clears the flag. So after every start the
array begins at the first symbol that any antenna delivers.

Write side. A dump's word is written to its FIFO only if the slot counter is
locked, BIST is not running, the antenna is active, the word's index is at or
past k (unless it is the word that loads k), if the FIFO has received a
word since it was last emptied, the index is past the last written index, and
the FIFO holds fewer than 256 words, counting a pending write. Otherwise the
word is dropped. A word dropped for its index (behind k, or repeated because
an offset was lowered) or because its FIFO holds 256 words counts in
LATE_COUNT. The FIFO of an inactive antenna is held empty.

An antenna *lags* when the last word that it delivered while locked, active
and out of BIST was dropped for its index. Its next word that is written
clears this, and so does the flush of its FIFO.

Read side. Each FIFO keeps its oldest word in a head register, fetched ahead of
use (DOUT capture near the macro, then a second register stage). A word becomes
readable only after the macro has latched its write, so a word is never read
in the cycle in which it is written. After a pop the next stored word reaches
the head register within three cycles.

An active FIFO is *settled* when its head register is valid, or when it holds
no word and no write is pending. An active FIFO is *steady* when its antenna
does not lag, and *full* when it holds 255 words or more, counting a pending
write and a word arriving at its write side whether or not it is written.
An active FIFO is *far ahead* when the last word that its antenna delivered
while the array ran carried an index 256 to 32,767 past k on arrival, written
or dropped, so its FIFO could not hold that word together with k.
The array is *under pressure* in a cycle when, in the cycle before, a steady
FIFO was full with its head equal to k, and that FIFO was not far ahead or
every steady FIFO was full, and *under majority pressure* when,
in the cycle before, more than half of the steady FIFOs were full, wherever
their heads were. A change of the active set cancels both for a cycle. An
active FIFO is *ready* when its head is valid. An empty settled FIFO is ready
too under majority pressure, and under pressure if its antenna lags. The
alignment acts only in a cycle in which there is an active antenna and every
active FIFO is settled and ready:

* if the output buffer has room (see below), the heads whose index equals k
  are popped and go to the combiner, and k increments; if no head equals k
  (every head is past k, or a ready FIFO is empty), k increments and nothing
  is output;
* if the output buffer has no room and the array is under pressure, the heads
  equal to k are popped and dropped and k increments, and LOST_COUNT counts
  the index whether or not a FIFO held it;
* otherwise it waits.

No FIFO ever holds an index behind k or more than 256 words, because the
write side drops such words. An antenna that lags by more than a FIFO's
capacity therefore does not stop the array: its words arrive behind k, so it
lags, the others fill, and it is left out from the first full FIFO on, its
late words dropped and counted. An antenna whose symbol loop runs slow holds
k back until most FIFOs are full, and is then left out in the same way. An
antenna that leads by more than a FIFO's capacity does not move k. Its FIFO
fills alone, which is not most of the FIFOs, so the others' empty FIFOs are
waited for until their next words arrive, and the words that reach the
leading FIFO while it holds 256 are dropped and counted. Its stored words
join the results once k reaches their indices. While k passes them its FIFO
stays full with its head at k, but it is far ahead, so it does not put the
array under pressure while another FIFO has room: while the output buffer is
full, symbols are discarded only once the other FIFOs fill, as with no lead.
A FIFO whose antenna leads by less than a FIFO's capacity is not far ahead,
and once it is full with its head at k it puts the array under pressure, so
in a stall the discards start that many symbols earlier. With two steady antennas
one full FIFO is not more than half, so a slow antenna then holds the other
back. With no active antenna nothing is combined.

Example at 8 samples a symbol. Antenna 7's INDEX_OFFSET is raised by 856 while
the array runs. Its FIFO gains a word a symbol and holds 256 words after 256
symbols, and from then each new word of antenna 7 is dropped and counted in
LATE_COUNT. Antennas 0 to 6 go on being combined at every index. When k reaches
the first stored word of antenna 7, 856 symbols after the change, that word
and the 255 after it join the results, and from then antenna 7's words are
stored again as its FIFO makes room, with a gap of 600 indices in which it
contributed nothing.

Combiner
--------

For symbol k, with the popped words' soft symbols s and weights w:
``result = sat16(rnd(sum(w * s), COMB_SHIFT))``. The combiner is pipelined and
writes ``{k, result}`` to the output buffer a fixed number of cycles after the
pop.

Output buffer
-------------

Two 256x32 two-port macros form a 512-word ring: address bit 8 selects the
macro. Each word is ``{index[15:0], result[15:0]}``. The buffer counts *reserved*
words: stored words plus results in flight in the combiner. The alignment
combines only while reserved words are below 512, so a result always has room.
A word is reserved when it is combined and freed when the decoder takes it.
The read side prefetches stored words into a four-word output ring and
presents the oldest on ``sym_valid``, ``sym_data`` and ``sym_index``. Each
byte of the outputs selects its ring word through its own one-hot copy of the
ring's read pointer, so a transfer moves only the pointers and ``sym_ready``
reaches no data word. Only words whose write the macro has latched are read.

``sym_*`` follows valid/ready: a transfer happens at a rising edge of
``core_clk`` with ``sym_valid`` and ``sym_ready`` both high. ``sym_data`` and
``sym_index`` hold while ``sym_valid`` is high and ``sym_ready`` low. The
buffer can deliver one word per cycle while ``sym_ready`` is held high.
``sym_valid`` is low while the core domain is in reset, during memory BIST and
while RUN is 0.

OUT_LEVEL counts the results written into the buffer and not yet taken by
the decoder, the one presented on ``sym_*`` included.

Example. The decoder holds ``sym_ready`` low. The buffer fills to 512, the
FIFOs fill to about 254 words, and from then one symbol is lost each time a
new symbol brings the array under pressure. When ``sym_ready`` rises the 512 stored results leave
first, then the FIFOs' contents, and the indices jump by the number of lost
symbols exactly once.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - south edge, west end
     - 6.25 ns
     - sample input, pipeline, context file, engine, estimator, FIFOs,
       combiner, output buffer, register file, BIST
   * - ``reg_clk``
     - north edge, west part, among the AXI pins
     - 12.5 ns
     - AXI4-Lite slave

``reg_clk`` is synchronous to ``core_clk`` at half its rate with rising edges
aligned. Only the AXI slave's request (address, data, strobes and a request
toggle) and the register file's response cross between them, and they are
timed as synchronous paths. The configuration flops sit on ``core_clk``.
Inside the block the ``reg_clk`` registers are clocked well ahead of the
``core_clk`` registers, so every request path into the core domain needs hold
padding, and so does the register domain's going-down flag where the core
domain reads it. The flow puts those delay cells at each launching register,
in front of the load pins through which its short paths into the core domain
leave, before the timing repair. The repair had put them on the register
file's enable logic, which the core domain's own paths share, and slowed the
worst setup path by 1.8 ns. The register domain's own loads of the same
registers (its reset distribution and the scan paths) get no delay cell.
The register file decodes writes against a copy of its response toggle, and
the response register and its gate keep the original. The request toggle
therefore reaches the write decode and the response through separate gates,
and the padding on the short crossing into the response stays off the decode.

Setup uncertainty is 0.21 ns and hold uncertainty 0.05 ns on both clocks in
every mode.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous, active low. Each passes
through ``reset_sync`` in its own domain, which synchronizes both assertion and
release, so a domain enters and leaves reset on its own clock edge. The clocks
run during reset. With ``test_mode`` high the synchronizers are bypassed, the
port drives the domain's reset directly, and the going-down flag follows the
pin.

Each reset must stay low for at least four cycles of its domain's clock.

Core domain reset alone (``core_rst_n`` low, ``reg_rst_n`` high):

* Two ``core_clk`` edges after ``core_rst_n`` falls, the core domain flags that
  it is going down, and the flag stays up until the core domain has left
  reset. The core domain's own reset asserts two ``core_clk`` edges after the
  flag rises.
* The AXI slave samples the flag at every ``reg_clk`` edge. From the first
  edge at which it sees the flag, AWREADY, WREADY and ARREADY are low until
  the flag has fallen, and every transfer that it has accepted and not yet
  answered is answered with SLVERR (RDATA 0 for a read). A request or response
  in flight between the domains is discarded, so nothing stale is performed
  or answered after the reset. A transfer answered before the slave saw the
  flag keeps its OKAY.
* In reset, all configuration returns to its reset values (WEIGHT_HOLD to 0),
  the contexts and counters clear, every weight returns to 16, and the FIFOs
  and output buffer empty. ``sym_valid`` is low.
* After release the slot counter is unlocked and RUN is 0, so the host
  programs the block again.

Register domain reset alone (``reg_rst_n`` low, ``core_rst_n`` high):

* The register domain flags that it is going down two ``reg_clk`` edges
  before its own reset asserts, and the flag stays up until the register
  domain has left reset. From that flag on, the core domain takes no request
  and sends no response, so a request in flight is either taken whole or not
  at all.
* The slave's readies, BVALID and RVALID are low in reset. A transfer that was
  accepted but not answered is lost with the reset, as the AXI master is reset
  with it.
* The core domain keeps running with its configuration, WEIGHT_HOLD included:
  samples, symbols and ``sym_*`` are not disturbed.

After either reset ends, the first AXI request, in the first ``reg_clk`` cycle
after release, is accepted as soon as the readies rise (the master holds VALID
as AXI requires), and a sample in the first ``core_clk`` cycle after release is
ignored because the slot counter is unlocked and RUN is 0.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_en``
     - Clocks
   * - func
     - 0
     - 0
     - 0
     - 6.25 / 12.5 ns
   * - shift
     - 1
     - 1
     - 0
     - both 50 ns (20 MHz)
   * - capture
     - 1
     - 0
     - 0
     - 6.25 / 12.5 ns
   * - mbist
     - 0
     - 0
     - 1
     - 6.25 / 12.5 ns

Scan. Full scan in eight chains, balanced within 5%, is inserted after
synthesis: ``scan_in[i]`` to ``scan_out[i]``. A chain that passes from
``reg_clk`` flops to ``core_clk`` flops does so through a lockup latch. No
chain ends on a synchronizer's first stage. The clock gates
(``sg13g2_slgcp_1`` behind ``clock_gate``) are enabled by ``scan_en``. In the
RTL, ``scan_out`` is tied low and ``scan_in`` is unread.

Memory BIST
-----------

The BIST controller alone drives the macros' A_BIST_EN and B_BIST_EN, and
the macros' BIST ports. The sequence, in ``core_clk`` cycles:

1. ``bist_en`` rises and is registered at a ``core_clk`` edge E. From E on no
   FIFO or output-buffer port is enabled. ``sym_valid`` is low from the next
   edge, so a word presented in the cycle after E can still be taken at that
   edge.
2. One idle cycle, then A_BIST_EN and B_BIST_EN rise on all ten macros, then
   one more idle cycle.
3. March C- runs on macros 0 to 4 (FIFOs 0 to 4), then on macros 5 to 9
   (FIFOs 5 to 7 and output macros 0 and 1), five macros at a time. Each group
   runs the full march through port A, then again through port B. The
   elements are: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0,
   with data all zeros (0) and all ones (1). Each read's captured word is
   reduced by byte lane in the macro's collar one cycle later, the lanes'
   results are compared in the next cycle, and a mismatch sets that macro's
   sticky fail bit. The sequence drains for five cycles after the last
   access before ``bist_done`` rises.
4. ``bist_done`` rises and ``bist_fail`` shows the OR of the fail bits. Both
   hold while ``bist_en`` stays high. BIST_STATUS gives the per-macro bits.
5. When ``bist_en`` falls: one idle cycle, A_BIST_EN and B_BIST_EN fall, one
   more idle cycle, then ``bist_done`` and ``bist_fail`` fall and the datapath
   resumes with every FIFO and the output buffer empty, because the march has
   overwritten the macros, and with the alignment's restart flag set. The
   pipeline keeps running throughout, and its symbols dumped during BIST are
   dropped; they are not counted as lost or late.

If ``bist_en`` falls before ``bist_done`` rises, the march stops where it is
and the exit sequence follows; BIST_STATUS then shows DONE low and the fail
bits found so far. BIST_STATUS keeps its bits until the next entry clears
them.

No macro port is enabled in the cycle before or after A_BIST_EN or B_BIST_EN
changes. A march of one port takes 10 x 256 accesses, so the four marches take
10,240 cycles, and ``bist_done`` rises at the 10,247th core edge after E
(10,248 cycles counting the one in which ``bist_en`` rose, 64 us at 6.25 ns,
from the testbench's bist run).

At N contexts the second group holds FIFOs 5 to N-1 and both output macros,
and BIST_STATUS [N+17:16] holds FIFOs 0 to N-1, then output macros 0 and 1.

Floorplan
---------

The die is a 1.5:1 rectangle, long east-west, sized so that the RTL-freeze
netlist's cells, with scan, plus the ten macros fill 53% of the core. The
freeze netlist's cells take 878,404 um2 with scan flops, and the macros
962,666 um2 (10 x 702.83 x 136.97 um), so the core is 2,284.80 x 1,523.34 um
(3,480,527 um2). The core sits 22.68 um inside the die's north and south edges
and 34.08 um inside its east and west edges, so that the die keeps the
core's 1.5:1 ratio, and the die is 2,352.96 x 1,568.70 um, or 3,691,088 um2.
Repair and hold padding add cells after placement, and the floorplan check
allows the placed and routed layout 5 points over the plan, or 58%. Up to
1.5 it allowed 3 points. Release 2.0 keeps the outline at 6.25 ns, where the
repair, the hold padding and the retimed registers add about 73,000 um2, and
its routed layout fills 57.4% and routes with no violation (runs 039 and
044), and 57.1% once the hold repair pads only the endpoints that miss its
margin (run 047).
The trial outline before freeze used the plan's estimate of 0.84 mm2 of cells,
a core of 3.40 mm2 (about 2,260 x 1,505 um).

.. code-block:: text

             north: AXI pins (west part), supply taps 1-3
   +----------------+----------------------+---+----------------------+
   | AXI slave      | FIFO 0 (R0, pins S)  |   | FIFO 1 (R0, pins S)  |
   |                +--- channel N: FIFO 0-3 ports, DOUT capture, collars
   |                | FIFO 2 (MX, pins N)  | s | FIFO 3 (MX, pins N)  |
 W | context file   +----------------------+ t +----------------------+ E
 smp_*             | loop engine, SNR,    | r | OUT 0 (R0, pins S)   | sym_*
   | tracking       | alignment, combiner, | e +-- output stage -------+
   | pipeline       | BIST controller      | e | OUT 1 (MX, pins N)   |
   |                |                      | t | register file        |
   |                +----------------------+   +----------------------+
   |                | FIFO 4 (R0, pins S)  |   | FIFO 5 (R0, pins S)  |
   |                +--- channel S: FIFO 4-7 ports, DOUT capture, collars
   |                | FIFO 6 (MX, pins N)  |   | FIFO 7 (MX, pins N)  |
   +----------------+----------------------+---+----------------------+
   core_clk (SW)      south: test pins, supply taps 4-5

Data flows west to east. The macros sit in two columns east of a logic region
of about 750 um, flush with the north, south and east core edges, in R0 or MX
only so that every pin edge faces a channel of logic. The channels start at
about 80 um and the street between the columns at about 100 um. Only Metal5
crosses a macro, running east-west, so north-south traffic uses the street and
the west end of the macro rows. The alignment logic sits at the street in the
central band. Soft placement blockages keep the channel mouths clear. Each
region's placement density is measured at placement and recorded in the run
records.

Pins: ``smp_*`` and ``core_rst_n`` on the west edge; ``sym_*`` on the east
edge; ``reg_clk``, ``reg_rst_n`` and ``s_axi_*`` on the west part of the north
edge; ``core_clk`` at the west end of the south edge, then the test and BIST
pins along the south edge.

Clock structure
---------------

``core_clk`` enters at the south-west corner. An input buffer sits at the port,
and a trunk with a non-default rule of twice the minimum width and spacing runs
to the first buffer level of the tree near the sink centroid, on Metal3 and
Metal4 over logic and on Metal5 only where it crosses a macro. The tree builder
gets a skew bound, and its leaf clusters keep the library's fanout limit of 8.
The macros' input hold time at the slow corner is 0.85 to 1.0 ns while their
setup time is negative, so the tree builder clocks their pins 0.30 ns ahead
of the flops around them, and the hold repair pads the rest. That lead counts
in the skew target. It was 0.23 ns up to release 1.4 and 0.15 ns in 1.5.

The macro's read access at the slow corner is 5.56 to 5.63 ns of the 6.25 ns
period, so the read capture is planned at the macro. Each DOUT bit's capture
flop stands FIRM under its pin, in the first row outside the macro's halo for
port B and the next row for port A, before global placement. Each byte lane
of a port has its own clock gate, so its eight flops get a short gated clock
(one gate a port driving the flops directly, spread over the macro's 700 um
edge, lengthened the whole tree by about 0.2 ns). From release 2.1 a port
gate with the same enable feeds the port's four lane gates, so the branch
along the macro's edge is quiet between reads. After the tree, each lane is
clocked at least 0.35 ns after its macro's clock pin (0.25 ns in 2.0) by
delay cells in front of its lane gate, which toggle only on reads. A lane
takes the largest cell that passes the target by 0.05 ns at most, and its
latest flop may end up to 0.05 ns past the latest register elsewhere (none
past it in 2.0), as the BIST collar compares lane by lane a cycle later. With the far capture flop of 1.5, behind
a repair buffer, and a capture clock up to 0.19 ns ahead of the macro's, the
reads had -0.04 ns at 6.25 ns (run 035).

``reg_clk`` has its own small tree at the north-west. Targets at the slow
corner: insertion delay at most 3.0 ns and skew at most 0.6 ns over all
``core_clk`` sinks, macro clock pins included, with and without derates.

Clock gating and data isolation
-------------------------------

A register group that loads only on an event sits behind its own clock gate
(``clock_gate``, the kit's ``sg13g2_slgcp_1``), so that it is clocked only in
the cycles in which it may change. Only the tracking pipeline's stages, the
context file's read register, the sample input and a few control flops run
on the free clock, because their values change in most cycles at the
workload. From release 2.1 the pipeline's fields that seldom change (gap,
symbol and window counts, moment and soft shifts) sit behind one gate a
stage from S2 to S7, whose enable is true exactly when one of the group's
next values differs from the value held. Each stage holds a different
antenna in every cycle, so such a gate stays closed only while the antennas
agree on those fields. At the workload they do, and the gates open in 5% to
10% of cycles; an antenna whose counts differ from the others' keeps them
open (design review RV21-1). Release 1.1 clocked 5,554 flops on every cycle, of which 2,999 held
their value in 90% or more of the cycles (runs 017 and 018).

Every functional gate's test enable is ``scan_en``, so scan shift clocks every
functional flop. A
gate's enable must come from a flop or shallow logic after one, because the
gate samples it at its own clock pin, which the tree reaches earlier than the
flops behind it. The pipeline's held-field enables are the exception: they
compare the group's next values with its present ones, up to 20 cells deep
at S2, and keep about 2.2 ns of slack at the gate after synthesis. The alignment's late ``pop`` is kept out of every enable, so
the FIFO count and read-side registers take an early superset of the cycles
in which they change (a word arriving, a head that matches k, a read to issue
or in flight, or a flush). The output buffer's reservation count, which
moves with the combine, its ring's read pointers and the flops from which it
learns of a transfer stay on the free clock, and the events that the register
file counts reach it from flops. A flop that registers the event which opens
its own group (such as the BIST request) stays on the free clock too.

A group whose registers keep their value through a hold term may have a gate
that opens in more cycles than its registers change, never in fewer. The
context file has no hold term, so each of its enables is exactly the write of
that group for that antenna, as in release 1.1: sample (an accepted slot or a
sweep slot), symbol (a dump, a moment-window restart after a SHIFTS write, or
a sweep), dump (a dump with no dump pending, or a sweep), moment (a window
end), engine (an engine update) and weight (an estimator update).

Every flop with a reset value takes it asynchronously from its domain's
``reset_sync``, so no reset passes through a gate, and a reset of one domain
alone clears the gated registers as it clears the others. A FIFO's flush is
RUN low, the BIST hold, or its antenna inactive (dropped or disabled), so a
dropped antenna's FIFO is emptied while its gates are open.

.. list-table:: Clock gate groups
   :header-rows: 1

   * - Unit
     - Group (bits)
     - Enable
   * - ``context_file``, per antenna
     - sample (208), symbol (70), dump (83), moment (46), engine (145),
       weight (6)
     - that writer's write of this antenna
   * - ``sram_2p_256x32``, each of the ten
     - port A capture (4 x 8), port B capture (4 x 8), one gate a byte lane
       behind one gate a port
     - a read issued on that port in the cycle before (a flag flop per port),
       at the port gate and at each lane gate
   * - ``tracking_pipeline``, S2 to S7
     - held fields (48 a stage at S2 to S5, 44 at S6, 40 at S7)
     - a next value of the group differs from the value held
   * - ``fifo_bank``
     - arrival word (32), write data (32)
     - their valid bits
   * - ``fifo_bank``, per FIFO
     - write side (27), read side and count (21), head (32)
     - arriving word, pending write or flush; arriving word, head at k, read
       to issue or in flight, or flush; captured read
   * - ``mbist_collar``, each of the ten
     - all registers (34), the byte-lane reduction and its compare stage
       included
     - BIST mode, the collar's BIST enable, and four cycles after BIST mode
       ends
   * - ``output_buffer``
     - pointers and store (30), output ring (4 x 32)
     - result, read issue, taken or flush; captured read
   * - ``mbist_controller``
     - sequence (27)
     - a BIST request or a state other than idle
   * - ``register_file``
     - CONTROL (10), SHIFTS (14), the three NOMINAL words
       (24 each), LOOP_GAINS (24), TIMEOUT (16), the eight INDEX_OFFSET words (128),
       DROPPED (8), the discard, gap, lost and late counters (16 each), the
       resync counter (8), the eight overrun counters (64), the response (34,
       with the write decode's copy of its toggle)
     - its write strobe; for a status register its clear or its registered
       event; for the response a request pending (the two toggles differ,
       which a register-domain reset alone also makes true). Every gate also
       opens while the core domain goes down.
   * - ``combiner``
     - input (144), product (84), sum (35), result (32) stages
     - the stage's valid input
   * - ``loop_engine``
     - queue (24), update (96), integrators and the carrier and symbol
       proportional terms (116), frequencies (72)
     - a push, a pop, or the engine phase that writes the group
   * - ``snr_estimator``
     - moments (47), square's partial products (40), divider (71)
     - the start of an update, or the phase that writes the group

The register file's gates also open while the core domain goes down. In
silicon the asynchronous reset alone sets those registers, but a simulation
that starts with the reset already low sees no falling edge, and the open
gates give the registers a clock edge in reset there as well. The collar's gate stays open for
four cycles after BIST mode ends, so that its compare pipeline and the
macro's BIST pins settle before it closes.

The RTL holds 220 clock gates, the spare groups' gates aside (*Spare
cells*): 2.0's 194, a port gate on each of the ten macros' two ports and
six held-field gates in the pipeline. Release 1.5 held 134, with one
capture gate a port in each SRAM wrapper where 2.0 has one a byte lane. Each gate drives its own branch of the
tree, which the tree builder builds below the gate. The workload's power at
140 MHz fell from 60.8 mW in release 1.1 to 39.1 mW in release 1.2 (run 019).

Spare cells
-----------

Release 1.3 adds spare cells, so that a later fix can be made on the metal
layers alone while the base layers stay as made. The spares sit in groups
spread over the logic, and each group can make a small logic fix by itself.

.. list-table:: Cells of one spare group
   :header-rows: 1

   * - Cell
     - Count
     - Inputs at rest
   * - ``sg13g2_inv_2``
     - 2
     - A to a tie-low
   * - ``sg13g2_buf_2``
     - 1
     - A to a tie-low
   * - ``sg13g2_nand2_1``
     - 2
     - A, B to a tie-low
   * - ``sg13g2_nor2_1``
     - 2
     - A, B to a tie-low
   * - ``sg13g2_a21oi_1``
     - 1
     - A1, A2, B1 to a tie-low
   * - ``sg13g2_mux2_1``
     - 1
     - A0, A1, S to a tie-low
   * - ``sg13g2_sdfrbpq_1`` (resettable scan flop)
     - 1
     - D, SCD, SCE to a tie-low, RESET_B to the tie-high, CLK from the
       group's clock gate
   * - ``sg13g2_slgcp_1`` (clock gate)
     - 1
     - GATE, SCE to a tie-low, CLK on a net of the ``core_clk`` tree
   * - ``sg13g2_tielo``
     - 3
     - none (at most eight inputs each)
   * - ``sg13g2_tiehi``
     - 1
     - none

A group holds 22 inputs tied low, and the library allows a fanout of eight, so
each group has three tie-lows. A group within 150 um of a ``reg_clk`` flop
(the AXI slave's corner) has a second gate and flop, whose gate hangs on the
``reg_clk`` tree, so that a fix in the register domain has a flop on its own
clock. Its tie cells then hold 27 inputs, so such a group has a fourth
tie-low.

Every output is left open, except the clock gate's, which clocks the spare
flop and nothing else. With its enable tied low the gate holds the flop's
clock low, so the flop never switches. To use the flop, a metal-only change
moves the gate's GATE pin from the tie-low to the tie-high (or to an enable
from logic), and the flop is then clocked from the tree through its gate. No
cell of the tree and no clock pin of a sink is touched, and the gate's clock
pin keeps its load, so the tree's timing stays as it was. The flop's RESET_B
is tied high, and a change that needs a reset joins it to the nearest reset
net of the flop's domain, which reaches every flop of the logic within a
group's reach. The timer stops the clock at a gate whose enable is tied low, so
sign-off sees the spare flops as unclocked pins that start and end no path,
and its constrained check passes with them. The project's own clock figures
and the placement gate free the spare gates' enables in their own session,
so that the spare flops count among the sinks there, and the gate fails on
any unclocked register pin that is not such a flop.

The tree builder does not take the spare gates as sinks: with them, it gave
each gate a branch of its own and built the ``core_clk`` tree three levels
deeper, with 2.50 ns of insertion and 0.634 ns of skew with derates (run
023). The flow therefore takes the gates off the clock before the tree is
built and joins each one afterwards to a net of the built tree with room,
directly or through a buffer or delay cell of its own, at the net where its
flop arrives within the spread of its clock's registers. A flop that is still
early after that has its joining cell swapped for the next slower one (buf_4,
buf_2, buf_1, then the delay cells) as long as it stays inside the spread. A
fix that uses a spare flop next to a free-running flop therefore sees the
same clock as the registers around it.

The spare flops count among the sinks of the clock figures. Those of
``core_clk`` are bounded by that clock's targets (insertion delay at most
3.0 ns and skew at most 0.6 ns, also with derates, 0.575 ns with derates up
to 1.5). The ``reg_clk``
registers all arrive within about 0.02 ns of each other, so that clock's
skew limit would let its spare flops sit far outside them. Each ``reg_clk``
spare flop must therefore arrive no more than 0.05 ns before the earliest or
after the latest ``reg_clk`` register at the slow corner. The 0.05 ns is the
hold uncertainty, so a metal fix that puts a spare flop among the AXI
slave's registers is covered by the margins they were timed with and needs
no hold padding that only the base layers could add.

The gate's clock pin is the only spare pin that switches, with the buffers
and wires that join the gates to the trees. Run 023 measured 120 groups
costing 0.98 mW at the workload at 140 MHz: 0.19 mW in the gates' clock pins
and 0.79 mW in their 99 joining buffers and delay cells and the wires to them.
The spare gate's output never switches in simulation, so the sign-off power
run counts nothing behind it.

Placement
~~~~~~~~~

The groups are placed with the rest of the design, after global placement and
its repair and before detailed placement and the clock tree. The placed
database (``3_place``), which continuous integration checks, therefore holds
them. The sites follow
the logic: every placed logic cell has a group within 150 um, measured as the
Manhattan distance between the cell's centre and the group's centre. Sites
start on a lattice of rows 130 um apart, with points 260 um apart along a row
and every other row offset by 130 um. The diamonds of 130 um Manhattan radius
around these points tile the core, and the 20 um left to 150 um absorb the
legalizer's moves and a group's own extent. A lattice point whose diamond
holds no logic cell is dropped, and one that falls on a macro, a halo or a
blockage moves to the nearest free row. A logic cell that is then still
farther than 130 um from every site gets a site of its own, so the channels
beside the SRAM strips are covered too. The signal pins of the macros and the
block get sites in the same way, because the repair and trunk buffers that
later steps add sit beside them (without these, the trunk's port buffer ended
246 um from every group). The groups together hold at least
1.5% as many cells as the netlist's logic cells and flops. The floorplan
check measures both rules on the placed and on the routed layout, and fails
beyond either. Clock tree and repair buffers added after placement must also
lie within the reach, which the routed check shows.

Each group's cells are placed in adjacent rows around its site and legalized
with the rest. Every spare instance is named ``spare_<group>_<cell>_<index>``
(for example ``spare_017_nand2_0``), and the buffers that join a group's gates
to the trees ``spare_clock_<group>_<clock>``, so that the prefix ``spare_``
names them all in a later change's frozen table. Spares other than the flop and the gate,
and the tie nets, are dont_touch, so that the repairs neither remove, size
nor buffer them. The flow joins the gate's clock pin after the tree, so those
two stay free, and the repairs leave them alone because nothing they drive is
timed. The spares are added after the scan chains are stitched, so no spare
is in a chain, and the eight chains keep their balance. The spare gates'
test enable is tied low, unlike the functional gates' (*Clock gating and data
isolation*), so scan shift leaves the spare flops unclocked. Their tied
inputs and the spare flops are untestable by scan, and the integration notes
count them. A change that uses a spare flop joins the scan enable of the flop
and of its gate to the nearest branch of the scan enable: in shift the gate
then opens and the flop loads its tied scan input, so that it holds a known 0
in every test pattern while staying off the chains (release 1.4 does so).

The sign-off structure check flags neither the spares' open outputs nor the
revision cells', so none is listed in the sign-off configuration. The spares'
outputs load nothing, so equivalence with the RTL is unaffected.

``make handoff`` writes the spare-cell map from the routed database: each
group with its instances, cells, places and the tie net of each input. Its
first line says that it is generated and by which script.

Revision register
-----------------

REVISION (0x0F4) tells software which base layers and which metal revision
it runs on. BASE_REVISION is a constant of the RTL, 0x23 for release 2.3's
base layers (0x22 for 2.2's, 0x21 for 2.1's, 0x20 for 2.0's, 0x15 for 1.5's
and 0x13 for 1.3's). Each of the eight
METAL_REVISION bits comes from a revision cell (``revision_cell``), a wrapper
that holds a tie-high and a tie-low cell side by side with the bit's net
strapped to one of them. A new set of base layers straps every bit to its
tie-low, so release 2.3 reads 0x00002300, as 2.2 read 0x00002200. A
metal-only change flips a bit by moving the strap from one tie output to the
other, which needs only Metal1 and Metal2 between two abutting cells (their
outputs lie about 1.6 um apart). Release 1.4 did so for bit 0 on
1.3's base layers and read 0x00001301.

1.3's layout did not keep the tie outputs free of other wiring. The Metal2
wire of a neighbouring net ran straight over bit 0's tie-high output, so 1.4's
strap had to be drawn by hand. From release 1.5 the flow keeps both tie
outputs of every pair free of other nets' wiring, and the
routed layout is checked for it, so that a later strap is ordinary routing.
Before global routing the flow places routing blockages over the unused
tie's output on Metal2 and Metal3, and over the strapped tie's output on
Metal3 alone, because the bit's own net reaches that pin through a via on
the one Metal2 track that crosses it. The blockages stay in the routed
database but are not written to the final DEF. A metal change that moves a
strap must first delete that bit's blockages in the database it starts from,
because the new strap needs Via1 and Metal2 over the free tie's output.

The pairs must survive every step that would merge constants. Synthesis keeps
both cells of every pair and the bit's net (the unused tie has no load, and a
tie's constant would otherwise fold into the read logic). The flow sets them
dont_touch before the floorplan's tie repair, which would otherwise replace
each tie by a new one beside its load, and places the eight pairs abutting and
fixed in one row beside the register file's read path. Their instance names
hold ``revision_bit_<bit>``, so that a change finds each bit's pair by the
query ``*revision_bit_3*``, say. The routed layout is checked for eight
abutting pairs, each bit's net on its own tie-low, or on its own tie-high
where the release's METAL_REVISION sets the bit, and for no other net's
wiring over either tie output. The floorplan check reads every wire, via and
patch of the final DEF's regular and special nets, and a tie output counts
as covered when a shape of any net other than the pin's own, on Metal1,
Via1, Metal2, Via2 or Metal3, shares area with one of the pin's rectangles
(an edge that only touches the pin does not count). Wires are taken at their
width with half a width past each end, as DEF draws them. A via that the
check cannot resolve near the revision cells makes it fail.

ID names the register map and the context count. REVISION is new in release
1.3, so the register map's version goes from 1 to 2, and ID reads 0x4D530208
from release 1.3 on. Releases 1.4 and 1.5 add a field to CONTROL but no
register, and 2.0 leaves the register map unchanged, so ID stays as it is.
Software finds WEIGHT_HOLD by BASE_REVISION 0x15 or more, or by
BASE_REVISION 0x13 with METAL_REVISION 1 or more.

Power grid
----------

Signals route on Metal1 to Metal5. The grid is a TopMetal2 (horizontal) and
TopMetal1 (vertical) mesh over the core, with Metal5 straps across every macro
that pick up its Metal4 VDD!, VDDARRAY! and VSS! stripes, and Metal1 rails
tied up to TopMetal1 by via stacks. VDDARRAY joins VDD. The block's supply pins
are exactly the chip's five taps per rail on TopMetal2: three on the north edge
(near W/6, W/2 and 5W/6) and two on the south edge (near W/4 and 3W/4). The
straps that feed the central band are widened, because the combiner and the
macros draw the most current and lie farthest from the taps.

The drop limit is 2% of the supply per rail at 1.25 times the peak power,
which is 1.6% at the sustained workload's own power. The receiver runs
continuously for 15 years at 105 C junction, so the current limit is derated
to 60% of the technology LEF's DC current density at 1.25 times peak, and every
segment and via carries at most 48% of its LEF limit at the workload's power.
Both are judged at the slow corner.

RTL freeze
----------

The RTL is frozen at the netlist that sized the die above (3,691,088 um2).
From freeze on, an RTL change needs a reason from a report, a review finding
or a failing test, and the change and its reason are recorded in the run
records. Release 1.1 changed the reset value of LOOP_GAINS (run 015), release
1.2 added the clock gates and the data isolation (run 018), and release 1.3
adds the REVISION register with its revision cells (run 024), all on the
frozen outline. Coverage of 90% of lines and branches is part of the continuous
integration from freeze on.
