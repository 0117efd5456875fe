"""runs/runs.csv names each run once, and the check finds a run named twice."""

import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "runs_table.py")


def run_check(table):
    return subprocess.run([sys.executable, CHECK, table], capture_output=True, text=True)


def test_runs_table_names_each_run_once():
    result = run_check(os.path.join(ROOT, "runs", "runs.csv"))
    assert result.returncode == 0, result.stdout + result.stderr


def test_duplicated_run_fails():
    result = run_check(os.path.join(ROOT, "tests", "cases", "runs_table", "duplicated.csv"))
    assert result.returncode == 1
    assert "duplicated.csv:4: run 035-read-capture again (first on line 2)" in result.stdout


def test_short_row_fails(tmp_path):
    table = tmp_path / "short.csv"
    table.write_text("run,date,commit\n001-trial,2026-12-22\n")
    result = run_check(str(table))
    assert result.returncode == 1
    assert "short.csv:2: 2 columns, the header has 3" in result.stdout
