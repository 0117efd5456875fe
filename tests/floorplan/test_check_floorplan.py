"""The floorplan check passes a layout that follows the plan and fails each broken copy of it."""

import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
CONFIG = os.path.join(ROOT, "flow", "config.mk")
sys.path.insert(0, os.path.join(ROOT, "tests", "cases", "floorplan"))
import make_def  # noqa: E402


def write_case(tmp_path, mutation):
    path = tmp_path / f"{mutation}.def"
    path.write_text(make_def.mutate(make_def.Layout(CONFIG), mutation).text())
    return path


def run_check(def_path, config=CONFIG):
    result = subprocess.run([sys.executable, CHECK, "--def", str(def_path), "--config", str(config)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_good_layout_passes(tmp_path):
    status, output = run_check(write_case(tmp_path, "good"))
    assert status == 0, output
    assert "FLOORPLAN CHECK PASSED" in output
    assert "scan chains: [3, 3, 3, 3, 3, 3, 3, 3]" in output


@pytest.mark.parametrize("mutation,rule", sorted(make_def.MUTATIONS.items()))
def test_broken_layout_fails(tmp_path, mutation, rule):
    status, output = run_check(write_case(tmp_path, mutation))
    assert status == 1, output
    assert f"FAIL {rule}:" in output, output


def test_overfull_core_fails(tmp_path):
    config = tmp_path / "config.mk"
    text = open(CONFIG).read()
    config.write_text(re.sub(r"(?m)^export FLOOR_UTILIZATION_MARGIN = .*$",
                             "export FLOOR_UTILIZATION_MARGIN = -0.40", text))
    status, output = run_check(write_case(tmp_path, "good"), config)
    assert status == 1, output
    assert "FAIL utilization:" in output


def test_missing_layout_cannot_pass(tmp_path):
    status, output = run_check(tmp_path / "absent.def")
    assert status == 2, output
    assert "CANNOT RUN" in output
