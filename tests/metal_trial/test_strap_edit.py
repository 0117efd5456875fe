"""The strap edit of a metal revision moves revision bit 0 to its tie-high with
the blockages of the new straps, and stops on a pair that is not at its base
value, that lacks a blockage or whose free tie drives a load. A blockage laid
beside another net's wire is trimmed to keep the layer's spacing. The blockage
rule flags a tie output without its blockages."""

import os
import re
import subprocess

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "metal_trial")


def edit(case, moved):
    result = subprocess.run(["make", "--no-print-directory", "-s", "metal-case",
                             f"METAL_CASE={os.path.join(CASES, case)}", f"METAL_CASE_EDIT={int(moved)}"],
                            cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def pins(output, label):
    """Net, blockage layers and dont_touch of each tie output, by cell and pin."""
    found = {}
    for line in output.splitlines():
        match = re.match(rf"^{label} PIN (\S+) (\S+) \{{([^}}]*)\}} (\S+)$", line)
        if match:
            found[match.group(1)] = (match.group(2), match.group(3), match.group(4))
    return found


def test_start_follows_the_rule():
    status, output = edit("start.def", moved=False)
    assert status == 0, output
    before = pins(output, "BEFORE")
    assert len(before) == 16
    assert before["u_regs.u_revision_bit_0.u_tielo/L_LO"] == (r"u_regs.metal_revision\[0\]", "Metal3", "free")
    assert before["u_regs.u_revision_bit_0.u_tiehi/L_HI"] == ("u_regs.u_revision_bit_0._1_", "Metal2 Metal3", "free")
    assert "FAULT" not in output


def test_edit_moves_bit_0_alone():
    status, output = edit("start.def", moved=True)
    assert status == 0, output
    before, after = pins(output, "BEFORE"), pins(output, "AFTER")
    assert after["u_regs.u_revision_bit_0.u_tiehi/L_HI"] == (r"u_regs.metal_revision\[0\]", "Metal3", "free")
    assert after["u_regs.u_revision_bit_0.u_tielo/L_LO"] == ("u_regs.u_revision_bit_0._1_", "Metal2 Metal3", "free")
    assert {pin: value for pin, value in after.items() if "revision_bit_0." not in pin} == \
        {pin: value for pin, value in before.items() if "revision_bit_0." not in pin}
    assert "AFTER BLOCKAGES 24 CELLS 24" in output
    assert "3 blockages deleted and 3 laid for the new straps" in output
    assert "FAULT" not in output


def test_bit_already_on_its_tie_high_stops():
    status, output = edit("bit0_high.def", moved=True)
    assert status != 0
    assert "FLW-0452" in output
    assert "not at its base value" in output
    assert "AFTER" not in output


def test_missing_blockage_is_a_fault_and_stops_the_edit():
    status, output = edit("blockage_missing.def", moved=False)
    assert status == 0, output
    assert ("BEFORE FAULT u_regs.u_revision_bit_0.u_tiehi/L_HI has blockages on {Metal3}, not on {Metal2 Metal3}"
            in output)
    status, output = edit("blockage_missing.def", moved=True)
    assert status != 0
    assert "FLW-0454" in output
    assert "AFTER" not in output


def test_free_tie_with_a_load_stops():
    status, output = edit("free_loaded.def", moved=True)
    assert status != 0
    assert "FLW-0453" in output
    assert "AFTER" not in output


def test_blockage_beside_a_wire_is_trimmed():
    status, output = edit("neighbour.def", moved=True)
    assert status == 0, output
    assert ("The Metal2 blockage over u_regs.u_revision_bit_0.u_tielo/L_LO is trimmed from (3.015 6.330)-(3.505 7.075)"
            " to (3.190 6.330)-(3.505 7.075) um, clear of u_regs.neighbour_net_0." in output)
    after = pins(output, "AFTER")
    assert after["u_regs.u_revision_bit_0.u_tielo/L_LO"] == ("u_regs.u_revision_bit_0._1_", "Metal2 Metal3", "free")
    assert output.count("FLW-0457") == 1
    assert "FAULT" not in output


def test_untrimmed_blockage_beside_a_wire_is_a_fault():
    status, output = edit("neighbour_untrimmed.def", moved=False)
    assert status == 0, output
    assert ("BEFORE FAULT u_regs.u_revision_bit_0.u_tielo/L_LO has blockages on {Metal3}, not on {Metal2 Metal3}"
            in output)


def test_wire_across_the_freed_pin_stops():
    status, output = edit("neighbour_across.def", moved=False)
    assert status == 0, output
    assert "FAULT" not in output
    status, output = edit("neighbour_across.def", moved=True)
    assert status != 0
    assert "FLW-0455" in output
    assert "AFTER" not in output
