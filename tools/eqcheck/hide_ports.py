#!/usr/bin/env python3
"""Copy a flat netlist, turning the named output ports of its module into wires."""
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


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: hide_ports.py NETLIST COPY [PORT...]")
    with open(sys.argv[1]) as source:
        text = source.read()
    with open(sys.argv[2], "w") as copy:
        copy.write(hide(text, sys.argv[3:]))


if __name__ == "__main__":
    main()
