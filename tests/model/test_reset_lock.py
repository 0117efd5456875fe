"""Lock of every loop from reset, with LOOP_GAINS and SHIFTS left at their reset values."""

import numpy as np
import pytest

from model.gen_cases import make_config, workload_set
from model.lock import (
    LOCK_LIMIT, LOOPS, RELEASE_1_0_LOOP_GAINS, RELEASE_1_0_SHIFTS, RESET_LOOP_GAINS, RESET_SHIFTS,
    WINDOW, lock_symbol, lock_times, reset_config, simulate_reset,
)


def late_loops(rows):
    return [(row["antenna"], loop, row[loop]) for row in rows for loop in LOOPS
            if row[loop] is None or row[loop] > LOCK_LIMIT]


@pytest.fixture(scope="module")
def reset_rows():
    return lock_times(RESET_LOOP_GAINS, RESET_SHIFTS)


@pytest.fixture(scope="module")
def release_rows():
    return lock_times(RELEASE_1_0_LOOP_GAINS, RELEASE_1_0_SHIFTS)


def test_reset_values_lock_every_loop(reset_rows):
    assert len(reset_rows) == 8
    for row in reset_rows:
        assert row["symbols"] > 4000, row["antenna"]
    assert late_loops(reset_rows) == []


def test_release_1_0_values_leave_loops_unlocked(release_rows):
    late = late_loops(release_rows)
    assert {antenna for antenna, _, _ in late} == set(range(8))


def test_only_the_two_registers_differ_from_the_workload():
    case = workload_set()
    assert reset_config(case, case.loop_gains, 0x09050304) == make_config(case)
    assert reset_config(case, RESET_LOOP_GAINS, RESET_SHIFTS) != make_config(case)


def test_shifts_reach_no_loop():
    cycles = 40000
    runs = [simulate_reset(RESET_LOOP_GAINS, shifts, cycles)[3] for shifts in (RESET_SHIFTS, 0x09050304)]
    updates = [[(job["antenna"], job["freqs"], job["integs"]) for job in front.engine_updates] for front in runs]
    words = [[dump["word"] for dump in front.dumps] for front in runs]
    assert len(updates[0]) > 4000
    assert updates[0] == updates[1]
    assert words[0] != words[1]


def test_lock_symbol_definition():
    settled = np.concatenate([np.full(100, 2.0), np.zeros(400)])
    assert lock_symbol(settled, 1.0) == 100 + WINDOW // 2 - 1
    drifting = np.concatenate([np.zeros(300), np.linspace(0.0, 3.0, 200)])
    assert lock_symbol(drifting, 1.0) is None
    assert lock_symbol(np.zeros(WINDOW - 1), 1.0) is None
    assert lock_symbol(np.zeros(500), 1.0) == WINDOW - 1
