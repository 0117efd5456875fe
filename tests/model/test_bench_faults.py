"""Each bench run fails on RTL with the fault that its set or sequence is built to show."""

import json
import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FAULTS = os.path.join(ROOT, "tests", "cases", "bench_faults")

with open(os.path.join(ROOT, "design.json")) as design:
    SIGNOFF_RUNS = json.load(design)["bench"]["plusargs"]


def signoff_run(test):
    """The sign-off run of a test, with the plusargs that design.json gives it."""
    return next(run for run in SIGNOFF_RUNS if run.split()[0] == f"+test={test}")


def fault_mask(run):
    """Macros made faulty by a run's +sram_fault, the OR of every group's mask."""
    for argument in run.split():
        if argument.startswith("+sram_fault="):
            return sum(int(group.split(",")[0], 16) for group in argument.split("=", 1)[1].split(":"))
    return 0


def bench_runs(tmp_path, runs, rtl_dir):
    runs_file = tmp_path / "runs.txt"
    runs_file.write_text("".join(run + "\n" for run in runs))
    sources = " ".join(sorted(str(path) for path in rtl_dir.glob("*.sv")))
    result = subprocess.run(["make", "--no-print-directory", "bench", f"BENCH_DIR={tmp_path / 'bench'}",
                             f"BENCH_RUNS={runs_file}", f"RTL={sources}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=1800)
    return result.returncode, result.stdout + result.stderr


def bench_with_fault(tmp_path, patch_name, run):
    shutil.copytree(os.path.join(ROOT, "rtl"), tmp_path / "rtl")
    with open(os.path.join(FAULTS, patch_name)) as patch:
        applied = subprocess.run(["patch", "-p1", "-d", str(tmp_path)], stdin=patch, capture_output=True, text=True)
    assert applied.returncode == 0, applied.stdout + applied.stderr
    status, output = bench_runs(tmp_path, [run], tmp_path / "rtl")
    log = tmp_path / "bench" / "runs" / "01.log"
    return status, output, log.read_text() if log.exists() else ""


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
    # FIFO 3 reads a word only at its next arrival: a whole symbol late at 256 samples per symbol
    ("read_issue_fifo3.patch", "+test=timeout", "not before the next symbol's"),
    # the slot in the cycle in which RUN falls is still counted
    ("run_fall.patch", "+test=tags", "RUN cleared while samples arrive"),
    # the alignment acts once in 70 cycles, slower than 2,100 ksym/s at 140 MHz, judged in cycles
    ("slow_alignment.patch", "+test=workload", "core cycles per combined symbol"),
    # a word taken at the edge of the core reset is freed again once RUN is set. On the output ring
    # the record that this patch leaves standing is rewritten in the first cycle of a flush, and RUN
    # is low after every core reset, so the fault would need a flush of a single cycle. The flush
    # proofs on the whole block (tests/flush, run 050) show that every flush lasts at least four
    # cycles and that, with this patch, the record outside reset and flush always equals the
    # release RTL's. The held bench passes on it, so this stays a listed miss; the ring proof of
    # the memory unit bench fails on it (tests/unit/test_unit_faults.py)
    pytest.param("taken_held.patch", "+test=core_reset", "of 60 symbols within",
                 marks=pytest.mark.xfail(strict=True, reason="the held bench cannot drive the one-cycle flush "
                                         "that this fault needs on the output ring")),
    # the same record not reset and held while RUN is low, as 1.5's taken flag was in its fault
    ("taken_held_run_low.patch", "+test=core_reset", "symbols within"),
    # a pending FIFO write outlives the BIST hold, and its antenna never joins a result again
    ("bist_in_flight.patch", "+test=bist_full", "not all eight antennas"),
    # output macro 1 writes one address low; only the phase that fills both macros reaches it
    ("bank1_address.patch", "+test=short", "where 00f4 was expected"),
    # a collar that skips one port's march misses a fault that only that port's march finds; the
    # sign-off runs bist_full and core_reset hold such faults for every collar's two ports
    ("collar_port_a.patch", signoff_run("bist_full"), "reads 03fb0003, expected 03ff0003"),
    ("collar_port_b.patch", signoff_run("bist_full"), "reads 01ff0003, expected 03ff0003"),
    ("collar_fifo0_port_b.patch", signoff_run("core_reset"), "reads 03fe0003, expected 03ff0003"),
    ("collar_bank0_port_a.patch", signoff_run("core_reset"), "reads 02ff0003, expected 03ff0003"),
    # the write filter takes words at a FIFO of 256, as before its limit, with the assertions out:
    # FIFO 7 runs over in the full_fifo set, and LATE_COUNT misses the words it should have dropped
    ("full_fifo_overrun.patch", "+test=lag", "register 098 reads 00000000 at stimulus word 38427, model 00000130"),
    # pressure from any full FIFO and every empty FIFO ready under it (the alignment before its mend): k runs
    # to antenna 7's head in the full_fifo set
    ("leader_drags_k.patch", "+test=lag", "symbol index 0380 (data fefa) where 0127 was expected"),
])
def test_run_fails_on_fault(tmp_path, patch_name, run, first_error):
    status, output, log = bench_with_fault(tmp_path, patch_name, run)
    assert status != 0, output
    assert f"FAIL  {run}" in output, output
    assert "1 runs, 1 failed" in output
    assert "BENCH FAIL" in log and "BENCH PASS" not in log
    assert first_error in log.split("BENCH ERROR", 1)[1].splitlines()[0], log


# The FIFO counts as empty under pressure while its first word is in the filter (the sign-off mutant of
# fifo_bank's arrival term, which seed 2 puts in FIFO 3). Under pressure only a lagging antenna's empty FIFO
# is ready, and any empty FIFO only under majority pressure, so the fault needs such a word to arrive just
# as the alignment could act without it, which no set drives; the ahead set, which showed it while every
# empty FIFO was ready under pressure, passes on it. Listed misses.
ARRIVAL_MISS = pytest.mark.xfail(strict=True, reason="no run drives a lagging antenna's word into the cycle in "
                                 "which the alignment could act without it")


@pytest.mark.parametrize("patch_name, run, messages", [
    pytest.param("arrival_filter_fifo0.patch", "+test=lag",
                 ["the results stop at index", "are in no result, but LATE_COUNT"], marks=ARRIVAL_MISS),
    pytest.param("arrival_filter_fifo3.patch", "+test=lag",
                 ["the results stop at index", "are in no result, but LATE_COUNT"], marks=ARRIVAL_MISS),
    pytest.param("arrival_filter_fifo7.patch", "+test=lag",
                 ["the results stop at index", "are in no result, but LATE_COUNT"], marks=ARRIVAL_MISS),
    # a result labelled with the index before it, and one with a bit inverted: the model's list sees them
    # first, and the stream property and the word count see them too
    ("result_label.patch", "+test=lag",
     ["where 0300 was expected", "repeats or goes back", "is no weighted sum", "are in no result"]),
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


def test_rtl_assertion_fails_the_run(tmp_path):
    # the filter of full_fifo_overrun.patch with the RTL's assertions in: FIFO 7's count check fires in the
    # full_fifo set, the simulator stops the run there, and the bench target fails it
    status, output, log = bench_with_fault(tmp_path, "full_fifo_assertion.patch", "+test=lag")
    assert status != 0, output
    assert "FAIL  +test=lag" in output and "1 runs, 1 failed" in output, output
    assert "Assertion failed" in log and "fifo_bank: FIFO 7 holds 257 words" in log, log
    assert "BENCH PASS" not in log


@pytest.mark.parametrize("patch_name, run, messages", [
    # estimates written under the hold: the first result already carries estimated weights
    ("hold_not_gating.patch", "+test=grid", ["symbol fff4: data f8d1, expected f944 (stream position 0)"]),
    # RUN cleared under the hold leaves the weights where they were
    ("hold_gates_sweep.patch", "+test=grid", ["with RUN cleared and WEIGHT_HOLD set, not the sweep's 16"]),
    # the last estimate of a hold is written at its release: the results that carry it come first, then
    # the weight reads just after the release
    ("held_estimate_replayed.patch", "+test=grid", ["symbol 004a: data f384, expected f466",
                                                    "register 0c0 reads 00000031 at stimulus word 7418, model 00000010"]),
    # a register domain reset alone clears the hold
    ("register_reset_clears_hold.patch", "+test=grid", ["register 004 reads 0000ff01"]),
    ("read_back_missing.patch", signoff_run("regs"), ["all ones written: register 004 reads 0000ff01, expected 0000ff03"]),
    ("hold_wrong_lane.patch", signoff_run("regs"),
     ["CONTROL byte 1 strobe beside WEIGHT_HOLD: register 004 reads 00003c00"]),
    ("hold_not_reset.patch", "+test=core_reset", ["CONTROL after the core reset: register 004 reads 0000ff02"]),
])
def test_weight_hold_check_fails_on_fault(tmp_path, patch_name, run, messages):
    status, output, log = bench_with_fault(tmp_path, patch_name, run)
    assert status != 0, output
    assert f"FAIL  {run}" in output and "1 runs, 1 failed" in output, output
    assert "BENCH FAIL" in log and "BENCH PASS" not in log
    errors = [line.split(": ", 1)[1] for line in log.splitlines() if line.startswith("BENCH ERROR")]
    assert errors and messages[0] in errors[0], log
    for message in messages[1:]:
        assert any(message in error for error in errors), (message, errors)


# Drop and readmission under WEIGHT_HOLD: the readmit set of the timeout run, and the silent antenna of the
# core reset run's hold phase
@pytest.mark.parametrize("patch_name, run, messages", [
    # a readmission under the hold is ignored: DROPPED keeps antenna 0's bit, and it stays out of the results
    ("readmit_ignored_under_hold.patch", "+test=timeout",
     ["register 084 reads 00000001 at stimulus word 27408, model 00000000",
      "register 080 reads 0000fe01 at stimulus word 27448, model 0000ff01",
      "symbol 019c: data 0a73, expected 0d4b (stream position 424)"]),
    # the hold spares dropped antennas: antenna 0's weight falls to 0 while silent, and it rejoins with 0
    ("hold_spares_dropped.patch", "+test=timeout",
     ["register 0c0 reads 00000000 at stimulus word 24960, model 0000001d",
      "symbol 019c: data 0a73, expected 0d4b (stream position 424)"]),
    ("hold_spares_dropped.patch", signoff_run("core_reset"),
     ["WEIGHT[3] went from 47 to 0 under WEIGHT_HOLD, silent and dropped"]),
])
def test_readmission_check_fails_on_fault(tmp_path, patch_name, run, messages):
    status, output, log = bench_with_fault(tmp_path, patch_name, run)
    assert status != 0, output
    assert f"FAIL  {run}" in output and "1 runs, 1 failed" in output, output
    assert "BENCH FAIL" in log and "BENCH PASS" not in log
    errors = [line.split(": ", 1)[1] for line in log.splitlines() if line.startswith("BENCH ERROR")]
    assert errors and messages[0] in errors[0], log
    for message in messages[1:]:
        assert any(message in error for error in errors), (message, errors)


# REVISION against the value of the run list: a wrong base revision or metal strap in the RTL fails the
# regs run, and so does a regs run whose entry gives no value or a malformed one
@pytest.mark.parametrize("patch_name, first_error", [
    ("revision_base.patch", "register 0f4 after reset reads 00001500, expected 00002300"),
    ("revision_strap.patch", "register 0f4 after reset reads 00002301, expected 00002300"),
])
def test_revision_fault_fails_regs(tmp_path, patch_name, first_error):
    run = signoff_run("regs")
    assert "+revision=" in run
    status, output, log = bench_with_fault(tmp_path, patch_name, run)
    assert status != 0, output
    assert f"FAIL  {run}" in output and "1 runs, 1 failed" in output, output
    assert "BENCH FAIL" in log and "BENCH PASS" not in log
    assert first_error in log.split("BENCH ERROR", 1)[1].splitlines()[0], log


def test_revision_comes_from_the_run_list(tmp_path):
    runs = ["+test=regs", "+test=regs +revision=2000", "+test=regs +revision=00001500"]
    first_errors = ["gives no +revision= with the value to expect", "+revision=2000 is not eight hex digits",
                    "register 0f4 after reset reads 00002300, expected 00001500"]
    status, output = bench_runs(tmp_path, runs, Path(ROOT) / "rtl")
    assert status != 0 and f"{len(runs)} runs, {len(runs)} failed" in output, output
    for number, first_error in enumerate(first_errors, start=1):
        log = (tmp_path / "bench" / "runs" / f"{number:02d}.log").read_text()
        assert "BENCH FAIL" in log and "BENCH PASS" not in log
        assert first_error in log.split("BENCH ERROR", 1)[1].splitlines()[0], log


# Faulty macros from the SRAM model's plusarg, on the RTL as it stands: March C- must report exactly
# these macros. Faults seen through port A or port B alone, in all ten macros, need every collar's
# select term of that port; a coupling fault and a single output macro check the fail bits' order,
# and write faults in two groups the plusarg's groups. The sign-off runs that carry faults come last.
MACRO_FAULT_RUNS = [
    "+test=bist +sram_fault=3ff,a,sa1,c5,7",
    "+test=bist +sram_fault=3ff,b,sa0,e2,18",
    "+test=bist +sram_fault=040,ab,cf1,9b,3,9a",
    "+test=bist +sram_fault=200,ab,sa0,f0,31",
    "+test=bist +sram_fault=00f,b,wsa1,3a,25:300,a,wsa0,f0,2",
    "+test=bist_full +sram_fault=3ff,ab,sa1,c5,7",
] + [run for run in SIGNOFF_RUNS if "+sram_fault=" in run]


def test_bist_reports_faulty_macros(tmp_path):
    status, output = bench_runs(tmp_path, MACRO_FAULT_RUNS, Path(ROOT) / "rtl")
    assert status == 0, output
    assert f"{len(MACRO_FAULT_RUNS)} runs, 0 failed" in output, output
    for number, run in enumerate(MACRO_FAULT_RUNS, start=1):
        log = (tmp_path / "bench" / "runs" / f"{number:02d}.log").read_text()
        mask = fault_mask(run)
        faulty = [line for line in log.splitlines() if line.startswith("sram fault: macro")]
        assert len(faulty) == bin(mask).count("1"), (run, faulty)


def test_collar_tail_fails_on_short_gate(tmp_path):
    """The collar's gate closes one cycle after BIST mode, with reads still being compared: the
    collar's assertion stops the bist run."""
    status, output, log = bench_with_fault(tmp_path, "collar_tail_short.patch", "+test=bist")
    assert status != 0, output
    assert "FAIL  +test=bist" in output, output
    assert "clock gate closed with a read in the compare pipeline" in log, log
    assert "BENCH PASS" not in log
