#!/usr/bin/env python3
"""Hand-off timing models against the flat timing of the routed layout."""

import argparse
import os
import re
import sys

FIGURES = {
    "setup": "setup",
    "hold": "hold",
    "max": "clk_to_out_max",
    "min": "clk_to_out_min",
}
CHECKS = {"in": ("setup", "hold"), "out": ("max", "min")}
SIDES = ("flat", "model")

DEFINITIONS = """\
Each figure is the worst over the group's ports and over rising and falling data, in ns from the rising
edge of the clock at the block's clock pin (ahead of the block's own clock tree):
  setup           time before the edge by which an input must be stable, period - setup slack
                  (negative: it may settle after the edge)
  hold            time after the edge for which an input must stay stable, -(hold slack)
  clk_to_out_max  latest change of an output after the edge, period - setup slack
  clk_to_out_min  earliest change of an output after the edge, hold slack
Both sides were timed alike: both clocks propagated with source latency 0 at their pins, zero input and
output delays, no driving cell, 0.010 pF on every output, no derates and no uncertainty. test_mode,
scan_en and bist_en are held low, as in the functional mode that the models represent."""


class CompareError(Exception):
    pass


# Wrapper netlist

def port_declarations(netlist, top):
    with open(netlist) as file:
        text = file.read()
    match = re.search(r"^\s*module\s+%s\s*\((.*?)^\s*endmodule" % re.escape(top), text, re.M | re.S)
    if not match:
        raise CompareError(f"{netlist}: no module {top}")
    ports = re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?(\w+)\s*;", match.group(1), re.M)
    if not ports:
        raise CompareError(f"{netlist}: module {top} declares no ports")
    if re.search(r"^\s*inout\b", match.group(1), re.M):
        raise CompareError(f"{netlist}: module {top} has inout ports, which the wrapper does not pass")
    return [(direction, (width or "").strip(), name) for direction, width, name in ports]


def write_wrapper(netlist, top, out):
    ports = port_declarations(netlist, top)
    names = [name for _, _, name in ports]
    lines = [f"// {top} as one cell of its Liberty model, every port passed straight through",
             f"module {top}_model ({', '.join(names)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines += [f"  {top} u_block ({connections});", "endmodule", ""]
    with open(out, "w") as file:
        file.write("\n".join(lines))
    print(f"{out}: {top}_model with {len(ports)} ports")


# Figures of one session

def read_figures(path, side, corner):
    if not os.path.exists(path):
        raise CompareError(f"{path}: missing, so the {side} session at {corner} did not finish")
    result = {"inputs": [], "groups": {}, "figures": {}}
    header = {}
    complete = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            where = f"{path}:{number}"
            if not words or words[0].startswith("#"):
                continue
            if complete:
                raise CompareError(f"{where}: text after the closing line")
            keyword = words[0]
            if keyword in ("side", "corner") and len(words) == 2:
                header[keyword] = words[1]
            elif keyword == "input" and len(words) == 2:
                result["inputs"].append(words[1])
            elif keyword == "group" and len(words) == 7 and words[3] in CHECKS and words[5].isdigit():
                group, clock, direction, mode, count, patterns = words[1:]
                if group in result["groups"]:
                    raise CompareError(f"{where}: group {group} given twice")
                result["groups"][group] = (clock, direction, mode, int(count), patterns.replace(",", " "))
            elif keyword == "figure" and len(words) in (5, 7) and words[3] in FIGURES:
                group, clock, check, value = words[1:5]
                key = (group, check)
                if group not in result["groups"] or result["groups"][group][0] != clock:
                    raise CompareError(f"{where}: figure of an undeclared group {group} on {clock}")
                if check not in CHECKS[result["groups"][group][1]]:
                    raise CompareError(f"{where}: {check} is no figure of an {result['groups'][group][1]} group")
                if key in result["figures"]:
                    raise CompareError(f"{where}: {group} {check} given twice")
                if value == "none":
                    result["figures"][key] = None
                else:
                    try:
                        result["figures"][key] = float(value)
                    except ValueError:
                        raise CompareError(f"{where}: {value} is not a figure") from None
            elif keyword == "complete" and len(words) == 1:
                complete = True
            else:
                raise CompareError(f"{where}: unparsed line: {line.rstrip()}")
    if not complete:
        raise CompareError(f"{path}: no closing line, so the {side} session at {corner} did not finish")
    if header.get("side") != side or header.get("corner") != corner:
        raise CompareError(f"{path}: holds side {header.get('side')} at {header.get('corner')}, "
                           f"expected {side} at {corner}")
    if not result["groups"]:
        raise CompareError(f"{path}: no port groups")
    return result


def compare_corner(corner, flat, model):
    """Rows of one corner, and every figure that is missing."""
    if flat["groups"] != model["groups"]:
        raise CompareError(f"{corner}: the flat and model sessions time different groups "
                           f"({' '.join(flat['groups'])} against {' '.join(model['groups'])})")
    rows, missing = [], []
    order = sorted(flat["groups"], key=lambda group: flat["groups"][group][:2])
    for group in order:
        clock, direction = flat["groups"][group][:2]
        for check in CHECKS[direction]:
            values = {}
            for side, figures in zip(SIDES, (flat, model)):
                if (group, check) not in figures["figures"]:
                    missing.append(f"{corner} {group} {FIGURES[check]}: not written by the {side} session")
                elif figures["figures"][(group, check)] is None:
                    missing.append(f"{corner} {group} {FIGURES[check]}: no timed path on the {side} side")
                else:
                    values[side] = figures["figures"][(group, check)]
            if len(values) == 2:
                # Rounded before the difference so that the columns add up,
                # and 0.0 added so that no -0.000 is printed
                flat_value, model_value = (round(values[side], 3) + 0.0 for side in SIDES)
                rows.append((group, clock, FIGURES[check], flat_value, model_value,
                             round(model_value - flat_value, 3) + 0.0))
    return rows, missing


def format_table(sections):
    lines = ["Hand-off Liberty models against the flat timing of the routed layout, port group by port group", ""]
    largest = None
    for corner, flat, model, rows in sections:
        model_files = ", ".join(os.path.basename(path) for path in model["inputs"])
        flat_files = ", ".join(os.path.basename(path) for path in flat["inputs"])
        lines.append(f"Corner {corner}: model {model_files} against flat {flat_files}")
        lines.append(f"{'group':<10} {'clock':<9} {'figure':<15} {'flat (ns)':>10} {'model (ns)':>11} "
                     f"{'model - flat (ns)':>18}")
        for group, clock, figure, flat_value, model_value, difference in rows:
            lines.append(f"{group:<10} {clock:<9} {figure:<15} {flat_value:>10.3f} {model_value:>11.3f} "
                         f"{difference:>18.3f}")
            if largest is None or abs(difference) > abs(largest[0]):
                largest = (difference, corner, group, figure)
        lines.append("")
    difference, corner, group, figure = largest
    lines.append(f"Largest difference: {difference:+.3f} ns, {group} {figure} at {corner}")
    lines.append("")
    lines.append("Groups:")
    for group, (clock, direction, mode, count, patterns) in sections[0][1]["groups"].items():
        kind = ("input" if direction == "in" else "output") + ("s" if count != 1 else "")
        lines.append(f"  {group:<10} {patterns} ({count} {kind} on {clock}, {mode} mode)")
    lines.append("")
    lines.append(DEFINITIONS)
    return "\n".join(lines) + "\n"


def build_table(corners, out):
    if os.path.exists(out):
        os.remove(out)
    sections, missing = [], []
    for corner, flat_path, model_path in corners:
        flat = read_figures(flat_path, "flat", corner)
        model = read_figures(model_path, "model", corner)
        if sections and flat["groups"] != sections[0][1]["groups"]:
            raise CompareError(f"{corner}: other port groups than at {sections[0][0]}")
        rows, corner_missing = compare_corner(corner, flat, model)
        missing += corner_missing
        sections.append((corner, flat, model, rows))
    if missing:
        raise CompareError("missing figures:\n  " + "\n  ".join(missing))
    text = format_table(sections)
    with open(out, "w") as file:
        file.write(text)
    sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="write the wrapper netlist of the model")
    wrapper.add_argument("--netlist", required=True, help="netlist of the block, for its ports")
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--out", required=True)
    table = commands.add_parser("table", help="compare the figures of both sides")
    table.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "FLAT", "MODEL"),
                       help="corner and the figure files of its flat and model sessions")
    table.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "wrapper":
            write_wrapper(arguments.netlist, arguments.top, arguments.out)
        else:
            build_table(arguments.corner, arguments.out)
    except CompareError as error:
        print(f"MODEL/FLAT COMPARISON FAILED: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
