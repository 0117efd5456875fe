"""The project's SRAM model against the kit's behavioural core, and the comparison failing on faults."""

import os
import shutil
import subprocess

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
MODEL = os.path.join("tb", "models", "RM_IHPSG13_2P_256x32_c2_bm_bist.v")
KIT_CORE = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog",
                        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
BENCH = os.path.join("tests", "sram_model", "sram_model_tb.sv")


def compare(tmp_path, runs, model=MODEL):
    runs_file = tmp_path / "runs.txt"
    runs_file.write_text("".join(run + "\n" for run in runs))
    result = subprocess.run(["make", "--no-print-directory", "bench", "BENCH_TOP=sram_model_tb",
                             f"BENCH_DIR={tmp_path / 'bench'}", f"BENCH_RUNS={runs_file}",
                             f"BENCH_INPUTS={model} {KIT_CORE} {BENCH}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    logs = [(tmp_path / "bench" / "runs" / f"{n:02d}.log") for n in range(1, len(runs) + 1)]
    return result.returncode, result.stdout + result.stderr, [log.read_text() if log.exists() else "" for log in logs]


def test_model_matches_kit_core(tmp_path):
    assert os.path.exists(KIT_CORE), KIT_CORE
    # the masks name macros 1, 2 and 3, and the bench's single instance is macro 0
    status, output, logs = compare(tmp_path, ["+seed=1", "+sram_fault=2,ab,sa1,3,7",
                                              "+sram_fault=2,a,sa1,3,7:c,b,wsa0,5,1"])
    assert status == 0, output
    assert "3 runs, 0 failed" in output, output
    for log in logs:
        assert "BENCH PASS" in log and "0 errors" in log, log
        assert "sram fault" not in log, log


def test_comparison_fails_on_faults(tmp_path):
    runs = ["+sram_fault=1,a,sa1,3,7", "+sram_fault=1,b,sa0,c5,20", "+sram_fault=1,ab,cf1,4,9,5",
            "+sram_fault=1,a,wsa0,2,11", "+sram_fault=1,b,wsa1,6,30", "+sram_fault=6,a,sa1,3,7:1,b,wsa1,6,30"]
    status, output, logs = compare(tmp_path, runs)
    assert status != 0, output
    assert f"{len(runs)} runs, {len(runs)} failed" in output, output
    for run, log in zip(runs, logs):
        assert "sram fault: macro 0" in log, log
        errors = [line for line in log.splitlines() if line.startswith("BENCH ERROR")]
        assert errors and "BENCH FAIL" in log, (run, log)


def test_comparison_fails_on_bad_model(tmp_path):
    shutil.copytree(os.path.join(ROOT, "tb", "models"), tmp_path / "tb" / "models")
    with open(os.path.join(ROOT, "tests", "cases", "sram_model", "write_through.patch")) as patch:
        applied = subprocess.run(["patch", "-p1", "-d", str(tmp_path)], stdin=patch, capture_output=True, text=True)
    assert applied.returncode == 0, applied.stdout + applied.stderr
    status, output, logs = compare(tmp_path, ["+seed=1"], model=str(tmp_path / MODEL))
    assert status != 0 and "1 runs, 1 failed" in output, output
    assert "BENCH ERROR" in logs[0] and "BENCH FAIL" in logs[0], logs[0]


def test_macro_named_twice_fails(tmp_path):
    status, output, logs = compare(tmp_path, ["+sram_fault=3,a,sa1,3,7:1,b,wsa0,4,2"])
    assert status != 0 and "1 runs, 1 failed" in output, output
    assert "names a macro in more than one group" in logs[0], logs[0]
