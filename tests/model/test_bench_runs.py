"""The bench's run lists: tb/runs.txt and design.json agree, the bist run stays fault-free, the fault
runs give every collar select term a fault that only its own port's march finds, and the run that reads
REVISION is given the value to expect."""

import json
import os
import re

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "bench_runs")
MACROS = 10

# Runs that end with a whole march; the bist run is the BIST power workload and takes no fault
WHOLE_MARCH = {"bist_full", "core_reset"}

# Runs that read REVISION, whose value belongs to the release and comes from the run list
REVISION_READERS = {"regs"}
REVISION_ARGUMENT = re.compile(r"\+revision=[0-9A-Fa-f]{8}$")


def read_runs(design_file, runs_file):
    with open(design_file) as design:
        signoff = json.load(design)["bench"]["plusargs"]
    with open(runs_file) as runs:
        local = [line.strip() for line in runs if line.strip() and not line.startswith("#")]
    return signoff, local


def fault_groups(run):
    for argument in run.split():
        if argument.startswith("+sram_fault="):
            return [group.split(",") for group in argument.split("=", 1)[1].split(":")]
    return []


def run_list_problems(design_file, runs_file):
    signoff, local = read_runs(design_file, runs_file)
    problems = []
    if sorted(signoff) != sorted(local):
        problems.append(f"runs only in design.json: {sorted(set(signoff) - set(local))}, "
                        f"only in tb/runs.txt: {sorted(set(local) - set(signoff))}")
    tests = {run.split()[0].removeprefix("+test="): run for run in signoff}
    if "bist" not in tests or fault_groups(tests["bist"]):
        problems.append(f"the bist run must be there without a fault: {tests.get('bist')}")
    for test in sorted(REVISION_READERS):
        if test not in tests or not any(REVISION_ARGUMENT.match(argument) for argument in tests[test].split()):
            problems.append(f"the {test} run reads REVISION and needs +revision= with eight hex digits: {tests.get(test)}")

    # Port A reads and port B writes only under BIST, so only those faults stay out of the traffic
    covered = set()
    for test, run in tests.items():
        for group in fault_groups(run):
            mask, ports, kind = int(group[0], 16), group[1], group[2]
            if (ports, kind) not in {("a", "sa0"), ("a", "sa1"), ("b", "wsa0"), ("b", "wsa1")}:
                problems.append(f"{run}: a fault that the traffic can meet ({','.join(group)})")
                continue
            if test in WHOLE_MARCH:
                covered |= {(macro, ports) for macro in range(MACROS) if mask >> macro & 1}
    missing = [f"{macro}{port}" for macro in range(MACROS) for port in "ab" if (macro, port) not in covered]
    if missing:
        problems.append(f"select terms without a fault that only their port's march finds: {' '.join(missing)}")
    return problems


def test_signoff_runs():
    assert run_list_problems(os.path.join(ROOT, "design.json"), os.path.join(ROOT, "tb", "runs.txt")) == []


@pytest.mark.parametrize("case, problem", [
    ("unequal", "runs only in design.json"),
    ("faulty_bist", "the bist run must be there without a fault"),
    ("traffic_fault", "a fault that the traffic can meet (3e0,b,sa0,e2,18)"),
    ("term_missing", "without a fault that only their port's march finds: 9a"),
    ("revision_missing", "the regs run reads REVISION and needs +revision="),
])
def test_bad_run_lists(case, problem):
    folder = os.path.join(CASES, case)
    problems = run_list_problems(os.path.join(folder, "design.json"), os.path.join(folder, "runs.txt"))
    assert any(problem in text for text in problems), problems
