"""The view comparison passes equal geometry, reports antenna and obstruction changes, and fails a moved pin,
a changed outline or a cut file."""

import os
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "compare_views.py")
CASES = os.path.join(ROOT, "tests", "cases", "compare_views")


def compare(lef="earlier.lef", pins="earlier_pins.txt"):
    result = subprocess.run([sys.executable, CHECK, "--lef", os.path.join(CASES, "earlier.lef"), os.path.join(CASES, lef),
                             "--pins", os.path.join(CASES, "earlier_pins.txt"), os.path.join(CASES, pins)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_same_views_are_equal():
    status, output = compare()
    assert status == 0, output
    assert "pin order: 2 pin shapes, equal" in output
    assert "outline: 9 lines, equal" in output
    assert "pin shapes: 2 pins, equal" in output
    assert "obstructions: 2 lines, equal" in output
    assert "antenna figures: 0 of 2 pins differ" in output
    assert "VIEWS EQUAL" in output


def test_antenna_figures_are_reported_apart():
    status, output = compare(lef="antenna.lef")
    assert status == 0, output
    assert "antenna figures: 1 of 2 pins differ (y)" in output


def test_obstruction_changes_are_listed():
    status, output = compare(lef="obstruction.lef")
    assert status == 0, output
    assert "obstructions: 0 lines removed, 2 added" in output
    assert "  + RECT  0 0 60 50 ;" in output
    assert "VIEWS EQUAL" in output


@pytest.mark.parametrize("arguments,failure", [
    ({"lef": "moved.lef"}, "FAIL pin shapes: 1 pins differ (a)"),
    ({"lef": "outline.lef"}, "FAIL outline differs at its line 7: '  SIZE 100 BY 50 ;' against '  SIZE 100 BY 52 ;'"),
    ({"pins": "moved_pins.txt"}, "FAIL pin order: 1 lines differ, first: a "),
])
def test_moved_pin_fails(arguments, failure):
    status, output = compare(**arguments)
    assert status == 1, output
    assert failure in output, output
    assert "VIEWS DIFFER" in output


def test_cut_abstract_cannot_compare():
    status, output = compare(lef="cut.lef")
    assert status == 2, output
    assert "holds no complete macro" in output
