"""Each unit bench fails on RTL with a fault that its own checks are built to see."""

import os
import shutil
import subprocess

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FAULTS = os.path.join(ROOT, "tests", "cases", "unit_faults")


def bench_tree(tmp_path, patch_name):
    """A copy of the files the unit benches read, with the fault patched into its RTL."""
    for folder in ("rtl", "tb", "tools", "model", os.path.join("tests", "unit")):
        shutil.copytree(os.path.join(ROOT, folder), tmp_path / folder,
                        ignore=shutil.ignore_patterns("__pycache__", "test_*.py"))
    os.symlink(os.path.join(ROOT, "tests", "cases"), tmp_path / "tests" / "cases")
    if patch_name:
        with open(os.path.join(FAULTS, patch_name)) as patch:
            applied = subprocess.run(["patch", "-p1", "-d", str(tmp_path)], stdin=patch,
                                     capture_output=True, text=True)
        assert applied.returncode == 0, applied.stdout + applied.stderr
    return tmp_path


def run_bench(tree, bench):
    result = subprocess.run(["bash", str(tree / "tests" / "unit" / bench / "run.sh")], cwd=tree,
                            capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout + result.stderr


@pytest.mark.parametrize("bench, patch_name, failure", [
    # LOOP_GAINS back at release 1.0's reset value
    ("control", "gains_reset.patch", "FAIL seed 1"),
    # bit 0 of the soft symbol inverted on the FIFO write bus
    ("memory", "fifo_soft_bit.patch", "FAIL workload ready"),
    # bit 0 of the soft symbol inverted in the pipeline's FIFO word
    ("tracking", "word_soft_bit.patch", "FAIL workload fifo_0"),
    # bit 0 of every weighted sum inverted
    ("top", "result_bit.patch", "FAIL smoke"),
])
def test_bench_fails_on_fault(tmp_path, bench, patch_name, failure):
    status, output = run_bench(bench_tree(tmp_path, patch_name), bench)
    assert status != 0, output
    assert failure in output, output
    assert " passed, 0 failed" not in output.splitlines()[-1], output
