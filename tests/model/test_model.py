"""Checks of the reference model against values worked by hand."""

import math

import pytest

from model.mikulov_model import (
    COS_TABLE, REG_CONTROL, REG_DROPPED, SIN_TABLE, BackEndTiming, Config, FrontEnd, FrontEndResult, combine,
    estimator_weight, fifo_word, index_behind, mix, round_shift, run_back_end, saturate,
)
from model.signal import sample_word


def idle_words(count):
    return [sample_word(0, 0, 0, 0)] * count


def slot_words(first_tag, samples, cycles):
    """Lock on antenna 0 and feed it samples; every other slot has smp_valid low."""
    words = []
    for cycle in range(cycles):
        antenna = cycle % 8
        m = cycle // 8
        if antenna == 0 and m < len(samples):
            words.append(sample_word(1, 0, *samples[m]))
        elif cycle == 0:
            words.append(sample_word(1, first_tag, 0, 0))
        else:
            words.append(sample_word(0, antenna, 0, 0))
    return words


# sin/cos table

def test_sincos_table_entries():
    assert COS_TABLE[0] == 511 and SIN_TABLE[0] == 0
    assert COS_TABLE[64] == 0 and SIN_TABLE[64] == 511
    assert COS_TABLE[128] == -511 and SIN_TABLE[192] == -511
    # 511 cos(pi/4) = 361.33
    assert COS_TABLE[32] == 361 and SIN_TABLE[32] == 361
    # 511 cos(2 pi / 256) = 510.85, 511 sin(2 pi / 256) = 12.54
    assert COS_TABLE[1] == 511 and SIN_TABLE[1] == 13
    # 511 sin(2 pi 3 / 256) = 37.59, 511 cos(2 pi 85 / 256) = -251.87
    assert SIN_TABLE[3] == 38 and COS_TABLE[85] == -252


def test_sincos_table_is_nearest_integer():
    for i in range(256):
        assert abs(COS_TABLE[i] - 511 * math.cos(2 * math.pi * i / 256)) <= 0.5
        assert abs(SIN_TABLE[i] - 511 * math.sin(2 * math.pi * i / 256)) <= 0.5
        for value in (511 * math.cos(2 * math.pi * i / 256), 511 * math.sin(2 * math.pi * i / 256)):
            assert abs(value - math.floor(value) - 0.5) > 1e-6


def test_mixer_by_hand():
    # phase index 32: cos = sin = 361; 340 * 361 = 122740 -> 240, -260 * 361 = -93860 -> -183
    assert mix(300, 40, 32 << 16) == (240, -183)
    # phase index 64: cos 0, sin 511; yI = rnd(40 * 511, 9) = 40, yQ = rnd(-300 * 511, 9) = -299
    assert mix(300, 40, 64 << 16) == (40, -299)
    # 2047 * 511 = 1046017 -> 2043 at phase 0; the sum at phase 32 (2887) saturates at 12 bits
    assert mix(2047, 0, 0) == (2043, 0)
    assert mix(2047, 2047, 32 << 16) == (2047, 0)


# number formats

def test_round_shift_and_saturate():
    assert round_shift(2392, 4) == 150
    assert round_shift(-9, 4) == -1
    assert round_shift(-8, 4) == 0
    assert round_shift(7, 0) == 7
    assert saturate(600, 10) == 511 and saturate(-600, 10) == -512


def test_serial_compare():
    assert index_behind(0xFFFF, 0x0000)
    assert not index_behind(0x0000, 0xFFFF)
    assert index_behind(0x8000, 0x0000)
    assert not index_behind(0x7FFF, 0x0000)
    assert not index_behind(0x1234, 0x1234)
    assert index_behind(0x0005, 0x0006)


# slot counter

def run_tags(tags, first_tag):
    words = [sample_word(1, tag, 0, 0) for tag in tags] + idle_words(16)
    return FrontEnd(Config()).run(words, trace_antennas=set(range(8)))


def test_resynchronization_example():
    # tags 2, 3, 3, 4, 5, 6, 7, 0, 1 with the counter at 2 for the first
    tags = [2, 3, 3, 4, 5, 6, 7, 0, 1, 2, 3, 4, 5, 6, 7]
    front = run_tags(tags, 2)
    slots = {record.cycle: record for record in front.slots}
    accepted = [cycle for cycle in range(len(tags)) if cycle in slots and slots[cycle].accepted]
    assert accepted == [0, 1, 7, 8, 9, 10, 11, 12, 13, 14]
    assert [slots[c].antenna for c in (2, 3, 4, 5)] == [4, 5, 6, 7]
    assert front.bubbles == [(6, 7)]
    assert 6 not in slots
    assert front.counters["discard"] == 5
    assert front.counters["resync"] == 1
    # gaps in slots 4 to 7 of that round, then the idle cycles after the stimulus
    assert front.gap_count_at == {} and front.counters["gap"] == 4 + 16


def test_resynchronization_ahead_makes_a_round_of_bubbles():
    # antenna 5's word is missing: tags 0..4, 6, 7, 0, 1, 2, ...
    tags = [0, 1, 2, 3, 4, 6, 7, 0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 2, 3, 4, 5, 6, 7]
    front = run_tags(tags, 0)
    assert front.counters["resync"] == 1
    # the fourth mismatch (tag 1 at counter 0, cycle 8) loads 2; antennas 2 to 7 and 0 then come
    # back seven cycles after their previous slot
    assert front.bubbles == [(9, 2), (10, 3), (11, 4), (12, 5), (13, 6), (14, 7), (15, 0)]
    assert front.counters["discard"] == 4 + 7


# one dump by hand

def hand_config():
    config = Config()
    config.carrier_nominal = 0
    config.loop_gains = 0xFFFF42
    config.index_offset = [-3, 0, 0, 0, 0, 0, 0, 0]
    config.mom_log2 = 1
    return config


def hand_samples():
    # subcarrier-shaped symbols of amplitude 300 and 200, quadrature 40
    first = [(300, 40)] * 4 + [(-300, -40)] * 4
    second = [(200, 40)] * 4 + [(-200, -40)] * 4
    return first + second + [(0, 0)] * 8


def test_dump_arithmetic_by_hand():
    config = hand_config()
    front = FrontEnd(config).run(slot_words(0, hand_samples(), 400), trace_antennas={0})
    dumps = [d for d in front.dumps if d["antenna"] == 0]

    # yI = rnd(300 * 511, 9) = 299 and -299; yQ = 40 and -40 (carrier phase 0)
    # arms over samples 0..7 with rp = + + + + - - - -, re = + + + - - - - +, rl = - + + + + - - -
    prompt_i, prompt_q, early, late, hold, previous = dumps[0]["values"]
    assert (prompt_i, prompt_q, early, late, hold, previous) == (2392, 320, 1196, 1196, 1196, 0)
    assert dumps[0]["cycle"] == 56
    assert dumps[0]["soft"] == 150
    assert dumps[0]["index"] == 0xFFFD
    assert dumps[0]["word"] == 0x43FFF496

    # second symbol: yI = 200 and -200, soft = rnd(1600, 4) = 100
    assert dumps[1]["cycle"] == 120
    assert dumps[1]["values"][0] == 1600 and dumps[1]["soft"] == 100


def test_engine_update_timing_and_values():
    config = hand_config()
    front = FrontEnd(config).run(slot_words(0, hand_samples(), 400), trace_antennas={0})
    update = [u for u in front.engine_updates if u["antenna"] == 0][0]

    # write-back at the end of cycle 64, pop in 65, write at the end of 70
    assert update["start"] == 65 and update["write"] == 70
    # e = sp * PQ = 320; integ = 320 >>> 4 = 20; freq = 0 + 20 + (320 >>> 2) = 100
    assert update["errors"] == (320, 0, 0)
    assert update["freqs"][0] == 100
    assert update["integs"][0] == 20

    # the slot read in cycle 65 still has freq 0, the one read in 73 has 100
    phases = {record.cycle: record.fields["carrier_phase"] for record in front.slots if record.fields}
    assert phases[64] == 0
    assert phases[72] == 100
    assert phases[80] == 200


def test_estimator_weight_worked_number():
    # softs 150 and 100 in a window of 2: mean 125, msq 16250, var 625, 32000 // 625 = 51
    assert estimator_weight(250, 32500, 1, 8) == 51
    # 16 x 150 and 16 x -120: mean 135, var 225; 2160 // 225 = 9, and 34560 // 225 clamps to 63
    assert estimator_weight(4320, 590400, 5, 4) == 9
    assert estimator_weight(4320, 590400, 5, 8) == 63
    # equal softs: variance 0 counts as 1
    assert estimator_weight(32 * 3, 32 * 9, 5, 2) == 12
    assert estimator_weight(0, 0, 5, 8) == 0


def test_estimator_timing_by_hand():
    config = hand_config()
    front = FrontEnd(config).run(slot_words(0, hand_samples(), 400), trace_antennas={0})
    job = [j for j in front.weight_writes if j["antenna"] == 0][0]
    # the second dump's write-back (end of 128) flips the moment toggle; the pointer, at 0 in
    # the lock cycle, is back at antenna 0 in cycle 136, and the weight is written at the end of 147
    assert job["start"] == 136 and job["write"] == 147
    assert job["weight"] == 51
    dumps = [d for d in front.dumps if d["antenna"] == 0]
    assert dumps[2]["cycle"] == 184 and dumps[2]["weight"] == 51
    assert dumps[1]["weight"] == 16


# WEIGHT_HOLD (release 1.4)

def hold_front(hold=0, midrun=()):
    config = hand_config()
    config.weight_hold = hold
    return FrontEnd(config).run(slot_words(0, hand_samples(), 400), midrun=midrun, trace_antennas={0})


def antenna_0_writes(front):
    return [(job["write"], job["weight"]) for job in front.weight_writes if job["antenna"] == 0]


def test_control_word_carries_weight_hold():
    config = Config()
    config.apply_write(REG_CONTROL, 0x0000A503)
    assert (config.run, config.weight_hold, config.ant_enable) == (1, 1, 0xA5)
    assert config.control_word == 0x0000A503
    config.apply_write(REG_CONTROL, 0x0000FF01)
    assert config.weight_hold == 0 and Config().control_word == 0x0000FF01


def test_held_estimate_writes_nothing():
    free = hold_front()
    held = hold_front(hold=1)
    # the estimate that writes 51 at the end of 147 runs its twelve cycles and is dropped
    assert antenna_0_writes(free)[0] == (147, 51)
    assert antenna_0_writes(held) == []
    job = [j for j in held.held_estimates if j["antenna"] == 0][0]
    assert (job["start"], job["write"], job["weight"]) == (136, 147, 51)
    # the third symbol takes the weight that stood at its read: 51 free, 16 held
    assert [d["weight"] for d in free.dumps if d["antenna"] == 0][2] == 51
    third = [d for d in held.dumps if d["antenna"] == 0][2]
    assert third["weight"] == 16 and third["word"] >> 26 == 16
    # the pipeline and the estimator's timing do not see the hold
    assert [d["values"] for d in held.dumps] == [d["values"] for d in free.dumps]
    assert [j["start"] for j in held.held_estimates] == [j["start"] for j in free.weight_writes]


def test_hold_acts_at_the_write_edge():
    # a CONTROL write applies at the edge that ends its cycle; the estimate writes at the end of 147
    def writes_147(hold, landing, control):
        return (147, 51) in antenna_0_writes(hold_front(hold, [(landing, REG_CONTROL, control)]))

    assert not writes_147(0, 146, 0xFF03)
    assert writes_147(0, 147, 0xFF03)
    assert writes_147(1, 146, 0xFF01)
    assert not writes_147(1, 147, 0xFF01)


def test_release_does_not_replay_held_estimates():
    free = hold_front()
    released = hold_front(hold=1, midrun=[(160, REG_CONTROL, 0xFF01)])
    # after the release the weight stays 16 until the next estimate, which writes what it would free
    assert antenna_0_writes(released) == [w for w in antenna_0_writes(free) if w[0] > 160]
    assert all(write > 160 + 12 for write, _ in antenna_0_writes(released))


# engine queue and overruns

def burst_front(engine_cycles, cycles=3000):
    config = Config()
    words = [sample_word(1, 0, 0, 0)] + idle_words(cycles)
    return FrontEnd(config, engine_cycles=engine_cycles).run(words)


def test_burst_of_eight_is_done_41_cycles_after_write_back():
    front = burst_front(6)
    updates = [u for u in front.engine_updates if u["write"] < 120]
    assert [u["antenna"] for u in updates] == list(range(8))
    # antenna 7 dumps in S0 cycle 63, writes back at the end of 71 and is done at the end of 112
    assert updates[7]["write"] - 71 == 41
    assert front.overrun == [0] * 8


def test_overrun_count_with_slowed_engine():
    assert burst_front(8).overrun == [0] * 8
    front = burst_front(9)
    # antenna 7 is popped in 65 + 7 * 9 = 128 and done at the end of 136, after its next
    # dump's pending test in cycle 135
    queued = [(d["antenna"], d["count"], d["queued"]) for d in front.dumps if d["cycle"] < 130]
    assert (7, 1, False) in queued
    assert all(q for a, c, q in queued if (a, c) != (7, 1))
    assert front.overrun[7] > 0


# back end

def synthetic_front(writes, cycles=200):
    return FrontEndResult(cycles=cycles, dumps=[], fifo_writes=writes, engine_updates=[],
                          weight_writes=[], drops=[], counters={}, overrun=[0] * 8, dropped=0,
                          slots=[], bubbles=[], final_contexts=[], gap_count_at={})


def test_alignment_restart_late_words_and_combiner():
    config = Config()
    config.ant_enable = 0x03
    config.comb_shift = 2
    writes = [
        (10, 0, fifo_word(20, 0xFFFE, 100), 2),    # loads k = 0xFFFE
        (11, 1, fifo_word(10, 0xFFFD, -7), 3),     # behind k: late
        (20, 1, fifo_word(10, 0xFFFE, -50), 12),
        (30, 0, fifo_word(20, 0xFFFF, 30), 22),
        (31, 1, fifo_word(63, 0x0000, 511), 23),   # antenna 1 skips 0xFFFF
        (40, 0, fifo_word(63, 0x0000, 511), 32),
    ]
    for timing in (BackEndTiming(0, 2, 1, 0), BackEndTiming(3, 8, 3, 4)):
        result = run_back_end(synthetic_front(writes), config, timing)
        values = [(k, v, heads) for k, v, heads, _, _ in result.outputs]
        # (20 * 100 + 10 * -50 + 2) >> 2 = 375; 600 / 4 = 150; 2 * 63 * 511 / 4 rounds to 16097
        assert values == [(0xFFFE, 375, (0, 1)), (0xFFFF, 150, (0,)), (0x0000, 16097, (0, 1))]
        assert result.late == 1
        assert result.read_index == 1


def test_combiner_saturates():
    assert combine([fifo_word(63, 0, 511)] * 8, 0) == 32767
    assert combine([fifo_word(63, 0, -512)] * 8, 0) == -32768


def test_full_fifo_drops_and_brings_no_pressure_with_its_head_past_k():
    config = Config()
    config.ant_enable = 0x03
    config.comb_shift = 0
    # antenna 0 loads k = 0 and then stops; antenna 1 runs ahead from index 5, a word every 4 cycles
    writes = [(10, 0, fifo_word(1, 0, 1), 2), (12, 1, fifo_word(1, 0, 2), 4)]
    writes += [(20 + 4 * n, 1, fifo_word(1, 5 + n, 3), 12 + 4 * n) for n in range(300)]
    for timing in (BackEndTiming(0, 2, 1, 0, 0), BackEndTiming(3, 8, 3, 4, 3)):
        result = run_back_end(synthetic_front(writes, 1400), config, timing)
        # FIFO 1 stops at 256 words (indices 5 to 260), and the 44 after them are dropped and counted
        assert [word >> 10 & 0xFFFF for word in result.written[1]] == [0] + list(range(5, 261))
        assert [reason for _, reason in result.refused[1]] == ["full"] * 44
        assert result.late == 44
        # its head is past k, so k waits for antenna 0
        assert [(k, heads) for k, _, heads, _, _ in result.outputs] == [(0, (0, 1))]
        assert result.read_index == 1


def test_only_a_lagging_antenna_is_left_out_under_pressure():
    config = Config()
    config.ant_enable = 0x03
    config.comb_shift = 0
    # antenna 0 delivers indices 0 to 300, antenna 1 index 0, then a repeat of it in 1100 and index 40 in 1300
    writes = [(10, 1, fifo_word(1, 0, 2), 2), (12, 0, fifo_word(1, 0, 1), 4)]
    writes += [(20 + 4 * n, 0, fifo_word(1, 1 + n, 1), 12 + 4 * n) for n in range(300)]
    writes += [(1100, 1, fifo_word(1, 0, 2), 1092), (1300, 1, fifo_word(1, 40, 2), 1292)]
    writes.sort()
    for timing in (BackEndTiming(0, 2, 1, 0, 0), BackEndTiming(1, 3, 2, 1, 1), BackEndTiming(3, 8, 3, 4, 3)):
        result = run_back_end(synthetic_front(writes, 1500), config, timing)
        outputs = [(k, heads, cycle) for k, _, heads, _, cycle in result.outputs]
        # FIFO 0 holds 255 words with its head at k from about cycle 1040, but antenna 1 does not lag
        assert outputs[0][:2] == (0, (0, 1)) and outputs[1][2] > 1100
        # its repeated word lags it, and k goes on without it up to its next word
        assert [(k, heads) for k, heads, _ in outputs[1:]] == [(k, (0,)) for k in range(1, 40)] + [(40, (0, 1))]
        assert result.refused[1] == [(fifo_word(1, 0, 2), "late")]


# timeout, drop and readmission

def silent_front(hold=0, midrun=(), timeout=16, cycles=800):
    """Antenna 0 delivers the hand samples (three symbols) and then falls silent."""
    config = hand_config()
    config.timeout = timeout
    config.weight_hold = hold
    return FrontEnd(config).run(slot_words(0, hand_samples()[:16], cycles), midrun=midrun, trace_antennas={0})


def antenna_0_gaps(front):
    return {record.cycle: record.fields["gap_count"] for record in front.slots if record.fields}


def test_timeout_drops_in_the_slot_that_reaches_it():
    front = silent_front()
    gaps = antenna_0_gaps(front)
    # sample 15 is accepted in cycle 120; the gap count reaches 16 in the slot of cycle 248, whose S8 is 256
    assert gaps[120] == 0 and gaps[128] == 1 and gaps[248] == 16
    assert [cycle for cycle, antenna in front.drops if antenna == 0] == [256]
    assert min(cycle for cycle, value in front.dropped_at if value & 1) == 256
    # the gap count goes on while dropped, and saturates
    assert gaps[648] == 66
    assert silent_front(timeout=0).drops == []


def test_readmission_while_silent_drops_again_in_the_next_slot():
    # written at the end of cycle 300: active from 301, dropped again at the S8 edge of the slot of 296
    front = silent_front(midrun=[(300, REG_DROPPED, 0x01)])
    assert (300, 0) in front.readmits
    assert [cycle for cycle, antenna in front.drops if antenna == 0] == [256, 304]
    assert [(cycle, value & 1) for cycle, value in front.dropped_at if cycle >= 256][:3] == [(256, 1), (300, 0),
                                                                                           (304, 1)]
    # the write leaves the other bits and the gap count alone
    assert antenna_0_gaps(front) == antenna_0_gaps(silent_front())


def test_drop_at_the_edge_of_a_readmission_wins():
    # the slot of cycle 296 drops at the end of 304: a readmission at that edge leaves the bit set
    front = silent_front(midrun=[(300, REG_DROPPED, 0x01), (304, REG_DROPPED, 0x01)])
    assert [cycle for cycle, antenna in front.readmits if antenna == 0] == [300]
    assert [cycle for cycle, antenna in front.drops if antenna == 0] == [256, 304]
    later = silent_front(midrun=[(300, REG_DROPPED, 0x01), (305, REG_DROPPED, 0x01)])
    assert [cycle for cycle, antenna in later.readmits if antenna == 0] == [300, 305]
    assert [cycle for cycle, antenna in later.drops if antenna == 0] == [256, 304, 312]


def test_dropped_antenna_keeps_its_weight_under_the_hold():
    free = silent_front()
    # with the weights free, a window of zero soft symbols writes 0
    writes = antenna_0_writes(free)
    assert writes[0] == (147, 51) and writes[-1][1] == 0
    zero = next(write for write, weight in writes if weight == 0)
    assert zero > 256
    # held from before the first estimate: no write at all, and the dumps after the readmission carry 16
    held = silent_front(hold=1, midrun=[(600, REG_DROPPED, 0x01)])
    assert antenna_0_writes(held) == []
    assert [d["weight"] for d in held.dumps if d["antenna"] == 0 and d["cycle"] > 600] == [16] * 3
    # neither the drop nor the readmission writes the weight
    readmitted = silent_front(midrun=[(600, REG_DROPPED, 0x01)])
    assert antenna_0_writes(readmitted) == writes


def readmit_front(writes, drops, readmits, cycles=300):
    front = synthetic_front(writes, cycles)
    front.drops = drops
    front.readmits = readmits
    return front


def test_readmitted_antenna_rejoins_with_an_empty_fifo():
    config = Config()
    config.ant_enable = 0x03
    config.comb_shift = 0
    writes = [
        (10, 0, fifo_word(1, 0x0010, 5), 2),       # loads k = 0x0010
        (12, 1, fifo_word(1, 0x0010, 7), 4),
        (40, 0, fifo_word(1, 0x0011, 5), 32),
        (42, 1, fifo_word(1, 0x0011, 7), 34),
        (70, 0, fifo_word(1, 0x0012, 5), 62),      # antenna 1 drops in 60: its word of 0x0012 is refused
        (72, 1, fifo_word(1, 0x0012, 7), 64),
        (100, 0, fifo_word(1, 0x0013, 5), 92),
        (130, 0, fifo_word(1, 0x0014, 5), 122),
        (132, 1, fifo_word(1, 0x0014, 7), 124),    # readmitted in 120: joins at 0x0014
        (160, 0, fifo_word(1, 0x0015, 5), 152),
        (162, 1, fifo_word(1, 0x0015, 7), 154),
    ]
    for timing in (BackEndTiming(0, 2, 1, 0, 0), BackEndTiming(3, 8, 3, 4, 3)):
        result = run_back_end(readmit_front(writes, [(56, 1)], [(120, 1)]), config, timing)
        values = [(k, v, heads) for k, v, heads, _, _ in result.outputs]
        assert values == [(0x10, 12, (0, 1)), (0x11, 12, (0, 1)), (0x12, 5, (0,)), (0x13, 5, (0,)),
                          (0x14, 12, (0, 1)), (0x15, 12, (0, 1))]
        assert [word >> 10 & 0xFFFF for word in result.written[1]] == [0x10, 0x11, 0x14, 0x15]
        assert result.late == 0
    # without the readmission antenna 1 stays out
    result = run_back_end(readmit_front(writes, [(56, 1)], []), config, BackEndTiming())
    assert [heads for _, _, heads, _, _ in result.outputs][-2:] == [(0,), (0,)]
