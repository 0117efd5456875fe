#!/usr/bin/env python3
"""Clock figures of the final layout and the width and spacing of the clock trunk."""

import argparse
import os
import re
import sys

from def_routing import connections, read_def, segments
from tech_lef import CannotRun, read_layers, rule

TOLERANCE_UM = 1e-6
TOLERANCE_NS = 1e-6
BUFFERS = re.compile(r"^sg13g2_(buf|inv)_")
FIGURES = (("insertion delay", r"insertion delay \(late\)\s+[\d.]+ to ([\d.]+) ns"),
           ("skew over all sinks", r"skew over all sinks \(late\)\s+([\d.]+) ns"),
           ("skew with derates", r"skew with derates \(late-early\)\s+([\d.]+) ns"))
PENDING_PREFIX = "clockcheck."
SPARES = re.compile(r"spare flops \(late\)\s+(\d+)(?:, ([\d.]+) to ([\d.]+) ns)?, other registers ([\d.]+) to ([\d.]+) ns")


def read_open_items(path):
    """Items of this check that the pending list holds open, as {item: reason}."""
    if path is None:
        return {}
    if not os.path.isfile(path):
        raise CannotRun(f"no pending list at {path}")
    items = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        key, _, reason = line.strip().partition(" ")
        if key.startswith(PENDING_PREFIX):
            items[key[len(PENDING_PREFIX):]] = reason.strip()
    return items


def read_figures(path, clock, corner):
    """Sink counts and the figures of one clock at one corner."""
    if not os.path.isfile(path):
        raise CannotRun(f"no timing report at {path}")
    block = re.search(rf"^{clock} at {corner}: (\d+) register and (\d+) macro clock pins\n((?:  .*\n)+)",
                      open(path).read(), re.M)
    if not block:
        raise CannotRun(f"{path} has no figures of {clock} at {corner}")
    figures = {}
    for label, pattern in FIGURES:
        match = re.search(pattern, block.group(3))
        if not match:
            raise CannotRun(f"{path}: the {clock} figures lack the {label}")
        figures[label] = float(match.group(1))
    return int(block.group(1)), int(block.group(2)), figures


def read_spares(path, clock, corner):
    """Spare flop count, their earliest and latest arrival, and the span of the clock's other registers."""
    if not os.path.isfile(path):
        raise CannotRun(f"no timing report at {path}")
    block = re.search(rf"^{clock} at {corner}: .*\n((?:  .*\n)+)", open(path).read(), re.M)
    if not block:
        raise CannotRun(f"{path} has no figures of {clock} at {corner}")
    match = SPARES.search(block.group(1))
    if not match:
        raise CannotRun(f"{path}: the {clock} figures lack the spare flops")
    count = int(match.group(1))
    spares = (float(match.group(2)), float(match.group(3))) if count else None
    return count, spares, (float(match.group(4)), float(match.group(5)))


def spare_window(text):
    clock, _, bound = text.partition("=")
    try:
        return clock, float(bound)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text} is not CLOCK=NS")


def trunk_nets(masters, nets, port):
    """Nets from the port through single buffers, ending with the net that feeds the tree's first level."""
    pin_net = {pin: name for name, statement in nets.items() for pin in connections(statement)}
    net, chain = pin_net.get(("PIN", port)), []
    while net and net not in chain:
        chain.append(net)
        loads = [(cell, pin) for cell, pin in connections(nets[net]) if cell != "PIN" and pin == "A"]
        if len(loads) != 1 or not BUFFERS.match(masters.get(loads[0][0], "")):
            break
        net = pin_net.get((loads[0][0], "X")) or pin_net.get((loads[0][0], "Y"))
    return chain


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="timing report with the clock figures")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--macro-pins", type=int, required=True, help="macro clock pins that the figures must count")
    parser.add_argument("--max-insertion", type=float, default=3.0, help="ns")
    parser.add_argument("--max-skew", type=float, default=0.6, help="ns")
    parser.add_argument("--max-derated-skew", type=float, default=None,
                        help="ns, a tighter bound on the skew with derates; default --max-skew")
    parser.add_argument("--pending", default=None, metavar="FILE",
                        help="pending list; a figure that fails under a row clockcheck.ITEM is open, not failed")
    parser.add_argument("--spare-window", type=spare_window, action="append", default=[], metavar="CLOCK=NS",
                        help="the clock's spare flops must arrive within its other registers' span widened by NS")
    args = parser.parse_args()
    clock, failures, figure_failures = "core_clk", [], {}

    try:
        open_items = read_open_items(args.pending)
        # Insertion delay and skew over every sink at the slow corner
        registers, macros, figures = read_figures(args.report, clock, "slow")
        print(f"{clock} at slow: {registers} register and {macros} macro clock pins")
        if macros != args.macro_pins:
            failures.append(f"the figures count {macros} macro clock pins, not {args.macro_pins}")
        for label, value in figures.items():
            limit = args.max_insertion if label == "insertion delay" else args.max_skew
            if label == "skew with derates" and args.max_derated_skew is not None:
                limit = min(limit, args.max_derated_skew)
            print(f"  {label:22s} {value:.3f} ns (limit {limit} ns)  {'ok' if value <= limit else 'OVER'}")
            if value > limit:
                figure_failures[label.replace(" ", "_")] = f"{label} {value:.3f} ns over {limit} ns"

        # Spare flops within their clock's register span
        for spare_clock, window in args.spare_window:
            count, spares, own = read_spares(args.report, spare_clock, "slow")
            if not count:
                failures.append(f"{spare_clock} has no spare flops")
                continue
            low, high = own[0] - window, own[1] + window
            inside = low - TOLERANCE_NS <= spares[0] and spares[1] <= high + TOLERANCE_NS
            print(f"{spare_clock} spare flops: {count}, {spares[0]:.3f} to {spares[1]:.3f} ns against registers "
                  f"{own[0]:.3f} to {own[1]:.3f} ns (window {low:.3f} to {high:.3f} ns)  {'ok' if inside else 'OUTSIDE'}")
            if spares[0] < low - TOLERANCE_NS:
                failures.append(f"{spare_clock} spare flop at {spares[0]:.3f} ns, {own[0] - spares[0]:.3f} ns before "
                                f"the earliest register, over {window} ns")
            if spares[1] > high + TOLERANCE_NS:
                failures.append(f"{spare_clock} spare flop at {spares[1]:.3f} ns, {spares[1] - own[1]:.3f} ns after "
                                f"the latest register, over {window} ns")

        # Trunk: twice the least width on every segment, twice the least spacing in its rule
        layers = read_layers(args.lef)
        units, masters, rules, nets = read_def(args.def_path)
        chain = trunk_nets(masters, nets, clock)
        named = {name for name in nets if name.startswith(f"{clock}_trunk_net_")}
        if len(chain) < 2 or not named:
            raise CannotRun(f"no trunk behind the {clock} port: {chain}")
        if named - set(chain):
            failures.append(f"trunk nets off the chain from the port: {sorted(named - set(chain))}")
        print(f"trunk: {' -> '.join(chain)}")

        for net in chain:
            statement = nets[net]
            rule_name = statement[statement.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in statement else None
            ndr = rules.get(rule_name, {})
            if not ndr:
                failures.append(f"{net} carries no non-default rule that the DEF defines ({rule_name})")
            found, patches = segments(statement, units)
            if not found:
                raise CannotRun(f"{net} has no routed segment")
            widths = []
            for layer, taper, x0, y0, x1, y1 in found:
                default = rule(layers, layer, "width")
                source = ndr if taper is None else rules.get(taper, {})
                widths.append(default if taper == "" else source.get(layer, {}).get("WIDTH", default))
                if widths[-1] < 2 * rule(layers, layer, "min_width") - TOLERANCE_UM:
                    failures.append(f"{net}: {layer} segment {widths[-1]:g} um wide{' (taper)' if taper == '' else ''} "
                                    f"over {abs(x1 - x0) + abs(y1 - y0):.2f} um at ({x0:g}, {y0:g})-({x1:g}, {y1:g})")
            used = sorted({segment[0] for segment in found})
            for layer in used if ndr else []:
                spacing = ndr.get(layer, {}).get("SPACING")
                if spacing is None or spacing < 2 * rule(layers, layer, "min_spacing") - TOLERANCE_UM:
                    failures.append(f"{net}: rule {rule_name} spacing on {layer} is {spacing} um, "
                                    f"under twice {rule(layers, layer, 'min_spacing'):g} um")
            spacings = " ".join(str(ndr.get(layer, {}).get("SPACING")) for layer in used)
            print(f"  {net:22s} {len(found):3d} segments on {' '.join(used)}, {min(widths):g} to {max(widths):g} um wide, "
                  f"rule {rule_name} spacing {spacings} um, {patches} pin access patches not judged")
    except CannotRun as error:
        print(f"CLOCK CHECK CANNOT RUN: {error}")
        return 2

    # A pending row opens one failing figure; a row under which nothing fails is itself a failure
    opened = []
    for item, line in figure_failures.items():
        if item in open_items:
            opened.append(f"{line} (pending: {open_items[item]})")
        else:
            failures.append(line)
    for item in sorted(set(open_items) - set(figure_failures)):
        failures.append(f"pending row {PENDING_PREFIX}{item} has nothing failing under it")
    for line in opened:
        print(f"OPEN {line}")
    for line in failures:
        print(f"FAIL {line}")
    print(f"CLOCK CHECK {'FAILED' if failures else 'OPEN' if opened else 'PASSED'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
