#!/usr/bin/env python3
"""Runs benches built with tests/gate_proof/gate_activity.sv and tables how often each clock gate opens and how
often each field behind it changes."""

import argparse
import collections
import os
import re
import subprocess
import sys

STAGES = ("s2", "s3", "s4", "s5", "s6", "s7")
FIELDS = ("gap", "symbol", "window", "mom", "soft")
GATE_LINE = re.compile(r"^gate_activity gate (\S+) (\d+) (\d+)$")
FIELD_LINE = re.compile(r"^gate_activity field (\S+) (\d+)$")


def parse(output):
    """Openings and cycles by gate path, changes by field path. A run without them is refused."""
    gates = {}
    fields = {}
    for line in output.splitlines():
        match = GATE_LINE.match(line)
        if match:
            gates[match[1]] = (int(match[2]), int(match[3]))
            continue
        match = FIELD_LINE.match(line)
        if match:
            fields[match[1]] = int(match[2])
    pipelines = {path.rsplit(".", 1)[0] for path in gates if path.endswith(".s2")}
    if len(pipelines) != 1:
        raise ValueError(f"expected one tracking pipeline's counters, found {len(pipelines)}")
    return pipelines.pop(), gates, fields


def summary(name, verdict, output):
    pipeline, gates, fields = parse(output)
    missing = [f"{pipeline}.{stage}" for stage in STAGES if f"{pipeline}.{stage}" not in gates]
    missing += [f"{pipeline}.s2_{field}" for field in FIELDS if f"{pipeline}.s2_{field}" not in fields]
    if missing:
        raise ValueError(f"{name}: no counter for {', '.join(missing)}")
    cycles = gates[f"{pipeline}.s2"][1]
    row = collections.OrderedDict(run=name, verdict=verdict, cycles=cycles)
    for stage in STAGES:
        row[f"{stage} open"] = gates[f"{pipeline}.{stage}"][0]
    for field in FIELDS:
        row[f"{field} changes"] = fields[f"{pipeline}.s2_{field}"]
    for port in ("a", "b"):
        ports = [opens for path, (opens, _) in gates.items() if path.endswith(f".port_{port}")]
        row[f"port {port} open"] = sum(ports)
    row["srams"] = len([path for path in gates if path.endswith(".port_a")])
    return row


def run(command, log):
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def bench_runs(args):
    rows = []
    with open(args.runs) as handle:
        lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    for number, words in enumerate(lines, 1):
        log = os.path.join(args.out, f"bench_{number:02d}.log")
        status, output = run([args.bench, *words, f"+period_ns={args.period}"], log)
        own = [line for line in output.splitlines() if line and not line.startswith("- ")
               and not line.startswith("gate_activity ")]
        passed = status == 0 and own and own[-1] == "BENCH PASS" and "BENCH FAIL" not in output
        rows.append(summary(" ".join(words), "pass" if passed else "FAIL", output))
    return rows


def unit_sets(args):
    rows = []
    for name in args.sets:
        cases = os.path.join(args.cases, name)
        event_log = os.path.join(args.out, f"tracking_{name}.events")
        extra = [flag for flag, file in (("+midrun", "midrun.memh"), ("+host", "host.memh"))
                 if os.path.exists(os.path.join(cases, file))]
        status, output = run([args.unit, f"+cases={cases}", f"+log={event_log}", *extra],
                             os.path.join(args.out, f"tracking_{name}.log"))
        verdict = "FAIL"
        if status == 0:
            check = subprocess.run([sys.executable, args.check, "--cases", cases, "--log", event_log, "--name", name],
                                   capture_output=True, text=True)
            counts = re.search(r"^(\d+) passed, (\d+) failed$", check.stdout, re.M)
            if check.returncode == 0 and counts and counts[2] == "0":
                verdict = f"pass ({counts[1]} checks)"
        rows.append(summary(f"tracking unit {name}", verdict, output))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="testbench binary")
    parser.add_argument("--runs", required=True, help="run list of the testbench")
    parser.add_argument("--period", required=True, help="core clock period in ns")
    parser.add_argument("--unit", required=True, help="tracking unit bench binary")
    parser.add_argument("--check", required=True, help="the tracking unit bench's checker")
    parser.add_argument("--cases", required=True, help="folder of the case sets")
    parser.add_argument("--sets", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = bench_runs(args) + unit_sets(args)
    columns = list(rows[0])
    with open(os.path.join(args.out, "activity.csv"), "w") as handle:
        handle.write(",".join(columns) + "\n")
        for row in rows:
            handle.write(",".join(f'"{value}"' if "," in str(value) else str(value) for value in row.values()) + "\n")
    widths = [max(len(column), *(len(str(row[column])) for row in rows)) for column in columns]
    print("  ".join(column.ljust(width) for column, width in zip(columns, widths)))
    for row in rows:
        print("  ".join(str(row[column]).ljust(width) for column, width in zip(columns, widths)))
    failed = [row["run"] for row in rows if not row["verdict"].startswith("pass")]
    if failed:
        print("failed: " + "; ".join(failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
