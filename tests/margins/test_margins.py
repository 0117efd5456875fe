"""The margin tables become one list-table a mode, and a table that can't be read is refused."""

import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TOOL = os.path.join(ROOT, "scripts", "margins.py")
CASES = os.path.join(ROOT, "tests", "cases", "margins")


def run(out, *names):
    result = subprocess.run([sys.executable, TOOL, "--out", str(out), *(os.path.join(CASES, name) for name in names)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_setup_from_slow_and_hold_from_fast(tmp_path):
    out = tmp_path / "margins.rst"
    code, output = run(out, "func_slow.tsv", "func_fast.tsv")
    assert code == 0, output
    text = out.read_text()
    assert "func mode" in text
    assert "     - 2.451\n     - ``smp_i[1]`` to ``u_input.sample_i[1]$_DFF_PP0_``" in text
    assert "     - 0.090\n     - ``smp_slot[0]`` to ``u_input.sample_tag[0]$_DFF_PP0_``" in text


def test_missing_corner_fails(tmp_path):
    code, output = run(tmp_path / "margins.rst", "func_slow.tsv")
    assert code == 1
    assert "MARGINS FAILED: a class has no row for one of its checks" in output
    assert not (tmp_path / "margins.rst").exists()


def test_row_without_slack_or_reason_fails(tmp_path):
    code, output = run(tmp_path / "margins.rst", "func_slow.tsv", "no_reason.tsv")
    assert code == 1
    assert "no slack and no reason" in output


def test_short_row_fails(tmp_path):
    code, output = run(tmp_path / "margins.rst", "func_slow.tsv", "short_row.tsv")
    assert code == 1
    assert "fields, expected 8" in output
