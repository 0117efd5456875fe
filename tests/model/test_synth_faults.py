"""Synthesis stops on RTL whose revision cells or nets it cannot find by name."""

import os
import shutil
import subprocess

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FAULTS = os.path.join(ROOT, "tests", "cases", "synth_faults")


@pytest.mark.parametrize("patch_name, message", [
    ("revision_cell_name.patch", "expected 16 revision cells, found 14"),
    ("revision_net_name.patch", "expected 8 revision nets, found 0"),
])
def test_synthesis_stops_on_fault(tmp_path, patch_name, message):
    shutil.copytree(os.path.join(ROOT, "rtl"), tmp_path / "rtl")
    with open(os.path.join(FAULTS, patch_name)) as patch:
        applied = subprocess.run(["patch", "-p1", "-d", str(tmp_path)], stdin=patch, capture_output=True, text=True)
    assert applied.returncode == 0, applied.stdout + applied.stderr
    sources = " ".join(sorted(str(path) for path in (tmp_path / "rtl").glob("*.sv")))
    synth_dir = tmp_path / "synth"
    result = subprocess.run(["make", "--no-print-directory", "synth", f"SYNTH_DIR={synth_dir}", f"RTL={sources}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=1800)
    assert result.returncode != 0, result.stdout + result.stderr
    log = (synth_dir / "synth.log").read_text()
    assert message in log, log[-2000:]
    assert not (synth_dir / "mikulov_ssc.v").exists()
