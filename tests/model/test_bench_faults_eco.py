"""Release 1.4's bench fails on release 1.4's RTL with the fault that each of its new checks is built to show."""

import os
import shutil
import subprocess

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
ECO_PATCHES = [os.path.join(ROOT, "eco", name) for name in ("rtl.patch", "testbench.patch")]
FAULTS = os.path.join(ROOT, "tests", "cases", "bench_faults_1.4")


def apply(patch_path, folder):
    with open(patch_path) as patch:
        applied = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", str(folder)], stdin=patch,
                                 capture_output=True, text=True)
    assert applied.returncode == 0, applied.stdout + applied.stderr


def eco_bench(tmp_path, run, fault=None):
    """One run of the patched bench on the patched RTL, with a fault patch on top."""
    for folder in ("rtl", "tb"):
        shutil.copytree(os.path.join(ROOT, folder), tmp_path / folder)
    for patch in ECO_PATCHES + ([fault] if fault else []):
        apply(patch, tmp_path)
    runs_file = tmp_path / "runs.txt"
    runs_file.write_text(run + "\n")
    sources = " ".join(sorted(str(path) for path in (tmp_path / "rtl").glob("*.sv")))
    benches = " ".join(sorted(str(path) for path in (tmp_path / "tb").glob("*.sv")))
    result = subprocess.run(["make", "--no-print-directory", "bench", f"BENCH_DIR={tmp_path / 'bench'}",
                             f"BENCH_RUNS={runs_file}", f"RTL={sources}", f"BENCH_FILES={benches}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=1800)
    log = tmp_path / "bench" / "runs" / "01.log"
    return result.returncode, result.stdout + result.stderr, log.read_text() if log.exists() else ""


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
    ("read_back_missing.patch", "+test=regs", ["all ones written: register 004 reads 0000ff01, expected 0000ff03"]),
    ("hold_wrong_lane.patch", "+test=regs", ["CONTROL byte 1 strobe beside WEIGHT_HOLD: register 004 reads 00003c00"]),
    ("hold_not_reset.patch", "+test=core_reset", ["CONTROL after the core reset: register 004 reads 0000ff02"]),
    # release 1.3's fault of the running term, against the RUN-cleared phase written from the write timing
    (os.path.join("..", "bench_faults", "run_fall.patch"), "+test=tags", ["RUN cleared while samples arrive"]),
])
def test_eco_run_fails_on_fault(tmp_path, patch_name, run, messages):
    status, output, log = eco_bench(tmp_path, run, os.path.join(FAULTS, patch_name))
    assert status != 0, output
    assert f"FAIL  {run}" in output and "1 runs, 1 failed" in output, output
    assert "BENCH FAIL" in log and "BENCH PASS" not in log
    errors = [line.split(": ", 1)[1] for line in log.splitlines() if line.startswith("BENCH ERROR")]
    assert errors and messages[0] in errors[0], log
    for message in messages[1:]:
        assert any(message in error for error in errors), (message, errors)
