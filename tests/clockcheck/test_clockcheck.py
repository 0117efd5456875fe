"""The clock check passes figures and a trunk within their limits and fails each broken copy."""

import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "clockcheck.py")
CASES = os.path.join(ROOT, "tests", "cases", "clockcheck")
LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")


def run_check(report="good.rpt", layout="good.def", macro_pins=40, derated=None, spares=None, pending=None):
    more = [] if derated is None else ["--max-derated-skew", str(derated)]
    more += [] if pending is None else ["--pending", os.path.join(CASES, pending)]
    more += [] if spares is None else ["--spare-window", spares]
    result = subprocess.run([sys.executable, CHECK, "--report", os.path.join(CASES, report),
                             "--def", os.path.join(CASES, layout), "--lef", LEF, "--macro-pins", str(macro_pins)]
                            + more, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_good_clock_passes():
    status, output = run_check()
    assert status == 0, output
    assert "trunk: core_clk -> core_clk_trunk_net_1 -> core_clk_root" in output
    assert re.search(r"core_clk_root +2 segments on Metal3 Metal4, 0.4 to 0.4 um wide", output), output
    assert "CLOCK CHECK PASSED" in output


def test_derated_bound_at_its_figure_passes():
    status, output = run_check(derated=0.575)
    assert status == 0, output


@pytest.mark.parametrize("case,arguments,failure", [
    ("skew", {"report": "skew.rpt"}, "FAIL skew over all sinks 0.641 ns over 0.6 ns"),
    ("derated", {"derated": 0.574}, "FAIL skew with derates 0.575 ns over 0.574 ns"),
    ("macros", {"macro_pins": 41}, "FAIL the figures count 40 macro clock pins, not 41"),
    ("taper", {"layout": "taper.def"}, "FAIL core_clk_trunk_net_1: Metal4 segment 0.2 um wide (taper) over 1.00 um"),
    ("spacing", {"layout": "spacing.def"}, "FAIL core_clk_root: rule clock_trunk spacing on Metal3 is 0.21 um"),
])
def test_broken_clock_fails(case, arguments, failure):
    status, output = run_check(**arguments)
    assert status == 1, output
    assert failure in output, output


def test_pending_figure_is_open():
    status, output = run_check(derated=0.574, pending="pending_derated.txt")
    assert status == 0, output
    assert "OPEN skew with derates 0.575 ns over 0.574 ns (pending: over its bound in this case)" in output
    assert "FAIL" not in output
    assert "CLOCK CHECK OPEN" in output


def test_pending_list_without_the_row_fails():
    status, output = run_check(derated=0.574, pending="pending_none.txt")
    assert status == 1, output
    assert "FAIL skew with derates 0.575 ns over 0.574 ns" in output


def test_pending_row_opens_only_its_own_figure():
    status, output = run_check(report="skew.rpt", derated=0.5, pending="pending_derated.txt")
    assert status == 1, output
    assert "FAIL skew over all sinks 0.641 ns over 0.6 ns" in output
    assert "OPEN skew with derates" in output


def test_pending_row_without_a_failure_fails():
    status, output = run_check(pending="pending_derated.txt")
    assert status == 1, output
    assert "FAIL pending row clockcheck.skew_with_derates has nothing failing under it" in output


def test_missing_pending_list_cannot_pass():
    status, output = run_check(pending="no_such_list.txt")
    assert status == 2, output
    assert "no pending list at" in output


def test_report_without_figures_cannot_pass():
    status, output = run_check(report="good.def")
    assert status == 2, output
    assert "has no figures of core_clk at slow" in output


def test_reg_clk_spares_within_their_window_pass():
    status, output = run_check(report="spares.rpt", spares="reg_clk=0.05")
    assert status == 0, output
    assert ("reg_clk spare flops: 8, 0.470 to 0.500 ns against registers 0.480 to 0.483 ns "
            "(window 0.430 to 0.533 ns)  ok") in output


@pytest.mark.parametrize("report,failure", [
    ("spares_early.rpt", "FAIL reg_clk spare flop at 0.372 ns, 0.108 ns before the earliest register, over 0.05 ns"),
    ("spares_none.rpt", "FAIL reg_clk has no spare flops"),
])
def test_reg_clk_spares_outside_their_window_fail(report, failure):
    status, output = run_check(report=report, spares="reg_clk=0.05")
    assert status == 1, output
    assert failure in output, output


def test_report_without_spare_figures_cannot_pass():
    status, output = run_check(spares="reg_clk=0.05")
    assert status == 2, output
    assert "the reg_clk figures lack the spare flops" in output
