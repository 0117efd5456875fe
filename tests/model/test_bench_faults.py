"""Each bench run fails on RTL with the fault that its set or sequence is built to show."""

import os
import shutil
import subprocess

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FAULTS = os.path.join(ROOT, "tests", "cases", "bench_faults")


def bench_with_fault(tmp_path, patch_name, run):
    shutil.copytree(os.path.join(ROOT, "rtl"), tmp_path / "rtl")
    with open(os.path.join(FAULTS, patch_name)) as patch:
        applied = subprocess.run(["patch", "-p1", "-d", str(tmp_path)], stdin=patch, capture_output=True, text=True)
    assert applied.returncode == 0, applied.stdout + applied.stderr
    runs = tmp_path / "runs.txt"
    runs.write_text(run + "\n")
    sources = " ".join(sorted(str(path) for path in (tmp_path / "rtl").glob("*.sv")))
    result = subprocess.run(["make", "--no-print-directory", "bench", f"BENCH_DIR={tmp_path / 'bench'}",
                             f"BENCH_RUNS={runs}", f"RTL={sources}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=1800)
    log = tmp_path / "bench" / "runs" / "01.log"
    return result.returncode, result.stdout + result.stderr, log.read_text() if log.exists() else ""


@pytest.mark.parametrize("patch_name, run, first_error", [
    # the negative clamp starts at -2044, so mixer sums of -2047 to -2045 come out as -2048
    ("mixer_clamp.patch", "+test=grid", "expected"),
    # antenna 2 reads bit 5 of its transition hold inverted
    ("hold_bit.patch", "+test=short", "expected"),
    # combined sums below -32768 wrap instead of saturating (clamp set, second in the short run)
    ("negative_clamp.patch", "+test=short", "expected 8000"),
    # FIFO 0 takes a repeated index; the RTL's head-order assertion is taken out, so only the
    # bench's own checks can see it
    ("repeat_filter.patch", "+test=short", "expected"),
    # a write to LOST_COUNT leaves it standing
    ("lost_clear.patch", "+test=stall", "LOST_COUNT after a write"),
    # the register domain never flags that it is going down
    ("register_flag.patch", "+test=reg_reset", "was performed"),
    # the alignment still acts in the first cycle of BIST
    ("bist_entry.patch", "+test=bist_full", "READ_INDEX moved"),
])
def test_run_fails_on_fault(tmp_path, patch_name, run, first_error):
    status, output, log = bench_with_fault(tmp_path, patch_name, run)
    assert status != 0, output
    assert f"FAIL  {run}" in output, output
    assert "1 runs, 1 failed" in output
    assert "BENCH FAIL" in log and "BENCH PASS" not in log
    assert first_error in log.split("BENCH ERROR", 1)[1].splitlines()[0], log


@pytest.mark.parametrize("patch_name, run, messages", [
    # the FIFO counts as empty under pressure while its first word is in the filter (the sign-off
    # mutant of fifo_bank's arrival term, which seed 2 puts in FIFO 3); in that FIFO's turn of the
    # ahead set k passes the word, which then stays in the FIFO for good
    ("arrival_filter_fifo0.patch", "+test=lag", ["the results stop at index", "are in no result, but LATE_COUNT"]),
    ("arrival_filter_fifo3.patch", "+test=lag", ["the results stop at index", "are in no result, but LATE_COUNT"]),
    ("arrival_filter_fifo7.patch", "+test=lag", ["the results stop at index", "are in no result, but LATE_COUNT"]),
    # a result labelled with the index before it, and one with a bit inverted, past the model's list
    ("result_label.patch", "+test=lag", ["repeats or goes back", "is no weighted sum", "are in no result"]),
    # LATE_COUNT counts every late word twice
    ("late_double.patch", "+test=workload", ["after the stimulus, but only"]),
])
def test_stream_property_fails_on_fault(tmp_path, patch_name, run, messages):
    status, output, log = bench_with_fault(tmp_path, patch_name, run)
    assert status != 0, output
    assert f"FAIL  {run}" in output and "1 runs, 1 failed" in output, output
    assert "BENCH FAIL" in log and "BENCH PASS" not in log
    errors = [line.split(": ", 1)[1] for line in log.splitlines() if line.startswith("BENCH ERROR")]
    assert errors and messages[0] in errors[0], log
    for message in messages[1:]:
        assert any(message in error for error in errors), (message, errors)
