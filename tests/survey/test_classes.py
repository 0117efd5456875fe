"""The survey's class table takes the worst draw and the spread, and refuses tables it can't read."""

import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TOOL = os.path.join(ROOT, "flow", "survey", "classes.py")
CASES = os.path.join(ROOT, "tests", "cases", "survey")


def run(out, *draws):
    command = [sys.executable, TOOL, "--margin", "0.313", "--modes", "func", "capture", "mbist", "--out", str(out)]
    for draw in draws:
        command += ["--draw", f"{draw}={os.path.join(CASES, draw)}"]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_worst_draw_and_spread(tmp_path):
    out = tmp_path / "classes.txt"
    code, output = run(out, "draw_a", "draw_b")
    assert code == 0, output
    rows = {line.split("\t")[0]: line.split("\t") for line in out.read_text().splitlines() if "\t" in line}
    assert rows["sym_ready"][1:6] == ["0.392", "0.289", "0.289", "0.103", "4 SHORT"]
    assert rows["sym_ready"][6] == "draw_b"
    assert rows["loop_engine"][1:5] == ["0.235", "0.213", "0.213", "0.022"]
    assert "2 of 2 classes below 0.313 ns: loop_engine, sym_ready" in output


def test_unparsed_slack_fails(tmp_path):
    code, output = run(tmp_path / "classes.txt", "draw_a", "bad_slack")
    assert code == 1
    assert "survey_capture.tsv:2" in output


def test_class_missing_from_a_draw_fails(tmp_path):
    code, output = run(tmp_path / "classes.txt", "draw_a", "missing_class")
    assert code == 1
    assert "class sym_ready has no path in missing_class" in output


def test_missing_table_fails(tmp_path):
    code, output = run(tmp_path / "classes.txt", "draw_a", "no_such_draw")
    assert code == 1
    assert "missing table" in output
