"""The floorplan check passes a layout that follows the plan and fails each broken copy of it."""

import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
CONFIG = os.path.join(ROOT, "flow", "config.mk")
CASES = os.path.join(ROOT, "tests", "cases", "floorplan")
sys.path.insert(0, CASES)
import make_def  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEFS = [os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lef", name)
        for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")]
LEFS += [os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                      "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"), make_def.TAP_LEF]


def write_case(tmp_path, mutation):
    path = tmp_path / f"{mutation}.def"
    path.write_text(make_def.mutate(make_def.Layout(CONFIG), mutation).text())
    return path


def run_check(def_path, config=CONFIG, lefs=(), spares=None, options=()):
    result = subprocess.run([sys.executable, CHECK, "--def", str(def_path), "--config", str(config),
                             *[argument for lef in lefs for argument in ("--lef", lef)],
                             *(["--spares", str(spares)] if spares else []), *map(str, options)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_good_layout_passes(tmp_path):
    status, output = run_check(write_case(tmp_path, "good"))
    assert status == 0, output
    assert "FLOORPLAN CHECK PASSED" in output
    assert "scan chains: [3, 3, 3, 3, 3, 3, 3, 3]" in output
    assert "spare groups: 1, 15 cells, 11 of them gates and flops for 42 logic cells" in output


@pytest.mark.parametrize("mutation,rule", sorted(make_def.MUTATIONS.items()))
def test_broken_layout_fails(tmp_path, mutation, rule):
    status, output = run_check(write_case(tmp_path, mutation), lefs=LEFS)
    assert status == 1, output
    assert f"FAIL {rule}:" in output, output


def test_spare_flop_on_reg_clk_passes(tmp_path):
    status, output = run_check(write_case(tmp_path, "reg_clk_pair"))
    assert status == 0, output
    assert "spare groups: 1, 18 cells, 13 of them gates and flops" in output


def test_spare_groups_reach_every_region():
    """The stored layouts: one spare group beside the chains, and the same
    with logic in the central band that no group reaches."""
    report = os.path.join(CASES, "spares_good.txt")
    status, output = run_check(os.path.join(CASES, "spares_good.def"), spares=report)
    assert status == 0, output
    assert "spare groups: worst distance 121.42 um (limit 150 um)" in output
    assert "15 inserted, 15 found, 0 missing, 0 extra, 0 changed" in output

    status, output = run_check(os.path.join(CASES, "spares_no_group.def"), spares=report)
    assert status == 1, output
    assert "FAIL spares: 5 cells lie farther than 150 um from every spare group" in output


def test_stored_layouts_follow_the_generator():
    for name, mutation in (("spares_good", "good"), ("spares_no_group", "region_without_group")):
        layout = make_def.mutate(make_def.Layout(CONFIG), mutation)
        assert open(os.path.join(CASES, f"{name}.def")).read() == layout.text(), name
    assert open(os.path.join(CASES, "spares_good.txt")).read() == \
        make_def.mutate(make_def.Layout(CONFIG), "good").spare_report()
    for name in make_def.CHANGE_LISTS:
        assert open(os.path.join(CASES, name)).read() == make_def.change_list(CONFIG, name), name


def test_spares_against_the_insertion_report(tmp_path):
    layout = make_def.mutate(make_def.Layout(CONFIG), "good")
    report = tmp_path / "spare_cells.txt"
    report.write_text(layout.spare_report() + "  spare_000_nand2_2 sg13g2_nand2_1\n")
    status, output = run_check(write_case(tmp_path, "good"), spares=report)
    assert status == 1, output
    assert "FAIL spares: 1 spares inserted but missing: spare_000_nand2_2" in output

    report.write_text(layout.spare_report().replace("spare_000_buf_0 sg13g2_buf_2", "spare_000_buf_0 sg13g2_buf_4"))
    status, output = run_check(write_case(tmp_path, "good"), spares=report)
    assert status == 1, output
    assert "FAIL spares: 1 spares of another cell than inserted: spare_000_buf_0" in output

    status, output = run_check(write_case(tmp_path, "good"), spares=tmp_path / "absent.txt")
    assert status == 2, output
    assert "CANNOT RUN" in output


def test_overfull_core_fails(tmp_path):
    config = tmp_path / "config.mk"
    text = open(CONFIG).read()
    config.write_text(re.sub(r"(?m)^export FLOOR_UTILIZATION_MARGIN = .*$",
                             "export FLOOR_UTILIZATION_MARGIN = -0.40", text))
    status, output = run_check(write_case(tmp_path, "good"), config)
    assert status == 1, output
    assert "FAIL utilization:" in output


def test_routed_layout_leaves_out_fill_taps_and_clock_buffers(tmp_path):
    lefs = LEFS
    status, output = run_check(write_case(tmp_path, "good"), lefs=lefs)
    assert status == 0, output
    planned = float(re.search(r"utilization ([\d.]+)", output).group(1))

    # Each of the fill, the taps and the clock buffers alone would take the
    # routed copy over a limit just above the planned layout's utilization
    config = tmp_path / "config.mk"
    margin = planned + 0.001 - make_def.read_numbers(CONFIG)["FLOOR_UTILIZATION"]
    config.write_text(re.sub(r"(?m)^export FLOOR_UTILIZATION_MARGIN = .*$",
                             f"export FLOOR_UTILIZATION_MARGIN = {margin:.4f}", open(CONFIG).read()))
    status, output = run_check(write_case(tmp_path, "routed"), config, lefs)
    assert status == 0, output
    assert f"utilization {planned:.3f}" in output
    assert re.search(r"left out: clock buffers 4536 um2, fill and taps (\d+) um2, spare groups 203 um2", output), output

    status, output = run_check(write_case(tmp_path, "routed_logic_buffers"), config, lefs)
    assert status == 1, output
    assert "FAIL utilization:" in output


def test_missing_layout_cannot_pass(tmp_path):
    status, output = run_check(tmp_path / "absent.def")
    assert status == 2, output
    assert "CANNOT RUN" in output


def test_revision_bits_follow_the_value(tmp_path):
    bit = ("bit 0: u_regs.metal_revision\\[0\\] is driven by u_regs.u_revision_bit_0.u_{}, "
           "not u_regs.u_revision_bit_0.u_{} alone")
    status, output = run_check(write_case(tmp_path, "good"))
    assert status == 0, output
    assert "value 0x00" in output

    # Bit 0 moved onto its tie-high, as a metal change does it
    high = write_case(tmp_path, "revision_bit0_high")
    status, output = run_check(high)
    assert status == 1, output
    assert "FAIL revision: " + bit.format("tiehi", "tielo") in output
    status, output = run_check(high, options=["--revision", 1])
    assert status == 0, output
    assert "value 0x01" in output

    status, output = run_check(write_case(tmp_path, "good"), options=["--revision", 1])
    assert status == 1, output
    assert "FAIL revision: " + bit.format("tielo", "tiehi") in output
    assert [line[:14] for line in output.splitlines() if line.startswith("FAIL ")] == ["FAIL revision:"], output

    # The pair's other tie must drive nothing
    status, output = run_check(write_case(tmp_path, "revision_low_tie_drives"), options=["--revision", 1])
    assert status == 1, output
    assert "FAIL revision: bit 0: u_regs.u_revision_bit_0.u_tielo drives u_regs.read_revision_1/B" in output

    status, output = run_check(high, options=["--revision", 256])
    assert status == 2, output
    assert "CANNOT RUN: revision 256 does not fit in 8 bits" in output


def test_spares_used_by_a_metal_change(tmp_path):
    used = write_case(tmp_path, "spare_used_in_logic")
    status, output = run_check(used)
    assert status == 1, output
    assert "FAIL spares: 2 spare inputs not on their group's own tie cell: spare_000_nand2_0/A, " \
        "spare_000_nand2_0/B" in output

    status, output = run_check(used, options=["--used", os.path.join(CASES, "changes_spare_used.txt")])
    assert status == 0, output
    assert "change list changes_spare_used.txt: 1 spares used in 1 groups (000): spare_000_nand2_0" in output
    assert "spare groups: 1, 15 cells, 11 of them gates and flops for 42 logic cells" in output
    assert re.search(r"unused spares: 10 gates and flops for 43 logic cells \(23.26%\), worst distance [\d.]+ um "
                     r"from \S+ to group 000 over the 1 groups that keep one, 0 cells beyond 150 um", output), output

    # The list must carry the layout's nets, and name spares alone
    status, output = run_check(used, options=["--used", os.path.join(CASES, "changes_other_net.txt")])
    assert status == 1, output
    assert "FAIL spares: 1 pins of used spares differ from the change list: " \
        "spare_000_nand2_0/B on chain4_flop0_q, not chain5_flop0_q" in output
    status, output = run_check(used, options=["--used", os.path.join(CASES, "changes_not_spare.txt")])
    assert status == 1, output
    assert "FAIL spares: u_regs.read_revision_2 in the change list is not a spare of the layout" in output

    status, output = run_check(used, options=["--used", os.path.join(CASES, "changes_unparsed.txt")])
    assert status == 2, output
    assert "line not understood: net renamed eco_spare_y" in output
    status, output = run_check(used, options=["--used", tmp_path / "absent.txt"])
    assert status == 2, output
    assert "CANNOT RUN" in output


def test_unused_spares_stay_checked(tmp_path):
    """A spare that the list does not name must still be tied, and a used
    flop must still be clocked by its own gate alone."""
    status, output = run_check(write_case(tmp_path, "untied_spare_input"),
                               options=["--used", os.path.join(CASES, "changes_spare_used.txt")])
    assert status == 1, output
    assert "FAIL spares: 1 spare inputs not on their group's own tie cell: spare_000_nand2_1/B" in output

    layout = make_def.mutate(make_def.Layout(CONFIG), "spare_flop_on_clock")
    changes = tmp_path / "changes.txt"
    changes.write_text(layout.change_list(["spare_000_sdfrbpq_0"]))
    status, output = run_check(write_case(tmp_path, "spare_flop_on_clock"), options=["--used", changes])
    assert status == 1, output
    assert "1 spares used in 1 groups" in output
    assert "FAIL spares: spare_000_sdfrbpq_0 is not clocked by its own clock gate alone" in output


def test_revision_tie_output_covered_by_another_net(tmp_path):
    """The stored layout has another net's Metal2 wire along the track over
    bit 0's tie-high output; the check fails it and passes the tie-low's own
    net stacked up to Metal3 over its pin."""
    stored = os.path.join(CASES, "revision_covered.def")
    assert open(stored).read() == make_def.mutate(make_def.Layout(CONFIG), "revision_tie_high_covered").text()
    status, output = run_check(stored)
    assert status == 1, output
    assert ("FAIL revision: u_regs.u_revision_bit_0.u_tiehi/L_HI: u_regs.cover_0 covers the tie output "
            "on Metal2") in output
    assert "16 pins, 1 routed shapes of 1 nets around them on Metal1 to Metal3, 1 covering one" in output

    status, output = run_check(write_case(tmp_path, "revision_tie_low_covered"))
    assert status == 1, output
    assert [line for line in output.splitlines() if line.startswith("FAIL ")] == [
        "FAIL revision: u_regs.u_revision_bit_3.u_tielo/L_LO: u_regs.cover_3 covers the tie output on Metal3"]

    status, output = run_check(write_case(tmp_path, "revision_own_stub"))
    assert status == 0, output
    assert "4 routed shapes of 1 nets around them on Metal1 to Metal3, 0 covering one" in output


def test_miss_of_the_start_is_carried(tmp_path):
    layout = write_case(tmp_path, "square_die")
    status, output = run_check(layout)
    assert status == 1, output
    start_log = tmp_path / "start.log"
    start_log.write_text(output)
    status, output = run_check(layout, options=("--start-log", start_log))
    assert status == 0, output
    assert re.search(r"^CARRIED outline: ", output, re.M), output
    assert not re.search(r"^FAIL ", output, re.M), output
    assert "FLOORPLAN CHECK PASSED" in output


def test_miss_that_the_start_lacks_fails(tmp_path):
    status, output = run_check(write_case(tmp_path, "good"))
    assert status == 0, output
    start_log = tmp_path / "start.log"
    start_log.write_text(output)
    status, output = run_check(write_case(tmp_path, "square_die"), options=("--start-log", start_log))
    assert status == 1, output
    assert re.search(r"^FAIL outline: ", output, re.M), output
    assert "CARRIED" not in output


def test_start_log_without_its_closing_line_cannot_run(tmp_path):
    status, output = run_check(write_case(tmp_path, "square_die"),
                               options=("--start-log", os.path.join(CASES, "start_log_cut.txt")))
    assert status == 2, output
    assert "FLOORPLAN CHECK CANNOT RUN" in output
