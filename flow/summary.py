#!/usr/bin/env python3
"""Figures of a placement run for runs/runs.csv, read from the run's reports."""

import argparse
import csv
import datetime
import os
import re
import sys


def find(pattern, text, what):
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit(f"summary: no {what} in the reports")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="placement.rpt")
    parser.add_argument("--congestion", required=True, help="congestion report of the trial global route")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--macro", default="RM_IHPSG13_2P_256x32_c2_bm_bist")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--notes", default="")
    args = parser.parse_args()

    report = open(args.report).read()
    wns = float(find(r"^wns max (\S+)", report, "setup WNS").group(1))
    tns = float(find(r"^tns max (\S+)", report, "setup TNS").group(1))
    hold = float(find(r"^worst slack min (\S+)", report, "hold slack").group(1))
    area = float(find(r"^Design area (\S+) um\^2", report, "design area").group(1))

    # Tracks over the adjusted capacity, summed over the congested edges
    find(r"^global route finished", report, "finished global route")
    overflow_tracks = 0
    if os.path.exists(args.congestion):
        overflow_tracks = sum(int(value) for value in
                              re.findall(r"congestion:(\d+)", open(args.congestion).read()))

    cells = 0
    with open(args.def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- ") and args.macro not in line:
                cells += 1

    row = [args.run, datetime.date.today().isoformat(), args.commit, "place", f"{wns:.3f}", f"{tns:.2f}",
           f"{hold:.3f}", str(overflow_tracks), "-", f"{area:.0f}", str(cells), args.notes]
    csv.writer(sys.stdout, lineterminator="\n").writerow(row)


if __name__ == "__main__":
    main()
