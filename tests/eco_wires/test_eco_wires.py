"""The wiring comparison passes a change that touches only its own nets, and fails any other difference."""

import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "eco_wires.py")
CASES = os.path.join(ROOT, "tests", "cases", "eco_wires")


def run(tmp_path, after=None, changes=None, before=None):
    report = tmp_path / "report.txt"
    result = subprocess.run([sys.executable, CHECK, before or os.path.join(CASES, "before.def"),
                             after or os.path.join(CASES, "after.def"),
                             changes or os.path.join(CASES, "changes.txt"), str(report)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def edited(tmp_path, name, old, new, source="after.def"):
    text = open(os.path.join(CASES, source)).read()
    assert old in text
    path = tmp_path / name
    path.write_text(text.replace(old, new))
    return str(path)


def test_own_nets_only_passes(tmp_path):
    status, output = run(tmp_path)
    assert status == 0, output
    assert "wired anew or added or removed 3, kept word for word 1" in output
    assert "eco wires: PASS" in output


def test_untouched_net_wired_anew_fails(tmp_path):
    after = edited(tmp_path, "moved.def", "( 0 2000 ) ( 1000 * )", "( 0 2000 ) ( 960 * )")
    status, output = run(tmp_path, after=after)
    assert status == 1
    assert "net a wired anew, and the change does not name it" in output


def test_moved_cell_fails(tmp_path):
    after = edited(tmp_path, "cell.def", "PLACED ( 1000 2000 )", "PLACED ( 1480 2000 )")
    status, output = run(tmp_path, after=after)
    assert status == 1
    assert "COMPONENTS: 1 statements differ, first u_and" in output


def test_supply_wiring_change_fails(tmp_path):
    after = edited(tmp_path, "grid.def", "( 9000 3780 )", "( 8000 3780 )")
    status, output = run(tmp_path, after=after)
    assert status == 1
    assert "SPECIALNETS: 1 statements differ" in output


def test_listed_net_left_alone_fails(tmp_path):
    changes = edited(tmp_path, "changes.txt", "net rewired x\n", "net rewired x\nnet rewired a\n", source="changes.txt")
    status, output = run(tmp_path, changes=changes)
    assert status == 1
    assert "net a is listed as rewired but is unchanged" in output


def test_unlisted_new_net_fails(tmp_path):
    changes = edited(tmp_path, "changes.txt", "net added eco_x_n\n", "", source="changes.txt")
    status, output = run(tmp_path, changes=changes)
    assert status == 1
    assert "net eco_x_n added, and the change does not name it" in output


def test_missing_section_cannot_pass(tmp_path):
    after = edited(tmp_path, "cut.def", "SPECIALNETS 1 ;", "XSPECIALNETS 1 ;")
    status, output = run(tmp_path, after=after)
    assert status == 1
    assert "no SPECIALNETS section" in output


def test_unreadable_change_list_cannot_pass(tmp_path):
    changes = edited(tmp_path, "changes.txt", "net added eco_x_n", "net grown eco_x_n", source="changes.txt")
    status, output = run(tmp_path, changes=changes)
    assert status == 1
    assert "unreadable line" in output
