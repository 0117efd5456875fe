"""Loop lock on the workload and reproducibility of the generated test cases."""

import filecmp
import os

import pytest

import model.gen_cases as gen_cases

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


@pytest.fixture(scope="module")
def workload():
    case = gen_cases.workload_set()
    case.cycles = gen_cases.settle_length(case)
    config, signals, data, words, front = gen_cases.simulate(case)
    return case, config, signals, data, words, front


def test_workload_loops_lock(workload):
    case, config, signals, data, words, front = workload
    rows = gen_cases.measure_lock(case, signals, data, front, len(words))
    for row in rows:
        assert row["symbols"] > 800
        assert row["ser"] < 0.06, row
        assert row["timing_rms"] < 0.55, row
        assert row["carrier_rms"] < 0.25, row
        assert abs(row["carrier_mean"]) < 0.15, row


def test_workload_stream_and_engine_load(workload):
    case, config, signals, data, words, front = workload
    results, stream, agreed = gen_cases.back_end_outputs(front, config, len(words))
    assert agreed
    assert len(stream) >= 1100
    errors, count = gen_cases.combined_symbol_errors(stream, data, case.settle)
    assert count > 800 and errors == 0
    full, shortest = gen_cases.bursts(front)
    assert full and shortest == 56
    assert front.overrun == [0] * 8


def test_cases_regenerate_identically(tmp_path, monkeypatch):
    monkeypatch.chdir(ROOT)
    monkeypatch.setattr(gen_cases, "CASES_ROOT", str(tmp_path))
    for generate in gen_cases.GENERATORS.values():
        generate()
    committed = os.path.join(ROOT, "tests", "cases")
    names = sorted(os.listdir(tmp_path))
    assert names == sorted(gen_cases.GENERATORS)
    for name in names:
        files = sorted(os.listdir(tmp_path / name))
        assert files == sorted(os.listdir(os.path.join(committed, name)))
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / name, os.path.join(committed, name),
                                                   files, shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)


@pytest.fixture(scope="module")
def ahead():
    return gen_cases.ahead_simulation()


def test_ahead_set_waits_for_the_aligned_antennas(ahead):
    case, writes, turns, (config, signals, data, words, front) = ahead
    results, stream, agreed = gen_cases.back_end_outputs(front, config, len(words))
    # every back-end timing gives one stream, so expected.memh lists it whole
    assert agreed
    held = {}
    for dump in front.dumps:
        if dump["cycle"] < len(words):
            held.setdefault(dump["index"], set()).add(dump["antenna"])
    for result in results:
        # under a lead's pressure the alignment waits for every antenna that does not lag
        assert len({cycle // 64 for cycle, antennas in result.waits}) >= 50
        assert {antenna for cycle, antennas in result.waits for antenna in antennas} == set(range(8))
        # so every result holds every word delivered for its index, and only repeated indices are dropped
        assert all(len(heads) == len(held[k]) for k, value, heads, cycles, _ in result.outputs
                   if max(cycles) < len(words))
        for antenna in range(8):
            stored = {word >> 10 & 0xFFFF for word in result.written[antenna]}
            assert all(word >> 10 & 0xFFFF in stored for word, reason in result.refused[antenna] if reason == "late")
            assert {reason for word, reason in result.refused[antenna]} <= {"late", "inactive"}
        # the bench reads LATE_COUNT just after the stimulus; it must stand still by then
        assert max(result.late_at) < len(words) - 64 * 16


def test_ahead_set_waits_only_under_the_lead(ahead):
    case, writes, turns, _ = ahead
    # the same signals without the midrun writes: no FIFO fills, so the array is never under pressure
    config, signals, data, words, front = gen_cases.simulate(case)
    results = gen_cases.back_end_outputs(front, config, len(words))[0]
    assert all(result.waits == [] for result in results)


def test_ahead_set_gives_every_fifo_its_turn(ahead):
    case, writes, turns, (config, signals, data, words, front) = ahead
    assert sorted(turns) == list(range(8))
    assert {lead for lead, first, end in turns.values()} == set(gen_cases.AHEAD_LEADS)
    # in its turn each FIFO's word arrives five cycles after its partner's with the lead's word between
    placed = gen_cases.ahead_placements(front, turns)
    assert min(placed.values()) >= 3, placed


def test_ahead_placements_need_the_lead(ahead):
    case, writes, turns, _ = ahead
    # the same signals without the midrun writes: no antenna runs ahead, so nothing is placed
    config, signals, data, words, front = gen_cases.simulate(case)
    assert set(gen_cases.ahead_placements(front, turns).values()) == {0}


@pytest.fixture(scope="module")
def full_fifo():
    return gen_cases.full_fifo_simulation()


def test_full_fifo_set_drops_at_256_words(full_fifo):
    case, writes, (config, signals, data, words, front) = full_fifo
    leader, lead = gen_cases.LEADER, gen_cases.FULL_FIFO_LEAD
    results, stream, agreed = gen_cases.back_end_outputs(front, config, len(words))
    assert agreed
    # the first index after the raise, and the stream with no index left out
    first = min(dump["index"] for dump in front.dumps if dump["antenna"] == leader and dump["index"] >= lead)
    assert [k for k, value in stream] == list(range(len(stream)))
    for result in results:
        # 256 words from the raise are written, the next are dropped, and they join once k reaches them
        written = [word >> 10 & 0xFFFF for word in result.written[leader] if word >> 10 & 0xFFFF >= first]
        assert written[:256] == list(range(first, first + 256))
        assert [k for k, value, heads, cycles, _ in result.outputs if leader in heads and k >= first][:256] == written[:256]
        dropped = [word >> 10 & 0xFFFF for word, reason in result.refused[leader]]
        assert {reason for word, reason in result.refused[leader]} == {"full"} and len(dropped) > 500
        assert dropped[0] == first + 256


@pytest.fixture(scope="module")
def far_ahead():
    return gen_cases.far_ahead_simulation()


def test_far_ahead_set_goes_on_without_an_outage(far_ahead):
    case, writes, (config, signals, data, words, front) = far_ahead
    leader = gen_cases.LEADER
    results, stream, agreed = gen_cases.back_end_outputs(front, config, len(words))
    assert agreed
    assert [k for k, value in stream] == list(range(len(stream)))
    for result in results:
        inside = [output for output in result.outputs if max(output[3]) < len(words)]
        # a result at least every second symbol period, the write back included
        assert max(later[4] - earlier[4] for earlier, later in zip(inside, inside[1:])) <= 128
        # the lead fills the FIFO and words are dropped at 256; after the write back, repeats are dropped
        reasons = [reason for word, reason in result.refused[leader]]
        assert reasons.count("full") >= 20 and reasons.count("late") >= 250
        # every drop at the full FIFO comes before the repeats
        assert reasons == sorted(reasons)
        # antenna 7 joins again after its repeats
        assert all(leader in heads for k, value, heads, cycles, cycle in inside[-40:])
