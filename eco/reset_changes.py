#!/usr/bin/env python3
"""List the registers whose reset value differs between two netlists.

Synthesis names each flop after its RTL register and its kind, for example
u_regs.cfg_loop_gains[0]$_DFFE_PP1P_, whose 1 is the reset value. Every
register of either netlist must be in the other, since the change may touch
reset values alone.
"""
import argparse
import re
import sys

FLOP = re.compile(r"^\s*\w+\s+\\?(\S+?)\$(_S?DFFE?_[PN]+[01]?[PN]?_)\s")
RESET = re.compile(r"^_S?DFFE?_[PN][PN]([01])[PN]?_$")


def registers(path):
    found = {}
    with open(path) as netlist:
        for line in netlist:
            match = FLOP.match(line)
            if match:
                name, kind = match.groups()
                reset = RESET.match(kind)
                found[name] = (kind, reset.group(1) if reset else None)
    if not found:
        sys.exit(f"{path}: no register found")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("released", help="netlist of the released layout")
    parser.add_argument("changed", help="synthesis netlist of the changed RTL")
    parser.add_argument("output", help="list written: register, kind, old and new reset value")
    args = parser.parse_args()

    old = registers(args.released)
    new = registers(args.changed)
    missing = sorted(set(old) ^ set(new))
    if missing:
        sys.exit(f"registers in one netlist only: {' '.join(missing[:20])}")

    changes = []
    for name in sorted(old):
        (old_kind, old_reset), (new_kind, new_reset) = old[name], new[name]
        if old_reset is None or new_reset is None:
            if old_kind != new_kind:
                sys.exit(f"{name}: {old_kind} becomes {new_kind}")
            continue
        if old_reset == new_reset:
            if old_kind != new_kind:
                sys.exit(f"{name}: {old_kind} becomes {new_kind}")
            continue
        changes.append(f"{name} {old_kind} {old_reset} {new_reset}")
    if not changes:
        sys.exit("no reset value changes")
    with open(args.output, "w") as listing:
        listing.write("\n".join(changes) + "\n")
    print(f"{len(changes)} registers change their reset value")


if __name__ == "__main__":
    main()
