"""The power breakdown adds a hand-written run folder up by unit, group and activity, and refuses a run it cannot read or
whose totals disagree with its report."""

import json
import os
import re
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "power_breakdown.py")
CASE = os.path.join(ROOT, "tests", "cases", "power_breakdown")


def breakdown(run, out, *extra, clock=("--clock-toggles", "2.8e8")):
    command = [sys.executable, SCRIPT, "--run", str(run), "--out", str(out),
               "--liberty", os.path.join(CASE, "cells.lib"), *clock, *extra]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def row(text, name):
    """The cells of the table line that starts with name."""
    lines = [line for line in text.splitlines() if line.startswith(name + "  ")]
    assert len(lines) == 1, f"{name}: {lines}"
    return re.split(r"\s{2,}", lines[0].strip())


@pytest.fixture()
def run(tmp_path):
    folder = tmp_path / "run"
    shutil.copytree(os.path.join(CASE, "run"), folder)
    return folder


def test_figures_of_the_hand_written_run(run, tmp_path):
    out = tmp_path / "breakdown.txt"
    status, output = breakdown(run, out, "--bist-run", str(run))
    assert status == 0, output
    whole = out.read_text()
    text = whole.split("B. By group")[0]
    groups = whole.split("B. By group")[1].split("C. Register activity")[0]
    lines = whole.split("C. Register activity")[1].split("C3.")[0]
    nets = whole.split("C3.")[1]
    # by unit: count, flops, internal, switching, leakage, total, share
    assert row(text, "u_regs")[1:8] == ["1", "1", "8.000", "1.000", "0.200", "9.200", "6.1%"]
    assert row(text, "u_context: sample writer")[1:7] == ["1", "1", "3.000", "0.200", "0.200", "3.400"]
    assert row(text, "u_fifos: SRAM macros")[6] == "105.000"
    assert row(text, "hold buffers")[6] == "1.600"
    assert row(text, "clock gates")[6] == "2.600"
    assert row(text, "  of which context sample writer")[6] == "2.600"
    assert row(text, "clock tree buffers and inverters")[6] == "30.100"
    assert row(text, "total")[1:8] == ["7", "2", "123.500", "22.700", "5.700", "151.900", "100.0%"]
    # by group, with the clock-pin estimate: 20 pJ per toggle x 2.8e8 + 20 pJ x 3.5e7
    assert row(groups, "clock network (tree buffers, clock gates)")[5] == "32.700"
    assert row(groups, "  of which clock pin (estimate)")[1] == "6.300"
    assert row(groups, "  of which rest (data, output, leakage)")[1] == "6.300"
    # activity: the every-cycle flop holds 90% of its edges; the gated flop's D pin draws
    # 3 pJ x (1 + P(!CLK) = 0.9375) x 7e7 toggles per second
    assert row(lines, "u_regs")[1:6] == ["1", "1", "90.0%", "9.200", "5.600"]
    assert row(lines, "u_context: sample writer")[6:11] == ["1", "0.500", "3.400", "2.300", "0.407"]
    # nets: 5000 x 2 fF of wire and 5 fF of pins at 2.8e8 toggles: 1/2 x 10.005 pF x 1.08^2 x 2.8e8
    assert row(nets, "clknet_0")[1:8] == ["clkbuf_0_core_clk.X", "sg13g2_buf_4", "2.8e+08", "10.0000", "0.0050", "2",
                                          "1.634"]


def test_an_unparsed_line_fails(run, tmp_path):
    with open(run / "power" / "instances.tsv", "a") as stream:
        stream.write("hold2\tsg13g2_buf_1\tnot-a-number\t0\t0\t0\n")
    status, output = breakdown(run, tmp_path / "out.txt")
    assert status != 0
    assert "instances.tsv:9: cannot parse" in output


def test_an_unparsed_activity_line_fails(run, tmp_path):
    path = run / "activity" / "activity.tcl"
    path.write_text('set "::so::activity(hold1.Y)" {fast}\n' + path.read_text())
    status, output = breakdown(run, tmp_path / "out.txt")
    assert status != 0
    assert "activity.tcl:1: cannot parse" in output


def test_a_missing_file_fails(run, tmp_path):
    os.remove(run / "parasitics" / "slow_1p08V_125C.spef")
    status, output = breakdown(run, tmp_path / "out.txt")
    assert status != 0
    assert "missing file" in output and "spef" in output


def test_a_missing_figure_fails(run, tmp_path):
    report = json.loads((run / "report.json").read_text())
    del report["figures"]["clock_power_mw"]
    (run / "report.json").write_text(json.dumps(report))
    status, output = breakdown(run, tmp_path / "out.txt")
    assert status != 0
    assert "clock_power_mw is missing" in output


def test_totals_that_disagree_fail(run, tmp_path):
    report = json.loads((run / "report.json").read_text())
    report["figures"]["power_mw"] = 152.2  # 0.2% above the instances' 151.9 mW
    (run / "report.json").write_text(json.dumps(report))
    status, output = breakdown(run, tmp_path / "out.txt")
    assert status != 0
    assert "more than 0.1% apart" in output
    assert not (tmp_path / "out.txt").exists()


def test_a_group_that_disagrees_fails(run, tmp_path):
    report = json.loads((run / "report.json").read_text())
    report["figures"]["macro_power_mw"] = 100.0
    (run / "report.json").write_text(json.dumps(report))
    status, output = breakdown(run, tmp_path / "out.txt")
    assert status != 0
    assert "macro group" in output


def test_the_clock_comes_from_the_design(run, tmp_path):
    design = tmp_path / "design.json"
    design.write_text(json.dumps({"clocks": [{"port": "core_clk", "period_ns": 6.25},
                                             {"port": "reg_clk", "period_ns": 12.5}]}))
    out = tmp_path / "breakdown.txt"
    status, output = breakdown(run, out, clock=("--design", str(design)))
    assert status == 0, output
    assert "every-cycle clock: 3.2e+08 toggles/s" in out.read_text()


def test_no_clock_fails(run, tmp_path):
    out = tmp_path / "breakdown.txt"
    status, output = breakdown(run, out, clock=())
    assert status != 0 and "no clock" in output
    design = tmp_path / "design.json"
    design.write_text(json.dumps({"clocks": [{"port": "reg_clk", "period_ns": 12.5}]}))
    status, output = breakdown(run, out, clock=("--design", str(design)))
    assert status != 0 and "want one core_clk" in output
    assert not out.exists()
