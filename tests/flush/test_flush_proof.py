"""The flush proofs complete with their expected results, and a proof stopped by its time limit
fails the target."""

import os
import subprocess

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

EXPECTED = [
    ("length", "PASS"),
    ("length_one_cycle_hold", "FAIL"),
    ("shortest_4", "PASS"),
    ("shortest_5", "FAIL"),
    ("record_taken_held", "PASS"),
    ("record_run_reset_high", "FAIL"),
]


def flush_proof(work, **settings):
    environment = dict(os.environ, FLUSH_PROOF_DIR=str(work), **settings)
    result = subprocess.run(["make", "--no-print-directory", "flush-proof"], cwd=ROOT, env=environment,
                            capture_output=True, text=True, timeout=3600)
    return result.returncode, result.stdout + result.stderr


def test_flush_proofs(tmp_path):
    status, output = flush_proof(tmp_path)
    assert status == 0, output
    for name, result in EXPECTED:
        assert f"PASS flush proof {name}: {result} as expected" in output, output
    assert f"{len(EXPECTED)} passed, 0 failed" in output, output


def test_time_limit_fails(tmp_path):
    status, output = flush_proof(tmp_path, FLUSH_PROOF_TIMEOUT="1")
    assert status != 0, output
    assert "FAIL flush proof length: none (stopped after 1 s), expected PASS" in output, output
    assert "FAIL flush proof record_taken_held: none (stopped after 1 s), expected PASS" in output, output
