"""Each unit bench fails on RTL with a fault that its own checks are built to see, and the control
bench fails without a valid +revision= and, in four states, on a revision bit that reads X or Z."""

import os
import shutil
import subprocess

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FAULTS = os.path.join(ROOT, "tests", "cases", "unit_faults")
BENCH_FAULTS = os.path.join(ROOT, "tests", "cases", "bench_faults")


def bench_tree(tmp_path, patch_name, faults=FAULTS):
    """A copy of the files the unit benches read, with the fault patched into its RTL."""
    for folder in ("rtl", "tb", "tools", "model", os.path.join("tests", "unit")):
        shutil.copytree(os.path.join(ROOT, folder), tmp_path / folder,
                        ignore=shutil.ignore_patterns("__pycache__", "test_*.py"))
    os.symlink(os.path.join(ROOT, "tests", "cases"), tmp_path / "tests" / "cases")
    if patch_name:
        with open(os.path.join(faults, patch_name)) as patch:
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
    # past eight contexts, DROPPED's byte 1 readmits on strobe 0 and ANT_ENABLE's byte 2 is written on
    # strobe 1, as in release 1.5; both are invisible at eight
    ("strobes", "dropped_strobe_0.patch",
     "FAIL [N=9] DROPPED after ffffffff written with strobes 0001: 084 reads 00000000, expected 00000100"),
    ("strobes", "enable_strobe_1.patch",
     "FAIL [N=9] CONTROL 00000000 after ffffffff written with strobes 0010: 004 reads 0001ff00, expected 0000ff00"),
    # DROPPED readmits whatever the strobes
    ("strobes", "dropped_any_strobe.patch",
     "FAIL [N=8] DROPPED after ffffffff written with strobes 0000: 084 reads 00000000, expected 000000ff"),
    # the low part of the cosine taken as signed in the mixer's split products
    ("mixer", "mixer_low_sign.patch", "FAIL sweep"),
    # the loop engine's head entry misses a push into an empty queue, seen by the bench's queue model
    # and by the engine's own assertion
    ("engine", "engine_head_bypass.patch", "FAIL cycle"),
    ("engine", "engine_head_bypass.patch", "loop_engine: head entry"),
    # the carrier integral's carry set on every negative error
    ("engine", "engine_carrier_carry.patch", "carrier written as"),
    # the SNR estimator's cross product of the mean's high and low parts one too large
    ("tracking", "snr_square_cross.patch", "snr_estimator: partial products"),
    # pressure from half of the steady FIFOs full, so four leading antennas move k past the other four
    ("align", "pressure_half.patch", "FAIL half: index 956 holds antenna 4, which must be left out"),
])
def test_bench_fails_on_fault(tmp_path, bench, patch_name, failure):
    status, output = run_bench(bench_tree(tmp_path, patch_name), bench)
    assert status != 0, output
    assert failure in output, output
    assert " passed, 0 failed" not in output.splitlines()[-1], output


# The block bench at 10 contexts alone, on the three faults past eight contexts that the RTL once had: the sum held
# in 19 bits, the bubble window of CONTEXT_COUNT - 1 slots, and WEIGHT and OVERRUN_HI read over every antenna
@pytest.mark.parametrize("patch_name, failures", [
    ("combiner_sum_bits.patch",
     ["FAIL [N=10] sum: output 3 is index 0003 data 8000, expected index 0003 data 7fff"]),
    ("bubble_window.patch",
     ["FAIL [N=10] bubble: DISCARD_COUNT after the skipped tag reads 13, expected 4"]),
    ("register_antennas.patch",
     ["FAIL [N=10] weights: WEIGHT[0] (0c0) reads 0000002d, expected 0000000d",
      "FAIL [N=10] overruns: OVERRUN_HI byte 0 (antenna 4) reads 0, expected"]),
])
def test_contexts_bench_fails_on_fault(tmp_path, patch_name, failures):
    tree = bench_tree(tmp_path, patch_name)
    result = subprocess.run(["bash", str(tree / "tests" / "unit" / "contexts" / "run.sh")], cwd=tree,
                            capture_output=True, text=True, timeout=900, env={**os.environ, "COUNTS": "10"})
    output = result.stdout + result.stderr
    assert result.returncode != 0, output
    for failure in failures:
        assert failure in output, output
    assert output.splitlines()[-1] == "1 passed, 1 failed", output


# the output ring's record of the word shown before, not reset and not cleared by a flush: the held
# bench passes on it (a listed miss of tests/model/test_bench_faults.py), the ring proof against
# release 1.5's output stage does not
def test_memory_ring_proof_fails_on_taken_held(tmp_path):
    status, output = run_bench(bench_tree(tmp_path, "taken_held.patch", BENCH_FAULTS), "memory")
    assert status != 0, output
    assert "FAIL ring proof rtl: FAIL, expected PASS" in output, output
    assert "PASS ring proof wrong_slot: FAIL as expected" in output, output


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
    (["+revision=00001500"], "REVISION: read 00002300, expected 00001500"),
])
def test_control_bench_revision(control_bench, plusargs, failure):
    result = subprocess.run([str(control_bench), "+seed=1"] + plusargs, capture_output=True, text=True,
                            timeout=900)
    output = result.stdout + result.stderr
    assert result.returncode != 0, output
    assert failure in output, output
    assert "passed, 0 failed" not in output, output


# A revision bit that nothing drives, or whose tie-low output is open, reads X or Z in four states and 0
# in two. The four-state control bench fails on its REVISION read, the two-state build fails only at the
# lint of its run.sh, and its REVISION read passes.
UNKNOWN_REVISION = [("revision_tie_floating.patch", "000023zz"), ("revision_bit_open.patch", "0000230X")]


def make_output(*arguments):
    result = subprocess.run(["make", "--no-print-directory", *arguments], cwd=ROOT, capture_output=True, text=True,
                            timeout=600)
    return result.returncode, result.stdout + result.stderr


@pytest.mark.parametrize("patch_name, read", UNKNOWN_REVISION)
def test_control_four_state_fails_on_unknown_revision(tmp_path, patch_name, read):
    tree = bench_tree(tmp_path / "tree", patch_name, BENCH_FAULTS)
    status, design = make_output("--eval", "show-design: ; @echo $(CONTROL4_DESIGN)", "show-design")
    assert status == 0 and "rtl/register_file.sv" in design, design
    design = " ".join(str(tree / path) for path in design.split())
    status, output = make_output("control-four-state", f"CONTROL4_DIR={tmp_path / 'run'}", f"CONTROL4_DESIGN={design}",
                                 "CONTROL4_SEEDS=1")
    assert status != 0, output
    assert f"REVISION: read {read}, expected 00002300" in output, output
    assert "FAIL seed 1" in output and "PASS seed" not in output, output


@pytest.fixture(scope="module", params=[patch_name for patch_name, _ in UNKNOWN_REVISION])
def unknown_revision_run(request, tmp_path_factory):
    tree = bench_tree(tmp_path_factory.mktemp("unknown_revision"), request.param, BENCH_FAULTS)
    result = subprocess.run(["bash", str(tree / "tests" / "unit" / "control" / "run.sh")], cwd=tree,
                            capture_output=True, text=True, timeout=900, env={**os.environ, "SEEDS": "1"})
    return result.returncode, result.stdout + result.stderr


def test_control_lint_fails_on_unknown_revision(unknown_revision_run):
    status, output = unknown_revision_run
    assert status != 0, output
    assert "FAIL lint register_file" in output, output
    # the seed's own checks, REVISION among them, all pass in two states
    assert "PASS seed 1: control_tb:" in output, output


@pytest.mark.xfail(strict=True, reason="the two-state build reads the undriven revision bit as 0, the value expected")
def test_control_two_state_read_fails_on_unknown_revision(unknown_revision_run):
    status, output = unknown_revision_run
    assert "FAIL seed 1" in output, output
