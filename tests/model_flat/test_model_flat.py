"""The model against flat table is built from complete sessions and refused for a missing figure or session."""

import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TOOL = os.path.join(ROOT, "scripts", "model_flat.py")
CASES = os.path.join(ROOT, "tests", "cases", "model_flat")


def run_tool(*arguments):
    result = subprocess.run([sys.executable, TOOL, *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def build_table(out, model="model_slow.txt", flat="flat_slow.txt"):
    return run_tool("table", "--corner", "slow", os.path.join(CASES, flat), os.path.join(CASES, model),
                    "--out", str(out))


def test_complete_sessions_give_the_table(tmp_path):
    out = tmp_path / "table.txt"
    status, output = build_table(out)
    assert status == 0, output
    text = out.read_text()
    assert "Corner slow: model mikulov_ssc_slow.lib, mikulov_ssc_model.v against flat 6_final.odb" in text
    assert "smp        core_clk  setup               -0.812      -0.685              0.127" in text
    assert "bist_en    core_clk  hold                 1.045       1.155              0.110" in text
    assert "sym_out    core_clk  clk_to_out_max       2.683       2.683              0.000" in text
    assert "axi_in     reg_clk   hold                -0.009       0.019              0.028" in text
    assert "Largest difference: +0.169 ns, sym_ready setup at slow" in text
    assert len([line for line in text.splitlines() if line.startswith(("smp ", "sym", "bist", "axi"))]) == 14


def test_missing_figure_fails(tmp_path):
    out = tmp_path / "table.txt"
    out.write_text("a table of an earlier run\n")
    status, output = build_table(out, model="model_slow_func.txt")
    assert status == 1, output
    assert "slow bist_en setup: no timed path on the model side" in output
    assert "slow bist_en hold: no timed path on the model side" in output
    assert not out.exists()


def test_unfinished_session_fails(tmp_path):
    out = tmp_path / "table.txt"
    status, output = build_table(out, model="model_slow_unfinished.txt")
    assert status == 1, output
    assert "no closing line, so the model session at slow did not finish" in output
    assert not out.exists()


def test_session_without_figures_fails(tmp_path):
    out = tmp_path / "table.txt"
    status, output = build_table(out, model="model_fast.txt")
    assert status == 1, output
    assert "missing, so the model session at slow did not finish" in output


def test_sides_swapped_fail(tmp_path):
    status, output = build_table(tmp_path / "table.txt", model="flat_slow.txt", flat="model_slow.txt")
    assert status == 1, output
    assert "holds side model at slow, expected flat at slow" in output


def test_wrapper_passes_every_port(tmp_path):
    out = tmp_path / "wrapper.v"
    status, output = run_tool("wrapper", "--netlist", os.path.join(CASES, "block.v"), "--top", "mikulov_ssc",
                              "--out", str(out))
    assert status == 0, output
    lines = out.read_text().splitlines()
    assert "module mikulov_ssc_model (core_clk, smp_valid, smp_i, sym_data);" in lines
    assert "  input [11:0] smp_i;" in lines
    assert "  output [15:0] sym_data;" in lines
    assert ("  mikulov_ssc u_block (.core_clk(core_clk), .smp_valid(smp_valid), .smp_i(smp_i), "
            ".sym_data(sym_data));") in lines


def test_wrapper_without_its_module_fails(tmp_path):
    status, output = run_tool("wrapper", "--netlist", os.path.join(CASES, "block.v"), "--top", "other_block",
                              "--out", str(tmp_path / "wrapper.v"))
    assert status == 1, output
    assert "no module other_block" in output
