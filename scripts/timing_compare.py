"""Worst setup of each step of make timing-compare, and its endpoints against sign-off's slack table."""

import argparse
import os
import statistics
import sys


def fail(message):
    sys.exit(f"timing_compare: {message}")


def read_step(path):
    """Endpoint slacks of one step: {endpoint: slack}."""
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}:{number}: not endpoint, slack, startpoint")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        fail(f"{path}: no endpoint")
    return slacks


def read_signoff(path):
    """Setup, recovery and output setup slacks of sign-off's table: {endpoint: (slack, is_port)}."""
    slacks = {}
    worst = None
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "max":
                slack, endpoint = float(fields[4]), fields[5]
                if endpoint not in slacks or slack < slacks[endpoint][0]:
                    slacks[endpoint] = (slack, fields[3] == "1")
            elif fields[0] == "worst" and fields[1] == "max":
                worst = float(fields[2])
    if not slacks or worst is None:
        fail(f"{path}: no setup slack")
    return slacks, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of the mode and corner")
    parser.add_argument("steps", nargs="+", help="NAME=TSV, in the order of the steps")
    args = parser.parse_args()

    signoff, signoff_worst = read_signoff(args.signoff)
    print(f"sign-off: worst setup {signoff_worst:.4f} ns")
    print("step\tworst\tendpoint\tshared\tmean\tp1\tp99\twithin_5ps")
    for step in args.steps:
        name, _, path = step.partition("=")
        if not os.path.exists(path):
            fail(f"{path}: missing")
        slacks = read_step(path)
        endpoint = min(slacks, key=slacks.get)
        shared = sorted(slacks[end] - signoff[end][0] for end in slacks if end in signoff and not signoff[end][1])
        if not shared:
            fail(f"{path}: no endpoint in common with sign-off")
        near = sum(abs(offset) < 0.005 for offset in shared) / len(shared)
        print(f"{name}\t{slacks[endpoint]:.4f}\t{endpoint}\t{len(shared)}\t{statistics.mean(shared):+.4f}\t"
              f"{shared[len(shared) // 100]:+.4f}\t{shared[len(shared) * 99 // 100]:+.4f}\t{100 * near:.1f}%")


if __name__ == "__main__":
    main()
