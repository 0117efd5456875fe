#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of the block, for the mask list.

We first compare the hierarchy. Every cell that both files hold is compared shape by shape on its own layers, and
its instances are matched by child cell and placement. Whatever differs marks an area of the die on the layers it
touches, and only there are the flattened layouts XORed, in tiles on a few threads. A moved instance differs at
both places, so its old and new footprints are XORed on every layer its cell draws.
"""

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

METAL_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
METAL_CLASSES = ("drawing", "pin", "text", "boundary")
COARSE_PIECES = 5000
DEFAULT_LAYER_MAP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                                 "sg13g2.lyp")


class CannotCompare(Exception):
    pass


def shown(path):
    """A path as the report prints it: relative to the working folder when inside it."""
    relative = os.path.relpath(os.path.abspath(path))
    return path if relative.startswith("..") else relative


def read_layer_names(path):
    """(layer, datatype) to (name, class), from the kit's layer properties, whose entries read Metal1.drawing."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotCompare(f"cannot read the layer map {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name, source = entry.findtext("name") or "", entry.findtext("source") or ""
        layer, _, purpose = name.partition(".")
        number, _, datatype = source.partition("/")
        if layer and purpose and number.isdigit() and datatype.isdigit():
            names[int(number), int(datatype)] = (layer, purpose)
    if not names:
        raise CannotCompare(f"{path} names no layers")
    return names


def mask_group(name, purpose):
    return "metal" if name in METAL_LAYERS and purpose in METAL_CLASSES else "front-end"


def element_transforms(inst):
    """Transformation of every element of an instance, arrays expanded."""
    if not inst.is_regular_array():
        return [inst.cplx_trans]
    return [db.ICplxTrans(inst.a * column + inst.b * row) * inst.cplx_trans
            for column in range(inst.na) for row in range(inst.nb)]


class Side:
    """One file: its layers, the cells under its top, their instances and how often each is placed in the top."""

    def __init__(self, path, top_name):
        if not os.path.isfile(path):
            raise CannotCompare(f"no file at {path}")
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CannotCompare(f"cannot read {path}: {error}")
        if top_name is None:
            tops = self.layout.top_cells()
            if len(tops) != 1:
                raise CannotCompare(f"{path} has {len(tops)} top cells; name one with --top")
            top_name = tops[0].name
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise CannotCompare(f"{path} has no top cell {top_name}")

        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[info.layer, info.datatype] = index

        # Instances and placement counts, top down
        reachable = set(self.top.called_cells()) | {self.top.cell_index()}
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.cells, self.instances, self.count = {}, {}, Counter({self.top.name: 1})
        for index in self.layout.each_cell_top_down():
            if index not in reachable:
                continue
            cell = self.layout.cell(index)
            self.cells[cell.name] = cell
            keys = self.instances[cell.name] = Counter()
            for inst in cell.each_inst():
                key = self.instance_key(inst)
                keys[key] += 1
                self.count[key[0]] += self.count[cell.name] * key[2] * key[3]
        self.placed, self.drawn = {}, {}

    def instance_key(self, inst):
        if inst.is_regular_array():
            return (self.names[inst.cell_index], str(inst.cplx_trans), inst.na, inst.nb, str(inst.a), str(inst.b))
        return (self.names[inst.cell_index], str(inst.cplx_trans), 1, 1, "", "")

    def placements(self, name):
        """Every transformation that places the cell in the top."""
        if name not in self.placed:
            if name == self.top.name:
                self.placed[name] = [db.ICplxTrans()]
            else:
                found = []
                for parent_inst in self.cells[name].each_parent_inst():
                    parent = self.layout.cell(parent_inst.parent_cell_index()).name
                    if parent in self.cells:
                        for outer in self.placements(parent):
                            found += [outer * trans for trans in element_transforms(parent_inst.child_inst())]
                self.placed[name] = found
        return self.placed[name]

    def drawn_layers(self, name):
        if name not in self.drawn:
            cell = self.cells[name]
            self.drawn[name] = [key for key, index in self.layers.items() if not cell.bbox(index).empty()]
        return self.drawn[name]

    def local_region(self, name, key):
        index = self.layers.get(key)
        return db.Region() if index is None else db.Region(self.cells[name].shapes(index))

    def local_texts(self, name, key):
        index = self.layers.get(key)
        if index is None:
            return Counter()
        return Counter((shape.text.string, str(shape.text.trans), shape.bbox())
                       for shape in self.cells[name].shapes(index).each(db.Shapes.STexts))

    def flat_shapes(self, key):
        index = self.layers.get(key)
        if index is None:
            return 0
        return sum(self.count[name] * cell.shapes(index).size() for name, cell in self.cells.items())

    def flat_texts(self, key, region):
        index = self.layers.get(key)
        if index is None or region.is_empty():
            return Counter()
        shapes = db.RecursiveShapeIterator(self.layout, self.top, index, region, False)
        shapes.shape_flags = db.Shapes.STexts
        return Counter(str(text) for text in db.Texts(shapes).each())


def coarse(region):
    """A region of many pieces, such as a moved block's cells, is taken whole: the XOR is exact either way, and
    merging a million boxes costs more than the XOR of their extent."""
    return db.Region(region.bbox()) if region.count() > COARSE_PIECES else region


def hierarchy_changes(old, new, keys):
    """Areas of the top, per layer, where the two files may differ."""
    dirty = {key: db.Region() for key in keys}
    for name in sorted(set(old.cells) & set(new.cells)):
        changed = {}

        # Own shapes and texts
        for key in keys:
            region = old.local_region(name, key) ^ new.local_region(name, key)
            old_texts, new_texts = old.local_texts(name, key), new.local_texts(name, key)
            for text_key in (old_texts - new_texts) + (new_texts - old_texts):
                region.insert(text_key[2].enlarged(1, 1))
            if not region.is_empty():
                changed[key] = region

        # Instances that only one side has, with their footprint on every layer their cell draws
        footprints = {}
        for side, missing in ((old, old.instances[name] - new.instances[name]),
                              (new, new.instances[name] - old.instances[name])):
            if not missing:
                continue
            for inst in side.cells[name].each_inst():
                key = side.instance_key(inst)
                if key in missing:
                    box = inst.bbox()
                    for layer in side.drawn_layers(key[0]):
                        footprints.setdefault(layer, []).append(box)
        for key, boxes in footprints.items():
            changed.setdefault(key, db.Region()).insert(boxes)

        for key, region in changed.items():
            region = coarse(region)
            region.merge()
            for side in (old, new):
                if name in side.cells:
                    for trans in side.placements(name):
                        dirty[key] += region.transformed(trans)
    return dirty


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0

    def put(self, ix, iy, tile, area, dbu, clip):
        self.area += area


def tiled_xor(old, new, dirty, threads, tile_um):
    """XOR area of the flattened layers within their marked areas, in database units squared."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = old.layout.dbu
    processor.tile_size(tile_um, tile_um)
    sums = {}
    for number, (key, region) in enumerate(sorted(dirty.items())):
        if region.is_empty():
            continue
        sums[key] = AreaSum()
        processor.input(f"a{number}", old.top.begin_shapes_rec(old.layout.layer(*key)))
        processor.input(f"b{number}", new.top.begin_shapes_rec(new.layout.layer(*key)))
        processor.input(f"d{number}", region)
        processor.output(f"o{number}", sums[key])
        processor.queue(f"var m = _tile ? d{number} & _tile : d{number}; "
                        f"_output(o{number}, m.is_empty ? 0 : ((a{number} & m) ^ (b{number} & m)).area)")
    if sums:
        processor.execute("mask list XOR")
    return {key: total.area for key, total in sums.items()}


def compare(old, new, names, flat, threads, tile_um):
    if abs(old.layout.dbu - new.layout.dbu) > 1e-12:
        raise CannotCompare(f"database units differ: {old.layout.dbu} and {new.layout.dbu} um")
    keys = sorted(set(old.layers) | set(new.layers))
    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unnamed:
        raise CannotCompare(f"the layer map names no layer {', '.join(unnamed)}")

    if flat:
        die = db.Region(old.top.bbox() + new.top.bbox())
        dirty = {key: die.dup() for key in keys}
    else:
        dirty = hierarchy_changes(old, new, keys)
    dirty = {key: coarse(region).merged() for key, region in dirty.items()}
    areas = tiled_xor(old, new, dirty, threads, tile_um)

    rows = []
    for key in keys:
        name, purpose = names[key]
        texts_old, texts_new = old.flat_texts(key, dirty[key]), new.flat_texts(key, dirty[key])
        text_changes = sum(((texts_old - texts_new) + (texts_new - texts_old)).values())
        area = areas.get(key, 0) * old.layout.dbu ** 2
        rows.append({"key": key, "name": name, "class": purpose, "group": mask_group(name, purpose),
                     "old": old.flat_shapes(key), "new": new.flat_shapes(key), "area": area, "texts": text_changes,
                     "marked": dirty[key].area() * old.layout.dbu ** 2, "changed": area > 0 or text_changes > 0})
    return rows


def report(rows, old, new, flat):
    lines = ["# Generated by scripts/mask_diff.py from two GDS files of the block; do not edit",
             f"old: {shown(old.path)} (top cell {old.top.name})",
             f"new: {shown(new.path)} (top cell {new.top.name})",
             f"method: {'flat XOR of the whole die' if flat else 'hierarchy compared, XOR where it differs'}",
             "",
             f"{'layer':<8}{'name':<12}{'class':<10}{'group':<11}{'old shapes':>12}{'new shapes':>12}"
             f"{'XOR um2':>14}{'texts':>7}  status"]
    for row in rows:
        layer = "{}/{}".format(*row["key"])
        lines.append(f"{layer:<8}{row['name']:<12}{row['class']:<10}{row['group']:<11}{row['old']:>12}{row['new']:>12}"
                     f"{row['area']:>14.4f}{row['texts']:>7}  {'changed' if row['changed'] else 'equal'}")

    changed = [row for row in rows if row["changed"]]
    masks = [row["name"] for row in changed if row["group"] == "metal" and row["class"] == "drawing"]
    others = [f"{row['name']}.{row['class']}" for row in changed
              if row["group"] == "metal" and row["class"] != "drawing"]
    front = [f"{row['name']}.{row['class']}" for row in changed if row["group"] == "front-end"]
    marked = sum(row["marked"] for row in rows)
    lines += ["",
              f"{len(rows)} layers, {len(changed)} changed",
              f"layer area XORed flat: {marked:.1f} um2",
              f"metal and via masks that change: {', '.join(masks) or 'none'}",
              f"metal pin, text and boundary layers that change: {', '.join(others) or 'none'}",
              f"front-end layers that change: {', '.join(front) or 'none'}"]
    if front:
        lines.append(f"MASK LIST FAIL: layers below Metal1 differ ({', '.join(front)})")
    elif changed:
        lines.append("MASK LIST PASS: only metal and via layers change")
    else:
        lines.append("MASK LIST PASS: no layer changes")
    return lines, bool(front)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", help="GDS of the earlier layout")
    parser.add_argument("new", help="GDS of the changed layout")
    parser.add_argument("--top", help="top cell, by default the earlier file's only top cell")
    parser.add_argument("--layer-map", default=DEFAULT_LAYER_MAP, help="KLayout layer properties of the kit")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=200.0, help="edge of the XOR tiles")
    parser.add_argument("--flat", action="store_true", help="XOR the whole die on every layer")
    parser.add_argument("--out", help="mask list to write")
    args = parser.parse_args()

    start = time.time()
    try:
        names = read_layer_names(args.layer_map)
        old = Side(args.old, args.top)
        new = Side(args.new, old.top.name)
        rows = compare(old, new, names, args.flat, args.threads, args.tile_um)
    except RuntimeError as error:
        print(f"CANNOT COMPARE: {str(error).splitlines()[0]}")
        return 2
    except CannotCompare as error:
        print(f"CANNOT COMPARE: {error}")
        return 2

    lines, failed = report(rows, old, new, args.flat)
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)
    sys.stdout.write(text)
    print(f"compared in {time.time() - start:.1f} s on {args.threads} threads")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
