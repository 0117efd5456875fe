#!/usr/bin/env python3
"""Picture of the routed layout with the spare groups marked, the spares in use and the new nets drawn."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from def_routing import segments
from tech_lef import CannotRun

WIDTH_PX = 1600
WIRE_WIDTH_UM = 3.0
RING_UM = 18.0
TURNED = ("R90", "R270", "MXR90", "MYR90")

# Mark layers of the picture, with their colours
OUTLINE, MACRO, GROUP, USED, RING, NET, LABEL = ((1000 + number, 0) for number in range(7))
COLOURS = {OUTLINE: 0xffffff, MACRO: 0x3c78d8, GROUP: 0xffd700, USED: 0xff2020, RING: 0xff2020, NET: 0xff40ff,
           LABEL: 0xffffff}
FRAMES = (OUTLINE, MACRO, GROUP, RING)


def read_spare_map(path):
    """Spare instances as (group, cell, x, y, orientation), by name."""
    if not os.path.isfile(path):
        raise CannotRun(f"no spare-cell map at {path}")
    spares = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or line.startswith("#") or words[:2] == ["group", "instance"]:
            continue
        if len(words) < 6 or not re.match(r"^\d+$", words[0]):
            raise CannotRun(f"{path}:{number}: unread line: {line.strip()}")
        spares[words[1]] = (words[0], words[2], float(words[3]), float(words[4]), words[5])
    if not spares:
        raise CannotRun(f"{path} lists no spare cells")
    return spares


def read_names(path, what):
    if not os.path.isfile(path):
        raise CannotRun(f"no list of {what} at {path}")
    names = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(line)
    if not names:
        raise CannotRun(f"{path} names no {what}")
    return names


def read_net_wires(path, wanted):
    """Routed segments of the named nets, read in one pass over the DEF's NETS section."""
    if not os.path.isfile(path):
        raise CannotRun(f"no DEF at {path}")
    units, wires, statement, in_nets = None, {}, [], False
    for words in map(str.split, open(path)):
        if words[:1] == ["UNITS"]:
            units = int(words[3])
        elif words[:1] == ["NETS"]:
            in_nets = True
        elif words[:2] == ["END", "NETS"]:
            break
        elif in_nets and words:
            if words[0] == "-":
                statement = words if words[1] in wanted else None
            elif statement is not None:
                statement += words
            if statement and statement[-1] == ";":
                wires[statement[1]] = segments(statement, units)[0]
                statement = None
    missing = sorted(set(wanted) - set(wires))
    if missing:
        raise CannotRun(f"{path} has no net {', '.join(missing[:5])}{' and more' if len(missing) > 5 else ''}")
    return wires


def read_layout(path, lef_files):
    if not os.path.isfile(path):
        raise CannotRun(f"no layout at {path}")
    options = db.LoadLayoutOptions()
    if path.endswith(".def"):
        if not lef_files:
            raise CannotRun("a DEF layout needs the LEF files of its cells (--lef)")
        # Cell outlines go where the GDS has its active areas, so both draw the rows and macros alike. The
        # macros are taken from their LEF, as their GDS is not read here.
        options.lefdef_config.lef_files = lef_files
        options.lefdef_config.read_lef_with_def = False
        options.lefdef_config.macro_resolution_mode = 1
        options.lefdef_config.produce_cell_outlines = True
        options.lefdef_config.cell_outline_layer = "OUTLINE (1/0)"
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {str(error).splitlines()[0]}")
    if len(layout.top_cells()) != 1:
        raise CannotRun(f"{path} has {len(layout.top_cells())} top cells")
    if path.endswith(".def"):
        layout.top_cell().shapes(layout.layer(1, 0)).clear()
    return layout


def cell_box(layout, cell_name, x, y, orientation):
    cell = layout.cell(cell_name)
    if cell is None:
        raise CannotRun(f"the layout has no cell {cell_name}")
    box = cell.dbbox()
    width, height = (box.height(), box.width()) if orientation in TURNED else (box.width(), box.height())
    return db.DBox(x, y, x + width, y + height)


def draw_marks(layout, spares, used, wires, title):
    """A second layout that holds the marks, on the block's coordinates."""
    marks = db.Layout()
    marks.dbu = layout.dbu
    top = marks.create_cell("marks")
    shapes = {key: top.shapes(marks.layer(*key)) for key in COLOURS}
    die = layout.top_cell().dbbox()
    shapes[OUTLINE].insert(die)

    # Macros: every instance in the top whose cell is not a standard cell
    macros = 0
    for inst in layout.top_cell().each_inst():
        name = layout.cell(inst.cell_index).name
        if not name.startswith(("sg13g2_", "VIA_", "via")) and inst.dbbox().area() > 1000:
            shapes[MACRO].insert(inst.dbbox())
            macros += 1

    # Groups, with their number beside the box
    groups = {}
    for name, (group, cell, x, y, orientation) in spares.items():
        box = cell_box(layout, cell, x, y, orientation)
        groups[group] = groups.get(group, db.DBox()) + box
        if name in used:
            shapes[USED].insert(box.enlarged(1, 1))
            shapes[RING].insert(box.enlarged(RING_UM, RING_UM))
    for group, box in sorted(groups.items()):
        shapes[GROUP].insert(box.enlarged(2, 2))
        shapes[LABEL].insert(db.DText(group.lstrip("0") or "0", db.DTrans(box.right + 3, box.bottom)))

    for net, found in wires.items():
        for layer, taper, x0, y0, x1, y1 in found:
            shapes[NET].insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], WIRE_WIDTH_UM))

    # Title and legend above the die
    step = die.height() * 0.03
    shapes[LABEL].insert(db.DText(title, db.DTrans(die.left, die.top + 2.2 * step)))
    legend = [(GROUP, f"spare group ({len(groups)})"), (USED, f"spare in use ({len(used)})"),
              (NET, f"new net ({len(wires)})"), (MACRO, f"macro ({macros})")]
    for number, (key, text) in enumerate(legend):
        left = die.left + number * die.width() / len(legend)
        shapes[key].insert(db.DBox(left, die.top + 0.5 * step, left + step, die.top + 1.3 * step))
        shapes[LABEL].insert(db.DText(text, db.DTrans(left + 1.4 * step, die.top + 0.6 * step)))
    return marks, die.enlarged(step * 0.5, step * 0.5) + db.DPoint(die.left, die.top + 3.2 * step)


def layer_node(source, colour, fill=True, width=1, dither=0):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = dither if fill else 1
    node.width = width
    return node


def render(layout, marks, view_box, out, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#101010")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#ffffff")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "false")
    block = view.show_layout(layout, False)
    view.show_layout(marks, True)
    view.clear_layers()

    # The block: active areas show the rows and the macros' arrays, the top metal the grid
    view.insert_layer(view.end_layers(), layer_node(f"1/0@{block + 1}", 0x5a5a5a, dither=0))
    view.insert_layer(view.end_layers(), layer_node(f"126/0@{block + 1}", 0x30506a, dither=2))
    for key, colour in COLOURS.items():
        view.insert_layer(view.end_layers(), layer_node(f"{key[0]}/{key[1]}@{block + 2}", colour,
                                                        fill=key not in FRAMES, width={RING: 3, LABEL: 1}.get(key, 2)))
    view.max_hier()
    height = round(width * view_box.height() / view_box.width())
    view.save_image_with_options(out, width, height, 0, 0, 0, view_box, False)
    if not os.path.isfile(out):
        raise CannotRun(f"no picture written to {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="GDS or DEF of the routed layout")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells, for a DEF layout")
    parser.add_argument("--spares", required=True, help="spare-cell map")
    parser.add_argument("--used", help="spare instances in use, one a line")
    parser.add_argument("--nets", help="nets to draw, one a line")
    parser.add_argument("--def", dest="def_path", help="DEF with the nets' wires, by default the layout if a DEF")
    parser.add_argument("--title", help="title line, by default the layout's file name")
    parser.add_argument("--width", type=int, default=WIDTH_PX)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        spares = read_spare_map(args.spares)
        used = read_names(args.used, "spare instances") if args.used else []
        unknown = [name for name in used if name not in spares]
        if unknown:
            raise CannotRun(f"not in the spare-cell map: {', '.join(unknown)}")
        wires = {}
        if args.nets:
            def_path = args.def_path or (args.layout if args.layout.endswith(".def") else None)
            if not def_path:
                raise CannotRun("net wires come from a DEF: give --def")
            wires = read_net_wires(def_path, set(read_names(args.nets, "nets")))
        layout = read_layout(args.layout, args.lef)
        title = args.title or f"Spare cells of {layout.top_cell().name} in {os.path.basename(args.layout)}"
        marks, view_box = draw_marks(layout, spares, set(used), wires, title)
        render(layout, marks, view_box, args.out, args.width)
    except CannotRun as error:
        print(f"CANNOT DRAW: {error}")
        return 2

    print(f"{args.out}: {len(set(group for group, *_ in spares.values()))} spare groups, {len(used)} spares in use, "
          f"{sum(len(found) for found in wires.values())} wire segments of {len(wires)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
