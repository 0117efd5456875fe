#!/usr/bin/env python3
"""Writes a small block in GDS and changed copies of it for tests/mask_diff."""

import os

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
ACTIV, GATPOLY, CONT, METAL1, METAL1_TEXT = (1, 0), (5, 0), (6, 0), (8, 0), (8, 25)
VIA1, METAL2, METAL2_TEXT = (19, 0), (10, 0), (10, 25)
UNNAMED = (255, 99)
PLACES = [(0, 0), (2400, 0), (0, 3780)]


def block(top_name="blk", inverter_cont=(650, 1500), moved=None, flattened=False):
    """An inverter cell placed three times and as an array of two, with a Metal2 wire and its via on top."""
    layout = db.Layout()
    layout.dbu = 0.001
    inverter = layout.create_cell("inv")
    inverter.shapes(layout.layer(*ACTIV)).insert(db.Box(300, 300, 1600, 1000))
    inverter.shapes(layout.layer(*GATPOLY)).insert(db.Box(900, 100, 1030, 3400))
    inverter.shapes(layout.layer(*CONT)).insert(db.Box(*inverter_cont, inverter_cont[0] + 160, inverter_cont[1] + 160))
    inverter.shapes(layout.layer(*METAL1)).insert(db.Box(0, 0, 1920, 300))
    inverter.shapes(layout.layer(*METAL1)).insert(db.Box(600, 1400, 900, 2400))
    inverter.shapes(layout.layer(*METAL1_TEXT)).insert(db.Text("Y", db.Trans(750, 1900)))

    top = layout.create_cell(top_name)
    for number, place in enumerate(PLACES):
        if moved == number:
            place = (place[0] + 480, place[1])
        if flattened and number == 0:
            for layer in layout.layer_indexes():
                for shape in inverter.shapes(layer).each():
                    top.shapes(layer).insert(shape, db.Trans(*place))
            continue
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(*place)))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 7560), db.Vector(2400, 0), db.Vector(0, 3780), 2, 1))

    top.shapes(layout.layer(*METAL2)).insert(db.Box(500, 1800, 3500, 2000))
    top.shapes(layout.layer(*VIA1)).insert(db.Box(660, 1820, 820, 1980))
    top.shapes(layout.layer(*METAL2_TEXT)).insert(db.Text("net_a", db.Trans(2000, 1900)))
    return layout


def main():
    cases = {
        "base": block(),
        "metal2_added": block(),
        "cell_moved": block(moved=1),
        "cont_changed": block(inverter_cont=(650, 1700)),
        "regrouped": block(flattened=True),
        "unnamed_layer": block(),
        "other_top": block(top_name="other"),
    }
    layout = cases["metal2_added"]
    layout.cell("blk").shapes(layout.layer(*METAL2)).insert(db.Box(2500, 5000, 2700, 9000))
    layout = cases["unnamed_layer"]
    layout.cell("blk").shapes(layout.layer(*UNNAMED)).insert(db.Box(0, 0, 100, 100))

    for name, layout in cases.items():
        options = db.SaveLayoutOptions()
        options.write_context_info = False
        options.gds2_write_timestamps = False
        layout.write(os.path.join(HERE, f"{name}.gds"), options)

    # A file cut short in its first records
    with open(os.path.join(HERE, "base.gds"), "rb") as stream:
        head = stream.read(100)
    with open(os.path.join(HERE, "cut.gds"), "wb") as stream:
        stream.write(head)


if __name__ == "__main__":
    main()
