"""Bit-exact reference model of Mikulov-SSC."""

import math
from collections import deque
from dataclasses import dataclass, field

CONTEXT_COUNT = 8
PHASE_MASK = (1 << 24) - 1
QUARTER_SHIFT = 1 << 21
FIFO_WORDS = 256
LOOP_CYCLES = 8
FIFO_LIMIT = 255

# register offsets
REG_CONTROL = 0x004
REG_SHIFTS = 0x008
REG_CARRIER_NOMINAL = 0x00C
REG_SUBCARRIER_NOMINAL = 0x010
REG_SYMBOL_NOMINAL = 0x014
REG_LOOP_GAINS = 0x018
REG_TIMEOUT = 0x01C
REG_INDEX_OFFSET = 0x040
REG_STATUS = 0x080
REG_DROPPED = 0x084
REG_DISCARD_COUNT = 0x088
REG_GAP_COUNT = 0x08C
REG_LOST_COUNT = 0x090
REG_RESYNC_COUNT = 0x094
REG_LATE_COUNT = 0x098
REG_OVERRUN_LO = 0x0A0
REG_OVERRUN_HI = 0x0A4
REG_WEIGHT = 0x0C0
REG_READ_INDEX = 0x0E0


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sign(value):
    return -1 if value < 0 else 1


def index_behind(a, b):
    return ((a - b) & 0xFFFF) >= 0x8000


# sin/cos table
COS_TABLE = [math.floor(511 * math.cos(2 * math.pi * i / 256) + 0.5) for i in range(256)]
SIN_TABLE = [math.floor(511 * math.sin(2 * math.pi * i / 256) + 0.5) for i in range(256)]


def mix(sample_i, sample_q, carrier_phase):
    """Complex mix with the carrier NCO: x times (cos - j sin) of phase[23:16]."""
    cosine = COS_TABLE[carrier_phase >> 16]
    sine = SIN_TABLE[carrier_phase >> 16]
    mixed_i = saturate(round_shift(sample_i * cosine + sample_q * sine, 9), 12)
    mixed_q = saturate(round_shift(sample_q * cosine - sample_i * sine, 9), 12)
    return mixed_i, mixed_q


@dataclass
class Config:
    run: int = 1
    weight_hold: int = 0
    ant_enable: int = 0xFF
    soft_shift: int = 4
    comb_shift: int = 2
    mom_log2: int = 5
    weight_shift: int = 8
    carrier_nominal: int = 0
    subcarrier_nominal: int = 0x200000
    symbol_nominal: int = 0x200000
    loop_gains: int = 0x00A8C6B5
    timeout: int = 0x400
    index_offset: list = field(default_factory=lambda: [0] * CONTEXT_COUNT)

    @property
    def shifts_word(self):
        return (self.soft_shift | (self.comb_shift << 8) | (self.mom_log2 << 16)
                | (self.weight_shift << 24))

    @property
    def control_word(self):
        return self.run | (self.weight_hold << 1) | (self.ant_enable << 8)

    @property
    def effective_mom_log2(self):
        return min(8, max(1, self.mom_log2))

    def gain(self, position):
        return (self.loop_gains >> (4 * position)) & 0xF

    def register_writes(self):
        """Configuration writes in order, CONTROL (with RUN) last."""
        writes = [
            (REG_SHIFTS, self.shifts_word),
            (REG_CARRIER_NOMINAL, self.carrier_nominal),
            (REG_SUBCARRIER_NOMINAL, self.subcarrier_nominal),
            (REG_SYMBOL_NOMINAL, self.symbol_nominal),
            (REG_LOOP_GAINS, self.loop_gains),
            (REG_TIMEOUT, self.timeout),
        ]
        for antenna in range(CONTEXT_COUNT):
            writes.append((REG_INDEX_OFFSET + 4 * antenna, self.index_offset[antenna] & 0xFFFF))
        writes.append((REG_CONTROL, self.control_word))
        return writes

    def apply_write(self, address, data):
        if address == REG_SHIFTS:
            self.soft_shift = data & 0xF
            self.comb_shift = (data >> 8) & 0x3
            self.mom_log2 = (data >> 16) & 0xF
            self.weight_shift = (data >> 24) & 0xF
        elif address == REG_CARRIER_NOMINAL:
            self.carrier_nominal = data & PHASE_MASK
        elif address == REG_SUBCARRIER_NOMINAL:
            self.subcarrier_nominal = data & PHASE_MASK
        elif address == REG_SYMBOL_NOMINAL:
            self.symbol_nominal = data & PHASE_MASK
        elif address == REG_LOOP_GAINS:
            self.loop_gains = data & 0xFFFFFF
        elif address == REG_TIMEOUT:
            self.timeout = data & 0xFFFF
        elif REG_INDEX_OFFSET <= address < REG_INDEX_OFFSET + 4 * CONTEXT_COUNT:
            self.index_offset[(address - REG_INDEX_OFFSET) // 4] = wrap_signed(data, 16)
        elif address == REG_CONTROL:
            self.run = data & 1
            self.weight_hold = (data >> 1) & 1
            self.ant_enable = (data >> 8) & 0xFF
        else:
            raise ValueError(f"model has no write for register 0x{address:03X}")


class Context:
    __slots__ = (
        "carrier_phase", "subcarrier_phase", "symbol_phase",
        "prompt_i", "prompt_q", "early", "late", "transition", "transition_hold",
        "previous_sign", "symbol_count", "sum_abs", "sum_sq", "window_count", "gap_count",
        "snapshot", "dump_toggle", "moment_snapshot", "moment_toggle",
        "carrier_freq", "subcarrier_freq", "symbol_freq",
        "carrier_integ", "subcarrier_integ", "symbol_integ", "done_toggle", "weight",
    )

    def __init__(self, config):
        self.carrier_phase = self.subcarrier_phase = self.symbol_phase = 0
        self.prompt_i = self.prompt_q = self.early = self.late = 0
        self.transition = self.transition_hold = 0
        self.previous_sign = 0
        self.symbol_count = 0
        self.sum_abs = self.sum_sq = self.window_count = 0
        self.gap_count = 0
        self.snapshot = (0, 0, 0, 0, 0, 0)
        self.dump_toggle = 0
        self.moment_snapshot = (0, 0)
        self.moment_toggle = 0
        self.carrier_freq = config.carrier_nominal
        self.subcarrier_freq = config.subcarrier_nominal
        self.symbol_freq = config.symbol_nominal
        self.carrier_integ = self.subcarrier_integ = self.symbol_integ = 0
        self.done_toggle = 0
        self.weight = 16

    def fields(self):
        return {name: getattr(self, name) for name in self.__slots__}


PIPELINE_FIELDS = (
    "carrier_phase", "subcarrier_phase", "symbol_phase",
    "prompt_i", "prompt_q", "early", "late", "transition", "transition_hold",
    "previous_sign", "symbol_count", "sum_abs", "sum_sq", "window_count", "gap_count",
)


SYMBOL_FREQ_MIN = 0x010000
SYMBOL_FREQ_MAX = 0x400000


def loop_update(error, integ, nominal, kp, ki, clamp=False):
    integ = saturate(integ + (error >> ki), 24)
    total = nominal + integ + (error >> kp)
    if clamp:
        return min(SYMBOL_FREQ_MAX, max(SYMBOL_FREQ_MIN, total)), integ
    return total & PHASE_MASK, integ


def engine_compute(snapshot, integs, config):
    """Loop filter update for one antenna from its dump snapshot."""
    prompt_i, prompt_q, early, late, transition_hold, previous_bit = snapshot
    symbol_sign = sign(prompt_i)
    previous = -1 if previous_bit else 1
    errors = (
        symbol_sign * prompt_q,
        symbol_sign * (early - late),
        (symbol_sign - previous) // 2 * transition_hold,
    )
    nominals = (config.carrier_nominal, config.subcarrier_nominal, config.symbol_nominal)
    freqs = []
    new_integs = []
    for loop in range(3):
        freq, integ = loop_update(errors[loop], integs[loop], nominals[loop],
                                  config.gain(2 * loop), config.gain(2 * loop + 1), clamp=loop == 2)
        freqs.append(freq)
        new_integs.append(integ)
    return tuple(freqs), tuple(new_integs), errors


def estimator_weight(sum_abs, sum_sq, mom_log2, weight_shift):
    mean = sum_abs >> mom_log2
    mean_square = sum_sq >> mom_log2
    variance = mean_square - mean * mean
    if variance < 1:
        variance = 1
    return min(63, (mean << weight_shift) // variance)


def combine(words, comb_shift):
    total = 0
    for word in words:
        total += (word >> 26) * wrap_signed(word, 10)
    return saturate(round_shift(total, comb_shift), 16)


def fifo_word(weight, index, soft):
    return ((weight & 0x3F) << 26) | ((index & 0xFFFF) << 10) | (soft & 0x3FF)


def split_word(word):
    return word >> 26, (word >> 10) & 0xFFFF, wrap_signed(word, 10)


@dataclass
class SlotRecord:
    cycle: int
    antenna: int
    accepted: bool
    sample: tuple
    fields: dict = None
    dump: dict = None


@dataclass
class FrontEndResult:
    cycles: int
    dumps: list            # dicts: cycle, antenna, count, index, soft, word, values, queued
    fifo_writes: list      # (S8 cycle, antenna, word, S0 cycle)
    engine_updates: list   # dicts: start, write, antenna, freqs, integs, errors
    weight_writes: list    # dicts: start, write, antenna, weight, mean, variance
    drops: list            # (S8 cycle, antenna)
    counters: dict
    overrun: list
    dropped: int
    slots: list
    bubbles: list          # (cycle, antenna) of bubble slots
    final_contexts: list
    gap_count_at: dict
    held_estimates: list = field(default_factory=list)   # estimator jobs completed under WEIGHT_HOLD
    readmits: list = field(default_factory=list)         # (cycle, antenna) of DROPPED writes that readmit
    dropped_at: list = field(default_factory=list)       # (cycle, DROPPED) after every edge that changes it


class FrontEnd:
    """Cycle model of the sample input, pipeline, context file, engine and estimator."""

    def __init__(self, config, engine_cycles=6, estimator_cycles=12):
        self.config = config
        self.engine_cycles = engine_cycles
        self.estimator_cycles = estimator_cycles

    def run(self, words, extra_cycles=0, midrun=(), trace_antennas=None, gap_count_marks=()):
        """Run the stimulus words from the lock word on.

        Cycle 0 is the lock cycle: the cycle in which the first valid word with a tag
        below 8 is on the ports. midrun holds (cycle, address, data) register writes,
        applied at the edge that ends that cycle.
        """
        config = self.config
        start = None
        for position, word in enumerate(words):
            if (word >> 28) & 1 and ((word >> 24) & 0xF) < CONTEXT_COUNT:
                start = position
                break
        if start is None:
            raise ValueError("stimulus never locks the slot counter")
        words = words[start:]
        total_cycles = len(words) + extra_cycles
        stimulus_end = len(words)

        contexts = [Context(config) for _ in range(CONTEXT_COUNT)]
        pending_midrun = sorted(midrun)
        midrun_position = 0

        # slot counter
        counter = (words[0] >> 24) & 0xF
        slip_run = 0
        discard_count = gap_count = resync_count = 0
        last_entry = [-CONTEXT_COUNT] * CONTEXT_COUNT
        bubbles = []
        self.window_restart = [False] * CONTEXT_COUNT

        # stage registers: S0 result for S1, S1 results for S8
        s0_stage = None
        in_flight = deque()

        # engine
        engine_queue = deque()
        engine_job = None

        # estimator
        seen = [0] * CONTEXT_COUNT
        pointer = 0
        estimator_job = None

        dropped = 0
        overrun = [0] * CONTEXT_COUNT
        dumps, fifo_writes, engine_updates, weight_writes, drops, slots = [], [], [], [], [], []
        gap_count_at = {}
        held_estimates = []
        readmits = []
        dropped_at = []

        for cycle in range(total_cycles):
            edge_writes = []

            # S8: write-back, pending test, FIFO request, queue push
            if in_flight and in_flight[0]["s8"] == cycle:
                item = in_flight.popleft()
                antenna = item["antenna"]
                context = contexts[antenna]
                writeback = item["writeback"]
                dump = item["dump"]
                if dump is not None:
                    pending = item["dump_toggle"] != context.done_toggle
                    dump["queued"] = not pending
                    if pending:
                        overrun[antenna] = min(255, overrun[antenna] + 1)
                    else:
                        writeback["snapshot"] = dump["values"]
                        writeback["dump_toggle"] = item["dump_toggle"] ^ 1
                        edge_writes.append(("queue", antenna))
                    dumps.append(dump)
                    fifo_writes.append((cycle, antenna, dump["word"], item["s0"]))
                if item["drop"]:
                    edge_writes.append(("drop", antenna))
                edge_writes.append(("context", antenna, writeback))
                if trace_antennas is not None and antenna in trace_antennas:
                    item["record"].dump = dump
                    item["record"].fields = dict(writeback)

            # engine
            if engine_job is None and engine_queue:
                antenna = engine_queue.popleft()
                context = contexts[antenna]
                integs = (context.carrier_integ, context.subcarrier_integ, context.symbol_integ)
                freqs, new_integs, errors = engine_compute(context.snapshot, integs, config)
                engine_job = {
                    "start": cycle, "write": cycle + self.engine_cycles - 1, "antenna": antenna,
                    "freqs": freqs, "integs": new_integs, "errors": errors,
                    "done": context.dump_toggle,
                }
            if engine_job is not None and engine_job["write"] == cycle:
                edge_writes.append(("engine", engine_job))
                engine_updates.append(engine_job)
                engine_job = None

            # estimator
            if estimator_job is None:
                context = contexts[pointer]
                if context.moment_toggle != seen[pointer]:
                    seen[pointer] ^= 1
                    sum_abs, sum_sq = context.moment_snapshot
                    log2 = config.effective_mom_log2
                    weight = estimator_weight(sum_abs, sum_sq, log2, config.weight_shift)
                    mean = sum_abs >> log2
                    estimator_job = {
                        "start": cycle, "write": cycle + self.estimator_cycles - 1,
                        "antenna": pointer, "weight": weight, "mean": mean,
                        "variance": max(1, (sum_sq >> log2) - mean * mean),
                    }
                else:
                    pointer = (pointer + 1) % CONTEXT_COUNT
            if estimator_job is not None and estimator_job["write"] == cycle:
                # WEIGHT_HOLD as it stands in the write cycle: the estimate is used up either way
                if config.weight_hold:
                    held_estimates.append(estimator_job)
                else:
                    edge_writes.append(("weight", estimator_job))
                    weight_writes.append(estimator_job)
                estimator_job = None
                pointer = (pointer + 1) % CONTEXT_COUNT

            # S1: context read and the per-sample arithmetic
            if s0_stage is not None:
                t, antenna, accepted, sample_i, sample_q = s0_stage
                item = self._process(t, antenna, accepted, sample_i, sample_q, contexts[antenna])
                if trace_antennas is not None and antenna in trace_antennas:
                    item["record"] = SlotRecord(t, antenna, accepted, (sample_i, sample_q))
                    slots.append(item["record"])
                in_flight.append(item)
                s0_stage = None

            # S0: slot counter
            word = words[cycle] if cycle < stimulus_end else 0
            valid = (word >> 28) & 1
            tag = (word >> 24) & 0xF
            bubble = cycle - last_entry[counter] < LOOP_CYCLES
            accepted = bool(valid) and tag == counter and not bubble
            if valid and not accepted:
                discard_count = min(0xFFFF, discard_count + 1)
            if not accepted and not bubble:
                gap_count = min(0xFFFF, gap_count + 1)
            next_counter = (counter + 1) % CONTEXT_COUNT
            if valid and tag < CONTEXT_COUNT:
                if tag == counter:
                    slip_run = 0
                else:
                    slip_run += 1
                    if slip_run == 4:
                        next_counter = (tag + 1) % CONTEXT_COUNT
                        slip_run = 0
                        resync_count = min(0xFF, resync_count + 1)
            if accepted:
                sample_i = wrap_signed(word >> 12, 12)
                sample_q = wrap_signed(word, 12)
            else:
                sample_i = sample_q = 0
            if bubble:
                bubbles.append((cycle, counter))
            else:
                s0_stage = (cycle, counter, accepted, sample_i, sample_q)
                last_entry[counter] = cycle
            counter = next_counter

            # edge that ends the cycle
            drop_mask = 0
            for write in edge_writes:
                kind = write[0]
                if kind == "context":
                    context = contexts[write[1]]
                    for name, value in write[2].items():
                        setattr(context, name, value)
                elif kind == "queue":
                    engine_queue.append(write[1])
                elif kind == "engine":
                    job = write[1]
                    context = contexts[job["antenna"]]
                    (context.carrier_freq, context.subcarrier_freq,
                     context.symbol_freq) = job["freqs"]
                    (context.carrier_integ, context.subcarrier_integ,
                     context.symbol_integ) = job["integs"]
                    context.done_toggle = job["done"]
                elif kind == "weight":
                    contexts[write[1]["antenna"]].weight = write[1]["weight"]
                elif kind == "drop":
                    drop_mask |= 1 << write[1]
            readmit_mask = 0
            while midrun_position < len(pending_midrun) and pending_midrun[midrun_position][0] == cycle:
                _, address, data = pending_midrun[midrun_position]
                if address == REG_DROPPED:
                    readmit_mask |= data & 0xFF
                else:
                    config.apply_write(address, data)
                if address == REG_SHIFTS:
                    self.window_restart = [True] * CONTEXT_COUNT
                midrun_position += 1

            # DROPPED: a drop at the edge of a readmitting write wins, and the bit stays set
            changed = (dropped & ~readmit_mask) | drop_mask
            if changed != dropped:
                for antenna in range(CONTEXT_COUNT):
                    was, now = (dropped >> antenna) & 1, (changed >> antenna) & 1
                    if now and not was:
                        drops.append((cycle, antenna))
                    elif was and not now:
                        readmits.append((cycle, antenna))
                dropped = changed
                dropped_at.append((cycle, dropped))
            if cycle in gap_count_marks:
                gap_count_at[cycle] = gap_count

        return FrontEndResult(
            cycles=total_cycles, dumps=dumps, fifo_writes=fifo_writes,
            engine_updates=engine_updates, weight_writes=weight_writes, drops=drops,
            counters={"discard": discard_count, "gap": gap_count, "resync": resync_count},
            overrun=overrun, dropped=dropped, slots=slots, bubbles=bubbles,
            final_contexts=[c.fields() for c in contexts], gap_count_at=gap_count_at,
            held_estimates=held_estimates, readmits=readmits, dropped_at=dropped_at,
        )

    def _process(self, t, antenna, accepted, sample_i, sample_q, context):
        config = self.config

        # carrier mix
        mixed_i, mixed_q = mix(sample_i, sample_q, context.carrier_phase)
        carrier_phase = (context.carrier_phase + context.carrier_freq) & PHASE_MASK

        # subcarrier references
        phase = context.subcarrier_phase
        prompt_ref = -1 if phase >> 23 else 1
        early_ref = -1 if ((phase + QUARTER_SHIFT) & PHASE_MASK) >> 23 else 1
        late_ref = -1 if ((phase - QUARTER_SHIFT) & PHASE_MASK) >> 23 else 1
        subcarrier_phase = (phase + context.subcarrier_freq) & PHASE_MASK

        # arms
        prompt_i = wrap_signed(context.prompt_i + prompt_ref * mixed_i, 20)
        prompt_q = wrap_signed(context.prompt_q + prompt_ref * mixed_q, 20)
        early = wrap_signed(context.early + early_ref * mixed_i, 20)
        late = wrap_signed(context.late + late_ref * mixed_i, 20)
        transition = wrap_signed(context.transition + prompt_ref * mixed_i, 20)

        # symbol timing
        total = context.symbol_phase + context.symbol_freq
        dump_now = (total >> 24) & 1
        mid = not (context.symbol_phase >> 23) & 1 and (total >> 23) & 1 and not dump_now
        symbol_phase = total & PHASE_MASK

        transition_hold = context.transition_hold
        if mid:
            transition_hold = transition
            transition = 0

        writeback = {
            "carrier_phase": carrier_phase, "subcarrier_phase": subcarrier_phase,
            "symbol_phase": symbol_phase, "transition": transition,
            "transition_hold": transition_hold,
        }
        dump = None
        drop = False

        if dump_now:
            soft = saturate(round_shift(prompt_i, config.soft_shift), 10)
            index = (context.symbol_count + config.index_offset[antenna]) & 0xFFFF
            word = fifo_word(context.weight, index, soft)
            values = (prompt_i, prompt_q, early, late, transition_hold, context.previous_sign)
            dump = {
                "cycle": t, "antenna": antenna, "count": context.symbol_count, "index": index,
                "soft": soft, "weight": context.weight, "word": word, "values": values,
                "carrier_phase": context.carrier_phase,
                "subcarrier_phase": context.subcarrier_phase,
                "symbol_phase": symbol_phase,
            }
            writeback.update(prompt_i=0, prompt_q=0, early=0, late=0,
                             previous_sign=1 if prompt_i < 0 else 0,
                             symbol_count=(context.symbol_count + 1) & 0xFFFF)

            # moments
            if self.window_restart[antenna]:
                sum_abs = sum_sq = window_count = 0
            else:
                sum_abs, sum_sq, window_count = context.sum_abs, context.sum_sq, context.window_count
            sum_abs += abs(soft)
            sum_sq += soft * soft
            window_count += 1
            if window_count == 1 << config.effective_mom_log2:
                writeback["moment_snapshot"] = (sum_abs, sum_sq)
                writeback["moment_toggle"] = context.moment_toggle ^ 1
                sum_abs = sum_sq = window_count = 0
            writeback.update(sum_abs=sum_abs, sum_sq=sum_sq, window_count=window_count)
        else:
            writeback.update(prompt_i=prompt_i, prompt_q=prompt_q, early=early, late=late)
            if self.window_restart[antenna]:
                writeback.update(sum_abs=0, sum_sq=0, window_count=0)
        self.window_restart[antenna] = False

        # gap count and timeout
        if accepted:
            gap = 0
        else:
            gap = min(0xFFFF, context.gap_count + 1)
            if config.timeout and gap >= config.timeout:
                drop = True
        writeback["gap_count"] = gap

        return {
            "s0": t, "s8": t + 8, "antenna": antenna, "writeback": writeback, "dump": dump,
            "dump_toggle": context.dump_toggle, "drop": drop, "record": None,
        }


@dataclass
class BackEndTiming:
    """Back-end latencies that the specification leaves to the RTL, in cycles."""
    write_delay: int = 1     # S8 cycle to the FIFO write (filter decision)
    read_delay: int = 3      # FIFO write to the word's earliest head-valid cycle
    refill_delay: int = 2    # pop to the next head-valid cycle (at most 3)
    drop_delay: int = 1      # S8 cycle of the dropping slot to the antenna leaving the active set
    readmit_delay: int = 1   # cycle of the readmitting DROPPED write to the antenna's first active cycle


@dataclass
class BackEndResult:
    outputs: list        # (k, result, contributing antennas, S0 cycles of the words, cycle)
    late: int
    late_at: list        # cycle of every word dropped for its index or at a full FIFO
    lost: int
    read_index: int
    read_index_at: list  # (cycle, k) whenever k changes
    written: list        # per antenna, words accepted into the FIFO
    refused: list        # per antenna, (word, reason)
    waits: list          # (cycle, antennas) under pressure short of a majority, waiting only for empty FIFOs


def run_back_end(front, config, timing=BackEndTiming(), active_changes=()):
    """FIFOs, alignment and combiner with sym_ready held high (the buffer always has room).

    Results that change with the timing parameters are decided by back-end timing.
    """
    requests = deque(sorted(front.fifo_writes, key=lambda w: w[0]))
    leave = {}
    for cycle, antenna in front.drops:
        leave.setdefault(cycle + timing.drop_delay, []).append(antenna)
    for cycle, antenna in active_changes:
        leave.setdefault(cycle, []).append(antenna)
    join = {}
    for cycle, antenna in front.readmits:
        join.setdefault(cycle + timing.readmit_delay, []).append(antenna)

    active = [bool((config.ant_enable >> a) & 1) for a in range(CONTEXT_COUNT)]
    pending = [deque() for _ in range(CONTEXT_COUNT)]    # (write cycle, word, S0 cycle)
    stored = [deque() for _ in range(CONTEXT_COUNT)]     # (ready cycle, word, S0 cycle)
    head_free = [0] * CONTEXT_COUNT                      # earliest head-valid cycle after a pop
    last_written = [None] * CONTEXT_COUNT
    lagging = [False] * CONTEXT_COUNT
    far_ahead = [False] * CONTEXT_COUNT                  # last word FIFO_WORDS or more indices past k
    written = [[] for _ in range(CONTEXT_COUNT)]
    refused = [[] for _ in range(CONTEXT_COUNT)]
    restart = True
    pressure = most_pressure = False
    pressure_members = []
    k = 0
    late = lost = 0
    outputs = []
    read_index_at = []
    late_at = []
    waits = []

    def head_valid(antenna, cycle):
        queue = stored[antenna]
        return bool(queue) and max(queue[0][0], head_free[antenna]) <= cycle

    for cycle in range(front.cycles):
        # a readmitted antenna rejoins with an empty FIFO; a drop in the same cycle comes after it
        for antenna in join.get(cycle, ()):
            if (config.ant_enable >> antenna) & 1:
                active[antenna] = True
        for antenna in leave.get(cycle, ()):
            if active[antenna]:
                active[antenna] = False

        while requests and requests[0][0] <= cycle:
            s8, antenna, word, s0 = requests.popleft()
            pending[antenna].append((s8 + timing.write_delay, word, s0))

        # the alignment sees the lagging and far-ahead flags of the words before this cycle's arrivals
        lagging_seen = list(lagging)
        far_ahead_seen = list(far_ahead)

        # write side: a word arrives in its write cycle, written or dropped
        arriving = [False] * CONTEXT_COUNT
        dropped_now = [False] * CONTEXT_COUNT
        for antenna in range(CONTEXT_COUNT):
            queue = pending[antenna]
            while queue and queue[0][0] <= cycle:
                _, word, s0 = queue.popleft()
                index = (word >> 10) & 0xFFFF
                arriving[antenna] = True
                if not active[antenna]:
                    refused[antenna].append((word, "inactive"))
                    continue
                if restart:
                    k = index
                    restart = False
                    read_index_at.append((cycle, k))
                    behind = False
                    far_ahead[antenna] = False
                else:
                    behind = index_behind(index, k) or (
                        last_written[antenna] is not None
                        and (index_behind(index, last_written[antenna]) or index == last_written[antenna]))
                    far_ahead[antenna] = FIFO_WORDS <= ((index - k) & 0xFFFF) < 0x8000
                lagging[antenna] = behind
                if behind or len(stored[antenna]) >= FIFO_WORDS:
                    refused[antenna].append((word, "late" if behind else "full"))
                    dropped_now[antenna] = True
                    late = min(0xFFFF, late + 1)
                    late_at.append(cycle)
                    continue
                stored[antenna].append((cycle + timing.read_delay, word, s0))
                last_written[antenna] = index
                written[antenna].append(word)
            if not active[antenna]:
                stored[antenna].clear()
                pending[antenna].clear()
                last_written[antenna] = None
                lagging[antenna] = False
                far_ahead[antenna] = False

        members = [a for a in range(CONTEXT_COUNT) if active[a]]
        if not members:
            restart = True
            pressure = most_pressure = False
            continue

        # pressure for the next cycle: a steady FIFO full with its head at k before this cycle's pop, whose
        # antenna's last word lay less than FIFO_WORDS indices past k unless every steady FIFO is full, and
        # more than half of the steady FIFOs full wherever their heads are
        steady = [a for a in members if not lagging_seen[a]]
        full = [a for a in steady if len(stored[a]) + dropped_now[a] >= FIFO_LIMIT]
        every_full = len(full) == len(steady)
        full_at_k = any(head_valid(a, cycle) and ((stored[a][0][1] >> 10) & 0xFFFF) == k
                        for a in full if every_full or not far_ahead_seen[a])
        most_full = 2 * len(full) > len(steady)

        # alignment: an empty FIFO is ready under majority pressure, a lagging antenna's under any pressure;
        # a change of the active set cancels both
        under = pressure and pressure_members == members
        most_under = most_pressure and pressure_members == members
        empty = {a: not stored[a] and not arriving[a] for a in members}
        waiting = [a for a in members
                   if not head_valid(a, cycle) and not (empty[a] and (most_under or (under and lagging_seen[a])))]
        if under and not most_under and waiting and all(empty[a] for a in waiting):
            waits.append((cycle, tuple(waiting)))
        pressure, most_pressure, pressure_members = full_at_k, most_full, members
        if waiting:
            continue
        heads = [a for a in members if stored[a] and ((stored[a][0][1] >> 10) & 0xFFFF) == k]
        if heads:
            entries = [stored[a].popleft() for a in heads]
            for a in heads:
                head_free[a] = cycle + timing.refill_delay
            result = combine([entry[1] for entry in entries], config.comb_shift)
            outputs.append((k, result, tuple(heads), tuple(entry[2] for entry in entries), cycle))
        k = (k + 1) & 0xFFFF
        read_index_at.append((cycle, k))

    return BackEndResult(outputs=outputs, late=late, late_at=late_at, lost=lost, read_index=k,
                         read_index_at=read_index_at, written=written, refused=refused, waits=waits)
