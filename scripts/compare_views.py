#!/usr/bin/env python3
"""Abstract and pin order of a layout against those of an earlier release."""

import argparse
import re
import sys


class CannotCompare(Exception):
    pass


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise CannotCompare(f"cannot read {path}: {error.strerror}")


def lef_parts(path):
    """The LEF's lines without antenna figures, and each pin's antenna lines."""
    text = read_text(path)
    if not re.search(r"^MACRO \S+", text, re.M) or "END LIBRARY" not in text:
        raise CannotCompare(f"{path} holds no complete macro")
    shape, antenna, pin = [], {}, None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1]
        elif words[:1] == ["END"] and pin and words[1:] == [pin]:
            pin = None
        if words and words[0].startswith("ANTENNA"):
            if pin is None:
                raise CannotCompare(f"{path}: antenna line outside a pin: {line.strip()}")
            antenna.setdefault(pin, []).append(line.strip())
        else:
            shape.append(line.rstrip())
    return shape, antenna


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs=2, required=True, metavar=("EARLIER", "NEW"))
    parser.add_argument("--pins", nargs=2, required=True, metavar=("EARLIER", "NEW"))
    args = parser.parse_args()
    failures = []

    try:
        # Pin order, byte for byte
        earlier, new = (read_text(path) for path in args.pins)
        if not earlier.startswith("port ") or not new.startswith("port "):
            raise CannotCompare("a pin order file lacks its head line")
        if earlier == new:
            print(f"pin order: {len(new.splitlines()) - 1} pin shapes, equal")
        else:
            changed = [line for line in new.splitlines() if line not in set(earlier.splitlines())]
            failures.append(f"pin order: {len(changed)} lines differ, first: {changed[0] if changed else '(lines missing)'}")

        # Abstract: outline, pins and obstructions exactly; antenna figures reported
        (earlier_shape, earlier_antenna), (new_shape, new_antenna) = (lef_parts(path) for path in args.lef)
        if earlier_shape == new_shape:
            print(f"abstract: {len(new_shape)} lines of outline, pins and obstructions, equal")
        else:
            first = next(index for index, pair in enumerate(zip(earlier_shape + [""], new_shape + [""]))
                         if pair[0] != pair[1])
            failures.append(f"abstract: geometry differs from line {first + 1}: "
                            f"'{earlier_shape[first] if first < len(earlier_shape) else ''}' against "
                            f"'{new_shape[first] if first < len(new_shape) else ''}'")
        moved = sorted(pin for pin in set(earlier_antenna) | set(new_antenna)
                       if earlier_antenna.get(pin) != new_antenna.get(pin))
        print(f"antenna figures: {len(moved)} of {len(set(earlier_antenna) | set(new_antenna))} pins differ"
              + (f" ({', '.join(moved[:5])}{' and more' if len(moved) > 5 else ''})" if moved else ""))
    except CannotCompare as error:
        print(f"CANNOT COMPARE: {error}")
        return 2

    for failure in failures:
        print(f"FAIL {failure}")
    print("VIEWS EQUAL" if not failures else "VIEWS DIFFER")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
