"""The clock gates of the tracking pipeline and the SRAM wrapper against release 2.0, and the proof's
failure on a gate enable that misses a change."""

import os
import shutil
import subprocess

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FAULTS = os.path.join(ROOT, "tests", "cases", "gate_proof")
UNITS = ("tracking_pipeline", "sram_2p_256x32")


def prove(build, *settings):
    result = subprocess.run(["make", "--no-print-directory", "gate-proof", f"GATE_PROOF_DIR={build}", *settings],
                            cwd=ROOT, capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout + result.stderr


def verdict(build, unit, against):
    path = build / unit / against / "result.txt"
    assert path.exists(), f"no result for {unit} against {against}"
    return path.read_text().strip()


def test_gates_equal_to_release_2_0(tmp_path):
    status, output = prove(tmp_path)
    assert status == 0, output
    for unit in UNITS:
        assert verdict(tmp_path, unit, "release") == "equal", output
        assert verdict(tmp_path, unit, "own") == "equal", output


@pytest.mark.parametrize("patch_name, unit", [
    # soft_shift left out of the S2 enable, so a new shift alone never reaches S2
    ("s2_soft_shift_left_out.patch", "tracking_pipeline"),
    # the S6 enable compares the count before its step on a dump
    ("s6_count_without_dump.patch", "tracking_pipeline"),
    # the port B gate opened by port A's read flag
    ("b_port_gate_on_a_flag.patch", "sram_2p_256x32"),
])
def test_proof_fails_on_broken_enable(tmp_path, patch_name, unit):
    shutil.copytree(os.path.join(ROOT, "rtl"), tmp_path / "rtl")
    with open(os.path.join(FAULTS, patch_name)) as patch:
        applied = subprocess.run(["patch", "-p1", "-d", str(tmp_path)], stdin=patch, capture_output=True, text=True)
    assert applied.returncode == 0, applied.stdout + applied.stderr
    build = tmp_path / "build"
    status, output = prove(build, f"GATE_PROOF_RTL={tmp_path / 'rtl'}", f"GATE_PROOF_UNITS={unit}")
    assert status != 0, output
    assert verdict(build, unit, "release") == "different", output
    # the netlist still follows the broken RTL, so the difference is the fault's
    assert verdict(build, unit, "own") == "equal", output
    assert not (build / unit / "passed").exists()
