#!/usr/bin/env python3
"""Supply report of the hand-off: static drop and current density of each workload against their limits."""

import argparse
import json
import os
import re
import sys
import tomllib

from emcheck import CURRENT_FACTOR, LIMIT_SHARE

WORKLOADS = ("func", "bist")
RAILS = ("VDD", "VSS")

TOTAL = re.compile(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)")
DROP = re.compile(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)")
LAYER = re.compile(r"(\S+)\s+(\S+)\s+worst\s+([\d.]+)%\s+(\d+) of (\d+) (wires|via clusters) over\s+\((.*)\)")
POWER = re.compile(r"power ([\d.]+) mW, drop ([\d.]+)% \(([\d.]+) mV\)")
ITEM = re.compile(r"  drop/\S+: .*")
CLOSING = re.compile(r"EM CHECK (PASSED|FAILED): (\d+) wires and via clusters at ([\d.]+) times "
                     r"the analysed current reach (\d+)% of the LEF limit")


class CannotReport(Exception):
    pass


def read_run(path):
    """Power, corner and the drop of each rail from a sign-off power and ir run."""
    try:
        with open(path) as stream:
            run = json.load(stream)
        power, ir = run["checks"]["power"], run["checks"]["ir"]
        items = {item["name"]: item["text"] for item in power["items"] + ir["items"]}
        status = {"power": power["status"], "ir": ir["status"]}
        power_mw = float(run["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CannotReport(f"{path}: no power and ir results ({error!r})")
    # A drop over the limit fails the ir check, and is judged below. Any other
    # end of either check leaves its figures unusable.
    if status["power"] != "pass" or status["ir"] not in ("pass", "fail"):
        raise CannotReport(f"{path}: the power check ended '{status['power']}' and the ir check "
                           f"'{status['ir']}', so their figures are not used")

    total = TOTAL.fullmatch(items.get("total", ""))
    if not total:
        raise CannotReport(f"{path}: unread power total {items.get('total')!r}")
    if abs(float(total[1]) - power_mw) > 0.006:
        raise CannotReport(f"{path}: power total {total[1]} mW differs from the figure {power_mw:.2f} mW")

    drops = {}
    for rail in RAILS:
        text = items.get(f"drop/{rail}", "")
        found = DROP.fullmatch(text)
        if not found:
            raise CannotReport(f"{path}: unread drop of {rail} {text!r}")
        drops[rail] = {"pct": float(found[1]), "judged_pct": float(found[2]), "mv": float(found[3]),
                       "node": found[4]}
    return {"power_mw": power_mw, "test": total[2], "mode": total[3], "corner": total[4], "drops": drops}


def read_em_log(path):
    """Worst share of each layer by rail, in %, and the power of the run that the check read."""
    shares, power_mw, closing = {}, None, None
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise CannotReport(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if closing:
            raise CannotReport(f"{path}:{number}: a line after the closing line")
        if found := LAYER.fullmatch(line):
            rail, layer, share, over = found[1], found[2], float(found[3]), int(found[4])
            if (rail, layer) in shares:
                raise CannotReport(f"{path}:{number}: {rail} {layer} appears twice")
            if over and share < 100 * LIMIT_SHARE:
                raise CannotReport(f"{path}:{number}: {over} over the limit, but a worst share of {share}%")
            shares[rail, layer] = share
        elif found := POWER.fullmatch(line):
            power_mw = float(found[1])
        elif ITEM.fullmatch(line):
            continue
        elif found := CLOSING.fullmatch(line):
            closing = found
        else:
            raise CannotReport(f"{path}:{number}: unread line {line!r}")

    if not closing:
        raise CannotReport(f"{path}: no closing line; the current check did not finish")
    if float(closing[3]) != CURRENT_FACTOR or int(closing[4]) != round(100 * LIMIT_SHARE):
        raise CannotReport(f"{path}: judged at {closing[3]} times and {closing[4]}%, "
                           f"not at {CURRENT_FACTOR} times and {100 * LIMIT_SHARE:.0f}%")
    if power_mw is None:
        raise CannotReport(f"{path}: no power line")
    layers = {rail: [layer for key, layer in shares if key == rail] for rail in RAILS}
    if not layers[RAILS[0]] or any(set(names) != set(layers[RAILS[0]]) for names in layers.values()):
        raise CannotReport(f"{path}: the rails do not list the same layers: {layers}")
    return shares, layers[RAILS[0]], power_mw


def report(args):
    with open(args.limits, "rb") as stream:
        drop_limit_pct = float(tomllib.load(stream)["limits"]["ir_drop_pct"])

    runs, shares, layer_order, over = {}, {}, None, []
    for workload in WORKLOADS:
        json_path, log_path = getattr(args, workload)
        run = read_run(json_path)
        workload_shares, layers, log_power_mw = read_em_log(log_path)
        if abs(log_power_mw - run["power_mw"]) > 0.006:
            raise CannotReport(f"{log_path}: power {log_power_mw} mW, but {json_path} has "
                               f"{run['power_mw']:.2f} mW; the current check read another run")
        if layer_order is None:
            layer_order = layers
        elif set(layers) != set(layer_order):
            raise CannotReport(f"{log_path}: layers {layers}, but the {WORKLOADS[0]} log has {layer_order}")
        for rail, drop in run["drops"].items():
            if drop["judged_pct"] != drop_limit_pct:
                raise CannotReport(f"{json_path}: {rail} was judged against {drop['judged_pct']}%, "
                                   f"but {args.limits} gives {drop_limit_pct}%")
            if drop["pct"] * CURRENT_FACTOR > drop_limit_pct * CURRENT_FACTOR:
                over.append(f"{workload} {rail} drop {drop['pct'] * CURRENT_FACTOR:.3f}% at {CURRENT_FACTOR} times")
        for (rail, layer), share in workload_shares.items():
            if share >= 100 * LIMIT_SHARE:
                over.append(f"{workload} {rail} {layer} at {share:.2f}% of the LEF limit")
        runs[workload], shares[workload] = run, workload_shares

    corners = {(run["corner"], run["mode"]) for run in runs.values()}
    if len(corners) != 1:
        raise CannotReport(f"the runs differ in corner or mode: {sorted(corners)}")
    corner, mode = corners.pop()
    factor = f"{CURRENT_FACTOR:g}"
    drop_margin_pct = drop_limit_pct * CURRENT_FACTOR
    sources = ", ".join(path for workload in WORKLOADS for path in getattr(args, workload))

    lines = [
        f"Generated by scripts/power_report.py from {sources}.",
        "Do not edit: make handoff writes it again when these change.",
        "",
        "mikulov_ssc supply: static drop and current density",
        "",
        f"Each workload is the power and ir run of the sign-off command on the final layout, at corner {corner},",
        f"mode {mode}. func is the sustained workload and bist the memory BIST run.",
        "",
        "Power",
        "",
        f"  {'workload':10s}{'run':16s}{'power (mW)':>12s}{f'at {factor} times (mW)':>22s}",
    ]
    for workload, run in runs.items():
        lines.append(f"  {workload:10s}{run['test']:16s}{run['power_mw']:12.2f}"
                     f"{run['power_mw'] * CURRENT_FACTOR:22.2f}")

    lines += [
        "",
        "Static drop per rail",
        "",
        "The grid is resistive, so the static drop scales linearly with the current, and the drop at",
        f"{factor} times the power is the measured drop times {factor}. The limit is {drop_margin_pct:g}% of the supply",
        f"per rail at {factor} times the power, which is {drop_limit_pct:g}% at the workload's own power.",
        "",
        f"  {'workload':10s}{'rail':6s}{'measured (%)':>14s}{'measured (mV)':>15s}"
        f"{f'at {factor} times (%)':>21s}{'limit (%)':>11s}   worst node",
    ]
    for workload, run in runs.items():
        for rail, drop in run["drops"].items():
            lines.append(f"  {workload:10s}{rail:6s}{drop['pct']:14.3f}{drop['mv']:15.2f}"
                         f"{drop['pct'] * CURRENT_FACTOR:21.3f}{drop_margin_pct:11.1f}   {drop['node']}")

    columns = [(workload, rail) for workload in WORKLOADS for rail in RAILS]
    lines += [
        "",
        "Current density",
        "",
        f"Worst wire or via cluster of each layer and via class at {factor} times the analysed current, as a",
        f"share of the technology LEF's DC current limit, in %. The limit is {100 * LIMIT_SHARE:.0f}%, the LEF limit",
        "derated for 15 years of continuous operation at 105 C junction.",
        "",
        f"  {'layer':12s}" + "".join(f"{f'{workload} {rail}':>11s}" for workload, rail in columns),
    ]
    for layer in layer_order:
        lines.append(f"  {layer:12s}" + "".join(f"{shares[workload][rail, layer]:11.2f}" for workload, rail in columns))
    worst = max((share, workload, rail, layer) for workload in WORKLOADS
                for (rail, layer), share in shares[workload].items())
    lines += [f"  {'worst':12s}" + "".join(f"{max(shares[workload][rail, layer] for layer in layer_order):11.2f}"
                                          for workload, rail in columns),
              "",
              f"Highest share: {worst[0]:.2f}% ({worst[1]}, {worst[2]}, {worst[3]}).",
              ""]
    lines.append("Result: " + ("over the limit: " + "; ".join(over) if over else "every figure is within its limit."))
    return "\n".join(lines) + "\n", over


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for workload in WORKLOADS:
        parser.add_argument(f"--{workload}", nargs=2, required=True, metavar=("REPORT_JSON", "EM_LOG"),
                            help=f"report.json of the {workload} power and ir run, and its current density log")
    parser.add_argument("--limits", required=True, help="sign-off limits with [limits] ir_drop_pct")
    parser.add_argument("--out", required=True, help="report to write")
    args = parser.parse_args()

    # An old report must not outlive a failed one
    if os.path.exists(args.out):
        os.remove(args.out)
    try:
        text, over = report(args)
    except (CannotReport, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"POWER REPORT CANNOT RUN: {error}")
        return 2
    if over:
        print(text, end="")
        print(f"POWER REPORT FAILED: {len(over)} figures over their limits, no report written")
        return 1

    with open(args.out + ".new", "w") as stream:
        stream.write(text)
    os.replace(args.out + ".new", args.out)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
