#!/usr/bin/env python3
"""Copy a flat netlist, turning the named output ports of its module into wires.

With --rename FILE, each line 'INSTANCE NAME' of FILE renames a cell instance
in the copy, so that the prover can pair a register that a metal-only change
made from a spare flop with the register that synthesis names. A rename
changes no connection.
"""
import re
import sys


def hide(text, ports):
    for port in ports:
        header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
        if not header:
            sys.exit("hide_ports: no module header")
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"hide_ports: {port} is not a port")
        names.remove(port)
        start, end = header.span(1)
        text = text[:start] + ", ".join(names) + text[end:]
        text, found = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if not found:
            sys.exit(f"hide_ports: no output declaration of {port}")
    return text


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def rename(text, path):
    with open(path) as stream:
        pairs = [line.split() for line in stream if line.strip() and not line.startswith("#")]
    for pair in pairs:
        if len(pair) != 2:
            sys.exit(f"hide_ports: unreadable rename line {' '.join(pair)}")
        old, new = pair
        pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(escaped(old)).replace("\\ ", "\\s") + r"(\s*\()", re.M)
        text, found = pattern.subn(lambda match: match.group(1) + escaped(new) + match.group(2), text)
        if found != 1:
            sys.exit(f"hide_ports: {found} instances named {old}")
    return text


def main():
    arguments = sys.argv[1:]
    renames = None
    if arguments[:1] == ["--rename"]:
        renames, arguments = arguments[1], arguments[2:]
    if len(arguments) < 2:
        sys.exit("usage: hide_ports.py [--rename FILE] NETLIST COPY [PORT...]")
    with open(arguments[0]) as source:
        text = source.read()
    if renames:
        text = rename(text, renames)
    with open(arguments[1], "w") as copy:
        copy.write(hide(text, arguments[2:]))


if __name__ == "__main__":
    main()
