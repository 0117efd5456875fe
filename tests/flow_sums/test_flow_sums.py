"""The layout stages are remade when the contents of the scripts and settings they read change, not their dates.

The stage rules of flow/flow.mk run on a copy of flow/ with a stand-in for the layout tool's make, which records each
stage it is asked for and writes that stage's database.
"""

import os
import shutil
import subprocess
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

STAND_IN = """#!/bin/sh
# Stand-in for the layout tool's make: records the stage and writes its database
for arg in "$@"; do
  case "$arg" in
    do-1_synth) out=1_synth.odb ;;
    do-floorplan) out=2_floorplan.odb ;;
    do-place) out=3_place.odb ;;
    do-cts) out=4_cts.odb ;;
    do-5_1_grt) out=5_1_grt.odb ;;
    do-*) echo "unexpected stage $arg" >&2; exit 1 ;;
    *) continue ;;
  esac
  echo "$arg" >> "$STAND_IN_LOG"
  mkdir -p "$STAND_IN_RESULTS"
  echo "$arg" > "$STAND_IN_RESULTS/$out"
done
"""


class Flow:
    def __init__(self, tmp_path):
        self.root = tmp_path / "root"
        shutil.copytree(os.path.join(ROOT, "flow"), self.root / "flow")
        (self.root / "tools").mkdir()
        shutil.copy(os.path.join(ROOT, "tools", "flow_tools.mk"), self.root / "tools")
        shutil.copy(os.path.join(ROOT, "tools", "trunk_layers.tcl"), self.root / "tools")
        (self.root / "test.mk").write_text("include flow/flow.mk\nFORCE:\n.PHONY: FORCE\n")
        (self.root / "in").mkdir()
        (self.root / "in" / "netlist.v").write_text("module m; endmodule\n")
        (self.root / "in" / "netlist.sdc").write_text("# constraints\n")
        self.stand_in = tmp_path / "stand_in.sh"
        self.stand_in.write_text(STAND_IN)
        self.stand_in.chmod(0o755)
        self.log = tmp_path / "stages.log"
        self.results = self.root / "work" / "results" / "ihp-sg13g2" / "mikulov_ssc" / "base"

    def make(self, database="3_place.odb", *settings):
        """Runs make for a stage's database and returns the stages that it ran."""
        before = self.log.read_text().split() if self.log.exists() else []
        env = dict(os.environ, STAND_IN_LOG=str(self.log), STAND_IN_RESULTS=str(self.results))
        result = subprocess.run(
            ["make", "--no-print-directory", "-C", str(self.root), "-f", "test.mk", f"FLOW_MAKE={self.stand_in}",
             f"FLOW_WORK={self.root / 'work'}", f"FLOW_NETLIST={self.root / 'in' / 'netlist.v'}",
             f"FLOW_SDC={self.root / 'in' / 'netlist.sdc'}", *settings, str(self.results / database)],
            capture_output=True, text=True, env=env)
        assert result.returncode == 0, result.stdout + result.stderr
        after = self.log.read_text().split() if self.log.exists() else []
        return after[len(before):]

    def newer(self, pattern):
        """Dates every matching file of the copy a minute later, their contents unchanged."""
        later = time.time() + 60
        paths = sorted(self.root.glob(pattern))
        assert paths, pattern
        for path in paths:
            os.utime(path, (later, later))


def test_stages_follow_contents_not_dates(tmp_path):
    flow = Flow(tmp_path)
    assert flow.make() == ["do-1_synth", "do-floorplan", "do-place"]
    assert flow.make() == []
    # newer scripts, settings and inputs with the same contents remake nothing
    flow.newer("flow/*")
    flow.newer("in/*")
    assert flow.make() == []
    # a changed placement script remakes placement alone
    with open(flow.root / "flow" / "spare_cells.tcl", "a") as script:
        script.write("# changed\n")
    assert flow.make() == ["do-place"]
    # a changed floorplan script remakes the floorplan and what follows it
    with open(flow.root / "flow" / "pins.tcl", "a") as script:
        script.write("# changed\n")
    assert flow.make() == ["do-floorplan", "do-place"]
    # a changed setting of the placement section remakes from the floorplan
    config = flow.root / "flow" / "config.mk"
    config.write_text("# changed\n" + config.read_text())
    assert flow.make() == ["do-floorplan", "do-place"]
    # a changed netlist remakes from the start
    (flow.root / "in" / "netlist.v").write_text("module m2; endmodule\n")
    assert flow.make() == ["do-1_synth", "do-floorplan", "do-place"]


def test_a_setting_of_a_later_stage_leaves_placement(tmp_path):
    flow = Flow(tmp_path)
    assert flow.make() == ["do-1_synth", "do-floorplan", "do-place"]
    config = flow.root / "flow" / "config.mk"
    config.write_text(config.read_text() + "\n# changed after every section\n")
    assert flow.make() == []


def route_stage_follows_command_line(flow):
    """Whether ROUTE_HOLD_MISSED_ONLY given on the command line remakes the route stage alone, both ways."""
    assert flow.make("5_1_grt.odb") == ["do-1_synth", "do-floorplan", "do-place", "do-cts", "do-5_1_grt"]
    remade = [flow.make("5_1_grt.odb", "ROUTE_HOLD_MISSED_ONLY=1"), flow.make("5_1_grt.odb", "ROUTE_HOLD_MISSED_ONLY=1"),
              flow.make("5_1_grt.odb")]
    return remade == [["do-5_1_grt"], [], ["do-5_1_grt"]]


def test_a_route_setting_on_the_command_line_remakes_the_route(tmp_path):
    assert route_stage_follows_command_line(Flow(tmp_path))


def test_a_route_setting_left_out_of_the_settings_is_missed(tmp_path):
    flow = Flow(tmp_path)
    script = os.path.join(ROOT, "tests", "cases", "flow_sums", "route_value_dropped.sed")
    subprocess.run(["sed", "-i", "-f", script, str(flow.root / "flow" / "flow.mk")], check=True)
    assert "ROUTE_HOLD_MISSED_ONLY" not in (flow.root / "flow" / "flow.mk").read_text()
    assert not route_stage_follows_command_line(flow)
