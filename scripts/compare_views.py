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
    """The LEF's outline lines, each pin's shape lines, its obstruction lines,
    and each pin's antenna lines."""
    text = read_text(path)
    if not re.search(r"^MACRO \S+", text, re.M) or "END LIBRARY" not in text:
        raise CannotCompare(f"{path} holds no complete macro")
    outline, pins, obstructions, antenna = [], {}, [], {}
    pin, in_obstructions = None, False
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1]
            pins.setdefault(pin, [])
        elif words == ["OBS"]:
            in_obstructions = True
            continue
        if words and words[0].startswith("ANTENNA"):
            if pin is None:
                raise CannotCompare(f"{path}: antenna line outside a pin: {line.strip()}")
            antenna.setdefault(pin, []).append(line.strip())
        elif pin is not None:
            pins[pin].append(line.strip())
        elif in_obstructions:
            if words == ["END"]:
                in_obstructions = False
            else:
                obstructions.append(line.strip())
        else:
            outline.append(line.rstrip())
        if words[:1] == ["END"] and pin and words[1:] == [pin]:
            pin = None
    return outline, pins, obstructions, antenna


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

        # Abstract: outline and pins exactly; obstructions and antenna figures reported
        (earlier_outline, earlier_pins, earlier_obs, earlier_antenna), (new_outline, new_pins, new_obs, new_antenna) = \
            (lef_parts(path) for path in args.lef)
        if earlier_outline == new_outline:
            print(f"outline: {len(new_outline)} lines, equal")
        else:
            first = next(index for index, pair in enumerate(zip(earlier_outline + [""], new_outline + [""]))
                         if pair[0] != pair[1])
            failures.append(f"outline differs at its line {first + 1}: "
                            f"'{earlier_outline[first] if first < len(earlier_outline) else ''}' against "
                            f"'{new_outline[first] if first < len(new_outline) else ''}'")
        changed_pins = sorted(pin for pin in set(earlier_pins) | set(new_pins)
                              if earlier_pins.get(pin) != new_pins.get(pin))
        if changed_pins:
            failures.append(f"pin shapes: {len(changed_pins)} pins differ ({', '.join(changed_pins[:5])}"
                            f"{' and more' if len(changed_pins) > 5 else ''})")
        else:
            print(f"pin shapes: {len(new_pins)} pins, equal")
        if earlier_obs == new_obs:
            print(f"obstructions: {len(new_obs)} lines, equal")
        else:
            removed = [line for line in earlier_obs if line not in set(new_obs)]
            added = [line for line in new_obs if line not in set(earlier_obs)]
            print(f"obstructions: {len(removed)} lines removed, {len(added)} added")
            for line in removed[:20]:
                print(f"  - {line}")
            for line in added[:20]:
                print(f"  + {line}")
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
