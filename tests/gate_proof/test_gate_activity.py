"""The gate activity table reads every counter of a bench run and refuses a run that lacks one."""

import os
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "gate_proof")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import gate_activity  # noqa: E402


def read(name):
    with open(os.path.join(CASES, name)) as handle:
        return handle.read()


def test_tags_run_counts():
    row = gate_activity.summary("tags", "pass", read("activity_tags.log"))
    assert row["cycles"] == 22416
    assert [row[f"{stage} open"] for stage in gate_activity.STAGES] == [970, 970, 970, 970, 1598, 971]
    assert row["gap changes"] == 343
    assert row["mom changes"] == 1
    assert row["srams"] == 10
    assert row["port a open"] == 0
    assert row["port b open"] == 2796


def test_run_without_a_gate_counter_is_refused():
    with pytest.raises(ValueError, match="no counter for .*u_gate_activity.s6"):
        gate_activity.summary("tags", "pass", read("activity_no_s6_gate.log"))


def test_run_without_counters_is_refused():
    with pytest.raises(ValueError, match="found 0"):
        gate_activity.summary("tags", "pass", "BENCH PASS\n")
