"""The testbench in four states: every run of the run list passes on the RTL, and the regs run fails
where a revision bit reads X or Z, which the two-state build reads as 0."""

import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

from test_bench_faults import FAULTS, ROOT, signoff_run

REGS_RUN = signoff_run("regs")
REVISION = re.search(r"\+revision=(\S+)", REGS_RUN).group(1)


def four_state_runs(tmp_path, runs, rtl_dir):
    runs_file = tmp_path / "runs.txt"
    runs_file.write_text("".join(run + "\n" for run in runs))
    sources = " ".join(sorted(str(path) for path in rtl_dir.glob("*.sv")))
    result = subprocess.run(["make", "--no-print-directory", "bench-four-state", f"BENCH4_DIR={tmp_path / 'bench'}",
                             f"BENCH4_RUNS={runs_file}", f"RTL={sources}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def bench_errors(tmp_path, number):
    log = (tmp_path / "bench" / "runs" / f"{number:02d}.log").read_text()
    assert "BENCH FAIL" in log and "BENCH PASS" not in log, log
    return [line.split(": ", 1)[1] for line in log.splitlines() if line.startswith("BENCH ERROR")]


def test_run_list_passes(tmp_path):
    with open(os.path.join(ROOT, "tb", "runs.txt")) as run_list:
        runs = [line.strip() for line in run_list if line.strip() and not line.startswith("#")]
    status, output = four_state_runs(tmp_path, runs, Path(ROOT) / "rtl")
    assert status == 0, output
    assert f"{len(runs)} runs, 0 failed" in output, output


# The reset loop of the regs run compares with != and so passes the X or Z that 0f4 reads. Only the
# read at 0f6, which compares with !==, fails the run.
@pytest.mark.parametrize("patch_name, read", [
    # every tie-low output of the revision cells left open
    ("revision_tie_floating.patch", f"{REVISION[:6]}zz"),
    # revision bit 0 driven by nothing
    ("revision_bit_open.patch", f"{REVISION[:7]}X"),
])
def test_unknown_revision_fails_regs(tmp_path, patch_name, read):
    shutil.copytree(os.path.join(ROOT, "rtl"), tmp_path / "rtl")
    with open(os.path.join(FAULTS, patch_name)) as patch:
        applied = subprocess.run(["patch", "-p1", "-d", str(tmp_path)], stdin=patch, capture_output=True, text=True)
    assert applied.returncode == 0, applied.stdout + applied.stderr
    status, output = four_state_runs(tmp_path, [REGS_RUN], tmp_path / "rtl")
    assert status != 0 and "1 runs, 1 failed" in output, output
    errors = bench_errors(tmp_path, 1)
    assert errors == [f"REVISION at an address with low bits set: register 0f6 reads {read}, expected {REVISION}"], errors


def test_revision_comes_from_the_run_list(tmp_path):
    runs = ["+test=regs", "+test=regs +revision=2000", "+test=regs +revision=00001500"]
    first_errors = ["gives no +revision= with the value to expect", "+revision=2000 is not eight hex digits",
                    f"register 0f4 after reset reads {REVISION}, expected 00001500"]
    status, output = four_state_runs(tmp_path, runs, Path(ROOT) / "rtl")
    assert status != 0 and f"{len(runs)} runs, {len(runs)} failed" in output, output
    for number, first_error in enumerate(first_errors, start=1):
        errors = bench_errors(tmp_path, number)
        assert errors and first_error in errors[0], errors
