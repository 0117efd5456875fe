"""Sections D to I of the power breakdown on a hand-written run, and each section refusing a run it cannot read."""

import json
import os
import re
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "power_breakdown.py")
CASE = os.path.join(ROOT, "tests", "cases", "power_causes")


def breakdown(run, out, *extra):
    command = [sys.executable, SCRIPT, "--run", str(run), "--out", str(out),
               "--liberty", os.path.join(CASE, "cells.lib"), "--clock-toggles", "2.8e8", "--causes", *extra]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def section(text, start, end=None):
    part = text.split(start, 1)[1]
    return part.split(end, 1)[0] if end else part


def row(text, name):
    lines = [line for line in text.splitlines() if line.startswith(name + "  ")]
    assert len(lines) == 1, f"{name}: {lines}"
    return re.split(r"\s{2,}", lines[0].strip())


def edit(path, old, new):
    text = path.read_text()
    assert old in text, old
    path.write_text(text.replace(old, new))


@pytest.fixture()
def run(tmp_path):
    folder = tmp_path / "run"
    shutil.copytree(os.path.join(CASE, "run"), folder)
    return folder


def test_sections_of_the_hand_written_run(run, tmp_path):
    out = tmp_path / "breakdown.txt"
    candidates = tmp_path / "candidates.txt"
    status, output = breakdown(run, out, "--bist-run", str(run), "--candidates", str(candidates))
    assert status == 0, output
    text = out.read_text()

    # D: the trunk reaches both branches; pins are the two buffer inputs (4 fF each)
    clock = section(text, "D. Clock network", "D2.")
    assert row(clock, "port and trunk")[1:7] == ["1", "0.300", "0.008", "4.000", "6.000", "10.000"]
    # four free-running clock pins at 10 pJ x 2.8e8, each capped at its flop's internal power
    assert row(clock, "free-running tree")[1:9] == ["1", "0.200", "0.011", "2.000", "3.000", "5.000", "4", "9.600"]
    # gate CLK 3 fF and the macro's two clock pins of 50 fF
    assert row(clock, "macro edges")[1:7] == ["1", "0.050", "0.103", "1.000", "1.000", "2.000"]
    assert row(clock, "gated: capture gates, port B")[6:9] == ["1.000", "1", "0.028"]
    assert row(clock, "gates: context sample writer")[6:9] == ["1.000", "1", "0.350"]
    assert row(clock, "total")[1:3] == ["6", "0.620"]
    assert row(section(text, "D3.", "E. "), "u_fifos.g_fifo[0]")[1:4] == ["1", "0.050", "2.000"]

    # E2: bits change in 10% and 20% of the 1.4e8 edges
    registers = section(text, "E2.", "F. ")
    assert row(registers, "u_pipeline: stage 2")[1:8] == ["u_pipeline.s2_sum", "2", "0.150", "0.200", "0.300",
                                                          "0.280", "holds"]
    assert row(section(text, "E. ", "E2."), "u_pipeline: stage 2")[1:5] == ["2", "2", "0", "6.000"]
    assert "u_pipeline.s2_sum  2  0.200-0.300  6.000  6.000" in candidates.read_text()

    # F: A_CLK draws 10 pJ a toggle while A_MEN is high (25%), B_CLK always
    macros = section(text, "F. ", "G. ")
    assert row(macros, "workload  u_fifos  A_CLK")[-1] == "0.700"
    assert row(macros, "workload  u_fifos  B_CLK")[-1] == "2.800"

    assert row(section(text, "G. ", "H. "), "rebuffer")[1:5] == ["1", "0.500", "1.500", "2.000"]
    assert row(section(text, "H. ", "I. "), "u_pipeline: other")[1:5] == ["1", "0.300", "0.700", "1.000"]
    assert row(section(text, "I. "), "u_fifos.g_fifo[0]")[1:3] == ["0.00%", "1.00%"]


def test_the_earlier_run_is_scaled_by_the_periods(run, tmp_path):
    design = tmp_path / "design.json"
    design.write_text(json.dumps({"clocks": [{"port": "core_clk", "period_ns": 6.25}]}))
    earlier = tmp_path / "earlier.json"
    earlier.write_text(json.dumps({"clocks": [{"port": "core_clk", "period_ns": 7.142}]}))
    out = tmp_path / "breakdown.txt"
    command = [sys.executable, SCRIPT, "--run", str(run), "--out", str(out), "--liberty",
               os.path.join(CASE, "cells.lib"), "--design", str(design), "--causes", "--earlier-run", str(run),
               "--earlier-design", str(earlier)]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    text = out.read_text()
    # 10 mW of dynamic power times 7.142 / 6.25
    assert row(section(text, "D. Clock network", "D2."), "port and trunk")[-3:] == ["0.300", "11.427", "-1.427"]
    assert row(section(text, "G. ", "H. "), "rebuffer")[-2:] == ["2.285", "-0.285"]


def test_a_cell_reached_twice_on_the_clock_fails(run, tmp_path):
    edit(run / "parasitics" / "slow_1p08V_125C.spef", "*I *12:CLK I *D sg13g2_slgcp_1\n",
         "*I *12:CLK I *D sg13g2_slgcp_1\n*I clkbuf_2:A I *D sg13g2_buf_4\n")
    status, output = breakdown(run, tmp_path / "out.txt")
    assert status != 0
    assert "clkbuf_2 is reached twice on the clock network" in output
    assert not (tmp_path / "out.txt").exists()


def test_no_core_clock_port_fails(run, tmp_path):
    edit(run / "parasitics" / "slow_1p08V_125C.spef", "*1 core_clk\n", "*1 other_clk\n")
    status, output = breakdown(run, tmp_path / "out.txt")
    assert status != 0 and "no net driven by the port core_clk" in output


def test_q_toggling_more_than_the_clock_fails(run, tmp_path):
    edit(run / "activity" / "activity.tcl", 'sum\\[1\\]\\$_DFF_PP0_.Q)" {2.8e+07 0.5}',
         'sum\\[1\\]\\$_DFF_PP0_.Q)" {2e+08 0.5}')
    status, output = breakdown(run, tmp_path / "out.txt")
    assert status != 0 and "more than its 1.4e+08 clock edges" in output


def test_a_macro_pin_without_activity_fails(run, tmp_path):
    edit(run / "activity" / "activity.tcl", 'set "::so::activity(u_fifos.g_fifo\\[0\\].u_ram.u_macro.B_CLK)" '
         '{2.8e+08 0.5}\n', "")
    status, output = breakdown(run, tmp_path / "out.txt")
    assert status != 0 and "no activity for the macro pin u_fifos.g_fifo[0].u_ram.u_macro.B_CLK" in output


def test_a_repair_cell_that_is_no_buffer_fails(run, tmp_path):
    edit(run / "power" / "instances.tsv", "rebuffer1\tsg13g2_buf_1", "rebuffer1\tsg13g2_nand2_1")
    status, output = breakdown(run, tmp_path / "out.txt")
    assert status != 0 and "rebuffer1 is a sg13g2_nand2_1, not a buffer" in output


def test_logic_of_an_unknown_unit_fails(run, tmp_path):
    edit(run / "power" / "instances.tsv", "u_pipeline._100_", "u_bogus._100_")
    status, output = breakdown(run, tmp_path / "out.txt")
    assert status != 0 and "cannot place the logic cell u_bogus._100_" in output


def test_a_read_flag_without_its_q_fails(run, tmp_path):
    edit(run / "activity" / "activity.tcl", 'a_read_issued\\$_DFF_PP0_.Q)', 'a_read_issued\\$_DFF_PP0_.Q_N)')
    status, output = breakdown(run, tmp_path / "out.txt")
    assert status != 0 and "no activity for the read flag of u_fifos.g_fifo[0] port A" in output
