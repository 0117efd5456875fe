"""Each unit bench fails on RTL with a fault that its own checks are built to see, and the control
bench fails without a valid +revision=."""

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
    # the estimator writes every estimate whatever WEIGHT_HOLD holds
    ("tracking", "weight_hold_ignored.patch", "FAIL hold read 0 of WEIGHT[0] at word 4608"),
    # bit 0 of every weighted sum inverted
    ("top", "result_bit.patch", "FAIL smoke"),
])
def test_bench_fails_on_fault(tmp_path, bench, patch_name, failure):
    status, output = run_bench(bench_tree(tmp_path, patch_name), bench)
    assert status != 0, output
    assert failure in output, output
    assert " passed, 0 failed" not in output.splitlines()[-1], output


@pytest.fixture(scope="module")
def control_bench(tmp_path_factory):
    """The control bench built and passed once on seed 1 in a copy of the tree."""
    tree = bench_tree(tmp_path_factory.mktemp("control"), None)
    result = subprocess.run(["bash", str(tree / "tests" / "unit" / "control" / "run.sh")], cwd=tree,
                            capture_output=True, text=True, timeout=900, env={**os.environ, "SEEDS": "1"})
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS seed 1" in result.stdout, result.stdout
    return tree / "build" / "control" / "unit" / "obj" / "Vcontrol_tb"


@pytest.mark.parametrize("plusargs, failure", [
    # run without the release's REVISION
    ([], "FAIL [revision]: the bench reads REVISION, but no +revision= gives the value to expect"),
    # four digits, and a letter that is no hex digit
    (["+revision=2000"], "FAIL [revision]: +revision=2000 is not eight hex digits"),
    (["+revision=0000150G"], "FAIL [revision]: +revision=0000150G is not eight hex digits"),
    # release 1.4's value against 1.5's RTL
    (["+revision=00001500"], "REVISION: read 00002000, expected 00001500"),
])
def test_control_bench_revision(control_bench, plusargs, failure):
    result = subprocess.run([str(control_bench), "+seed=1"] + plusargs, capture_output=True, text=True,
                            timeout=900)
    output = result.stdout + result.stderr
    assert result.returncode != 0, output
    assert failure in output, output
    assert "passed, 0 failed" not in output, output
