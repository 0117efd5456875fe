"""Checks runs/runs.csv: every row has the header's columns and names a run that no other row names."""

import argparse
import csv
import sys


def problems(path):
    """Lines of the table that break its form, as messages."""
    found = []
    with open(path, newline="") as file:
        rows = list(csv.reader(file))
    if not rows or rows[0][:1] != ["run"]:
        return [f"{path}: no header starting with run"]
    width = len(rows[0])
    first = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != width:
            found.append(f"{path}:{number}: {len(row)} columns, the header has {width}")
            continue
        run = row[0]
        if run in first:
            found.append(f"{path}:{number}: run {run} again (first on line {first[run]})")
        else:
            first[run] = number
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", nargs="?", default="runs/runs.csv")
    args = parser.parse_args()
    found = problems(args.table)
    for message in found:
        print(message)
    if found:
        sys.exit(1)
    print(f"{args.table}: every run once")


if __name__ == "__main__":
    main()
