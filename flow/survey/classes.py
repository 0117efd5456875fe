"""Path classes of the survey over its placement draws.

Reads the per-mode tables that flow/survey/paths.tcl writes for each draw
and prints, per class, the worst setup slack of every draw, the worst of
all draws with its path and the spread between draws.
"""

import argparse
import csv
import pathlib
import sys

COLUMNS = ["mode", "class", "slack_ns", "paths", "under_margin", "failing", "startpoint", "endpoint",
           "launch_clock_ns", "capture_clock_ns", "setup_ns", "stages", "largest"]

# Modes timed at the survey's period; shift runs at 50 ns and is listed apart
AT_SPEED = ("func", "capture", "mbist")


def read_table(path, mode):
    if not path.is_file():
        raise SystemExit(f"missing table {path}")
    rows = []
    with path.open(newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise SystemExit(f"{path}: unexpected header {header}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                raise SystemExit(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            if row["mode"] != mode:
                raise SystemExit(f"{path}:{number}: mode {row['mode']} in the table of {mode}")
            try:
                row["slack_ns"] = float(row["slack_ns"])
                for key in ("paths", "under_margin", "failing", "stages"):
                    row[key] = int(row[key])
            except ValueError as error:
                raise SystemExit(f"{path}:{number}: {error}")
            rows.append(row)
    if not rows:
        raise SystemExit(f"{path}: no class")
    return rows


def summarize(draws, modes, margin, stem="survey"):
    """Worst row per class and draw over the modes given."""
    worst = {}
    for draw, folder in draws:
        for mode in modes:
            for row in read_table(folder / f"{stem}_{mode}.tsv", mode):
                key = (row["class"], draw)
                if key not in worst or row["slack_ns"] < worst[key]["slack_ns"]:
                    worst[key] = dict(row, draw=draw)
    classes = sorted({name for name, _ in worst})
    names = [draw for draw, _ in draws]
    result = []
    for name in classes:
        missing = [draw for draw in names if (name, draw) not in worst]
        if missing:
            raise SystemExit(f"class {name} has no path in {', '.join(missing)}")
        per_draw = [worst[(name, draw)] for draw in names]
        low = min(per_draw, key=lambda row: row["slack_ns"])
        high = max(row["slack_ns"] for row in per_draw)
        result.append({
            "class": name,
            "per_draw": [row["slack_ns"] for row in per_draw],
            "worst": low,
            "spread": high - low["slack_ns"],
            "short": low["slack_ns"] < margin,
            "under_margin": max(row["under_margin"] for row in per_draw),
        })
    return names, result


def write_report(out, names, rows, margin, title):
    out.write(f"{title}\n")
    header = ["class"] + names + ["worst", "spread", "below", "draw", "mode", "start", "end", "stages",
                                  "largest"]
    out.write("\t".join(header) + "\n")
    for row in sorted(rows, key=lambda row: row["worst"]["slack_ns"]):
        low = row["worst"]
        fields = [row["class"]] + [f"{value:.3f}" for value in row["per_draw"]]
        fields += [f"{low['slack_ns']:.3f}", f"{row['spread']:.3f}",
                   f"{row['under_margin']}" + (" SHORT" if row["short"] else ""),
                   low["draw"], low["mode"], low["startpoint"], low["endpoint"], str(low["stages"]),
                   low["largest"]]
        out.write("\t".join(fields) + "\n")
    short = [row["class"] for row in rows if row["short"]]
    out.write(f"{len(short)} of {len(rows)} classes below {margin:.3f} ns: {', '.join(short) or 'none'}\n\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--draw", action="append", required=True, help="NAME=FOLDER of a draw's tables")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--margin", type=float, required=True, help="setup margin in ns")
    parser.add_argument("--out", required=True)
    parser.add_argument("--stem", default="survey", help="tables STEM_MODE.tsv: survey (global route) or extracted")
    args = parser.parse_args(argv)

    draws = []
    for item in args.draw:
        name, _, folder = item.partition("=")
        if not name or not folder:
            raise SystemExit(f"--draw {item}: expected NAME=FOLDER")
        draws.append((name, pathlib.Path(folder)))

    at_speed = [mode for mode in args.modes if mode in AT_SPEED]
    slow = [mode for mode in args.modes if mode not in AT_SPEED]
    if not at_speed:
        raise SystemExit("no mode at speed given")
    with open(args.out, "w") as out:
        names, rows = summarize(draws, at_speed, args.margin, args.stem)
        write_report(out, names, rows, args.margin,
                     f"Setup slack by class (ns), worst of {', '.join(at_speed)} in each draw")
        for mode in slow:
            names, rows = summarize(draws, [mode], args.margin, args.stem)
            write_report(out, names, rows, args.margin, f"Setup slack by class (ns), {mode}")
    sys.stdout.write(pathlib.Path(args.out).read_text())


if __name__ == "__main__":
    main()
