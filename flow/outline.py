#!/usr/bin/env python3
"""Die and core outline from the planned cell area, macro area and utilization."""

import argparse
import math

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def snap(value, step):
    return round(value / step) * step


def outline(cell_area, macro_area, utilization, aspect, margin_y):
    core_area = (cell_area + macro_area) / utilization
    core_height = snap(math.sqrt(core_area / aspect), ROW_HEIGHT)
    core_width = snap(core_height * aspect, SITE_WIDTH)

    # Rows start on the row grid counted from the die origin, and the x
    # margin keeps the die at the core's aspect ratio
    margin_y = snap(margin_y, ROW_HEIGHT)
    margin_x = snap(margin_y * aspect, SITE_WIDTH)

    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    die = (0.0, 0.0, core[2] + margin_x, core[3] + margin_y)
    return die, core


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell-area", type=float, required=True, help="um2")
    parser.add_argument("--macro-area", type=float, required=True, help="um2")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True, help="um, north and south")
    parser.add_argument("which", choices=["die", "core"])
    args = parser.parse_args()

    die, core = outline(args.cell_area, args.macro_area, args.utilization,
                        args.aspect, args.margin)
    box = die if args.which == "die" else core
    print(" ".join(f"{value:.2f}" for value in box))


if __name__ == "__main__":
    main()
