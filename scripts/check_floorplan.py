#!/usr/bin/env python3
"""Holds a placed DEF to the floorplan, pin, supply and scan targets of the flow's config.

Exits 0 when every rule holds, 1 when one fails and 2 when the check cannot run.
"""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

# Pins by edge and port prefix, in the order they are tried
PIN_SIDES = [
    ("west", ["smp_*", "core_rst_n"]),
    ("east", ["sym_*"]),
    ("north", ["reg_clk", "reg_rst_n", "s_axi_*"]),
    ("south", ["core_clk", "test_mode", "scan_*", "bist_*"]),
]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal2"
SUPPLY_TAPS = [("north", 1 / 6), ("north", 1 / 2), ("north", 5 / 6), ("south", 1 / 4), ("south", 3 / 4)]
SCAN_FLOPS = re.compile(r"^sg13g2_sdf")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"^sg13g2_inv_")
CLOCK_GATES = re.compile(r"^sg13g2_s?lgcp_")
FILL_CELLS = re.compile(r"^sg13g2_(fill|decap)")
# Cells that take no part in the utilization, by LEF class
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
TOLERANCE = 0.01  # um
CHAIN_BALANCE = 0.05
SPARE = re.compile(r"^spare_(\d+)_")
TIE_CELLS = re.compile(r"^sg13g2_tie")
ANTENNA_CELLS = re.compile(r"^sg13g2_antenna")
# Words of a routing statement that name no via
ROUTING_WORDS = {"MASK", "STYLE", "VIRTUAL", "TAPER", "TAPERRULE", "RECT", "DO", "BY", "STEP", "NEW"}
# Layers over a revision tie's output that other nets must keep off
TIE_KEEPOUT_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3")


class CheckError(Exception):
    """The check cannot run."""


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


# Config

def read_config(path):
    """Make variables of the flow's config, with $(NAME) expanded where it can be."""
    if not os.path.exists(path):
        raise CheckError(f"config {path} not found")
    raw = {}
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|=)\s*(.*)$", line)
        if match and match.group(3) and "$(shell" not in match.group(3):
            raw.setdefault(match.group(1), match.group(3).strip())

    def expand(value, depth=0):
        if depth > 10:
            return value
        def replace(match):
            name = match.group(1)
            if name in raw:
                return expand(raw[name], depth + 1)
            return os.environ.get(name, match.group(0))
        return re.sub(r"\$\(([A-Za-z_][A-Za-z0-9_]*)\)", replace, value)

    return {name: expand(value) for name, value in raw.items()}


def number(config, name):
    if name not in config:
        raise CheckError(f"config lacks {name}")
    try:
        return float(config[name])
    except ValueError:
        raise CheckError(f"config {name} = {config[name]!r} is not a number")


# LEF

def read_lef_sizes(paths):
    """Sizes and classes of the sites and macros, and the signal input pins of each macro."""
    sizes = {}
    classes = {}
    inputs = defaultdict(set)
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"LEF {path} not found")
        name = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and (words[0] == "MACRO" or words[0] == "SITE" and name is None):
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif name and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "INPUT":
                inputs[name].add(pin)
            elif name and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                inputs[name].discard(pin)
            elif name and pin and len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
            elif name and not pin and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and not pin and len(words) >= 2 and words[0] == "CLASS":
                classes[name] = " ".join(word for word in words[1:] if word != ";")
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    return sizes, classes, inputs


def read_lef_shapes(paths, masters):
    """Pin rectangles of the given masters, the metal and cut rectangles of
    each fixed via, and the default width of each routing layer."""
    pins = defaultdict(list)
    vias = {}
    widths = {}
    for path in paths:
        if not path or not os.path.exists(path):
            continue
        text = re.sub(r"#.*", "", open(path, errors="replace").read())
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M) and width:
                widths[name] = float(width.group(1))
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
            vias[name] = shapes_by_layer(body)
        for master in masters:
            match = re.search(rf"^MACRO {master}\s*$(.*?)^END {master}\s*$", text, re.M | re.S)
            if not match:
                continue
            for pin, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(1), re.M | re.S):
                pins[(master, pin)] += [rect for rects in shapes_by_layer(body).values() for rect in rects]
    return pins, vias, widths


def shapes_by_layer(body):
    shapes = defaultdict(list)
    layer = None
    for words in (line.split() for line in body.splitlines()):
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            shapes[layer].append(tuple(float(value) for value in words[1:5]))
    return shapes


def overlap(a, b):
    """True where two rectangles share area, not only an edge."""
    return min(a[2], b[2]) - max(a[0], b[0]) > TOLERANCE / 10 and min(a[3], b[3]) - max(a[1], b[1]) > TOLERANCE / 10


# DEF

class Def:
    def __init__(self, path):
        if not os.path.exists(path):
            raise CheckError(f"DEF {path} not found")
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_use = {}
        self.routed_layers = defaultdict(set)
        self.text = open(path, errors="replace").read()
        self.parse(self.text)
        if self.units is None or self.die is None:
            raise CheckError(f"DEF {path} has no UNITS or DIEAREA")
        if not self.components or not self.pins or not self.nets:
            raise CheckError(f"DEF {path} lacks components, pins or nets")

    def um(self, value):
        return float(value) / self.units

    def section(self, text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    def parse(self, text):
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if match:
            self.units = int(match.group(1))
        match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if match:
            self.die = tuple(self.um(value) for value in match.groups())

        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;",
                                 text, re.M):
            site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((self.um(x), self.um(y), int(count_x), int(count_y),
                              self.um(step_x), self.um(step_y)))

        for statement in self.section(text, "COMPONENTS").split(";"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            name, master = words[1], words[2]
            entry = {"master": master, "status": None, "x": None, "y": None, "orient": None, "halo": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    entry["status"] = word
                    entry["x"] = self.um(words[index + 2])
                    entry["y"] = self.um(words[index + 3])
                    entry["orient"] = words[index + 5]
                elif word == "HALO":
                    offset = index + 2 if words[index + 1] == "SOFT" else index + 1
                    entry["halo"] = tuple(self.um(value) for value in words[offset:offset + 4])
            self.components[name] = entry

        for statement in self.section(text, "PINS").split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            entry = {"net": None, "use": "SIGNAL", "direction": None, "ports": []}
            layer = None
            rect = None
            for index, word in enumerate(words):
                if word == "NET":
                    entry["net"] = words[index + 1]
                elif word == "USE":
                    entry["use"] = words[index + 1]
                elif word == "DIRECTION":
                    entry["direction"] = words[index + 1]
                elif word == "LAYER":
                    layer = words[index + 1]
                    rect = tuple(self.um(words[index + offset]) for offset in (3, 4, 7, 8))
                elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    entry["ports"].append({
                        "layer": layer, "rect": rect,
                        "x": self.um(words[index + 2]), "y": self.um(words[index + 3]),
                        "orient": words[index + 5]})
            self.pins[name] = entry

        for statement in self.section(text, "NETS").split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            self.nets[name] = connections
            if "USE" in words:
                self.net_use[name] = words[words.index("USE") + 1]
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and index + 1 < len(words):
                    self.routed_layers[words[index + 1]].add(name)


def def_vias(design):
    """Metal and cut rectangles of the vias that the DEF defines, from their
    rectangles or their via rule's cut array, in um around the via's origin."""
    vias = {}
    for statement in design.section(design.text, "VIAS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        shapes = defaultdict(list)
        if "VIARULE" in words:
            def values(key, count):
                index = words.index(key)
                return [int(value) for value in words[index + 1:index + 1 + count]]
            cut_x, cut_y = values("CUTSIZE", 2)
            space_x, space_y = values("CUTSPACING", 2)
            bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
            enclosure = values("ENCLOSURE", 4)
            rows, columns = values("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            shapes[cut].append(tuple(design.um(v) for v in (-width / 2, -height / 2, width / 2, height / 2)))
            for layer, ex, ey in ((bottom, enclosure[0], enclosure[1]), (top, enclosure[2], enclosure[3])):
                shapes[layer].append(tuple(design.um(v) for v in (-width / 2 - ex, -height / 2 - ey,
                                                                   width / 2 + ex, height / 2 + ey)))
        else:
            for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                shapes[match.group(1)].append(tuple(design.um(value) for value in match.groups()[1:]))
        vias[words[1]] = shapes
    return vias


def routing_shapes(design, vias, widths, area, layers):
    """Wires, vias and patches of every regular and special net on the given
    layers that reach into area, as {net: [(layer, rect)]}. A wire is drawn
    at its given width, or the net's rule's or the layer's default, and runs
    half its width past each end."""
    found = defaultdict(list)
    rules = {}
    for statement in design.section(design.text, "NONDEFAULTRULES").split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] == "-":
            layer = None
            for key, value in zip(words, words[1:]):
                if key == "LAYER":
                    layer = value
                elif key == "WIDTH" and layer:
                    rules.setdefault(words[1], {})[layer] = design.um(value)
    number = re.compile(r"^-?\d+$")

    def keep(net, layer, rect):
        if layer in layers and overlap(rect, area):
            found[net].append((layer, rect))

    for section in ("SPECIALNETS", "NETS"):
        for statement in design.section(design.text, section).split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-" or not any(word in ("ROUTED", "FIXED", "COVER") for word in words):
                continue
            net = words[1]
            rule = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else None
            index = 0
            layer = width = point = None
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words):
                    layer, point, index = words[index + 1], None, index + 2
                    width = rules.get(rule, {}).get(layer, widths.get(layer))
                    if section == "SPECIALNETS" and index < len(words) and number.match(words[index]):
                        width, index = design.um(words[index]), index + 1
                    continue
                if word == "RECT" and index + 1 < len(words) and words[index + 1] != "(":
                    # + RECT LAYER ( x0 y0 ) ( x1 y1 ) of a special net
                    values = [design.um(words[index + offset]) for offset in (3, 4, 7, 8)]
                    keep(net, words[index + 1], tuple(values))
                    index += 10
                    continue
                if word == "RECT" and point:
                    dx0, dy0, dx1, dy1 = (design.um(words[index + offset]) for offset in (2, 3, 4, 5))
                    keep(net, layer, (point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
                    index += 7
                    continue
                if word == "(" and layer:
                    x, y = words[index + 1:index + 3]
                    new = (point[0] if x == "*" else design.um(x), point[1] if y == "*" else design.um(y))
                    if point and width is not None:
                        half = width / 2
                        keep(net, layer, (min(point[0], new[0]) - half, min(point[1], new[1]) - half,
                                          max(point[0], new[0]) + half, max(point[1], new[1]) + half))
                    point, index = new, words.index(")", index) + 1
                    continue
                if word == "TAPERRULE":
                    index += 2
                    continue
                if word == "+":
                    if words[index + 1:index + 2] == ["SHAPE"]:
                        index += 3
                    else:
                        layer, index = None, index + 1
                    continue
                if layer and point and word not in ROUTING_WORDS and re.match(r"^[A-Za-z]\w*$", word):
                    if word in vias:
                        for via_layer, rects in vias[word].items():
                            for rect in rects:
                                keep(net, via_layer, (point[0] + rect[0], point[1] + rect[1],
                                                      point[0] + rect[2], point[1] + rect[3]))
                    elif overlap((point[0] - 5, point[1] - 5, point[0] + 5, point[1] + 5), area):
                        raise CheckError(f"{net}: via {word} near the revision cells is defined neither "
                                         "in the DEF nor in a LEF")
                index += 1
    return found


def read_spare_report(path):
    """Spare instances and their cells, as the flow's insertion report lists them."""
    if not os.path.exists(path):
        raise CheckError(f"spare report {path} not found")
    inserted = {}
    for line in open(path):
        words = line.split()
        if len(words) == 5 and words[0] == "group" and words[2] == "site":
            continue
        if len(words) != 2 or not SPARE.match(words[0]):
            raise CheckError(f"{path}: line not understood: {line.strip()}")
        inserted[words[0]] = words[1]
    if not inserted:
        raise CheckError(f"{path} lists no spares")
    return inserted


def read_change_list(path):
    """Spares that a metal change uses, with the net on each of their pins,
    from the change's list of cells and nets."""
    if not os.path.exists(path):
        raise CheckError(f"change list {path} not found")
    used = {}
    changes = 0
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        pins = [re.fullmatch(r"([^=]+)=(\S+)", word) for word in words[3:]]
        if words[0] == "cell" and len(words) >= 3 and all(pins) and words[1] not in used:
            used[words[1]] = (words[2], {match.group(1): match.group(2) for match in pins})
        elif not (words[0] == "net" and len(words) == 3 and words[1] in ("added", "rewired", "removed", "moved")):
            raise CheckError(f"{path}: line not understood: {line.strip()}")
        changes += 1
    if not changes:
        raise CheckError(f"{path} lists no change")
    return used


def read_start_misses(path):
    """The misses of this check's own output on the layout that a metal change
    started from, which must end on its closing line."""
    if not os.path.exists(path):
        raise CheckError(f"start log {path} not found")
    lines = [line.rstrip("\n") for line in open(path) if line.strip()]
    misses = [line[len("FAIL "):] for line in lines if line.startswith("FAIL ")]
    closing = lines[-1] if lines else ""
    if closing != ("FLOORPLAN CHECK PASSED" if not misses else f"FLOORPLAN CHECK FAILED: {len(misses)} misses"):
        raise CheckError(f"{path} does not end on the check's closing line for its {len(misses)} misses")
    return misses


# Rules

class Checker:
    def __init__(self, design, config, sizes, classes, inputs=None, inserted=None, revision=0, used=None,
                 used_name=None, shapes=None):
        self.design = design
        self.config = config
        self.sizes = sizes
        self.classes = classes
        self.inputs = inputs or {}
        self.inserted = inserted
        self.revision = revision
        self.used = used
        self.used_name = used_name
        self.shapes = shapes
        self.failures = []
        self.notes = []

    def fail(self, rule, message):
        self.failures.append(f"{rule}: {message}")

    def note(self, message):
        self.notes.append(message)

    def size(self, master):
        if master not in self.sizes:
            raise CheckError(f"no LEF size for {master}")
        return self.sizes[master]

    def box(self, name):
        component = self.design.components[name]
        width, height = self.size(component["master"])
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def core(self):
        if not self.design.rows:
            raise CheckError("DEF has no rows")
        x0 = min(row[0] for row in self.design.rows)
        y0 = min(row[1] for row in self.design.rows)
        x1 = max(row[0] + row[2] * row[4] for row in self.design.rows)
        site_height = self.sizes.get("CoreSite", (0.48, 3.78))[1]
        y1 = max(row[1] + (row[3] - 1) * row[5] + site_height for row in self.design.rows)
        return (x0, y0, x1, y1)

    def run(self):
        self.core_box = self.core()
        self.macros = self.find_macros()
        self.check_outline()
        self.check_utilization()
        self.check_macros()
        self.check_keepouts()
        self.check_signal_pins()
        self.check_layers()
        self.check_supply_pins()
        self.check_chains()
        self.check_spares()
        self.check_revision()
        self.report_regions()

    def find_macros(self):
        master = self.config.get("SRAM_MASTER")
        if not master:
            raise CheckError("config lacks SRAM_MASTER")
        return sorted(name for name, component in self.design.components.items()
                      if component["master"] == master)

    def check_outline(self):
        aspect = number(self.config, "FLOOR_ASPECT")
        x0, y0, x1, y1 = self.design.die
        cx0, cy0, cx1, cy1 = self.core_box
        for label, width, height in (("die", x1 - x0, y1 - y0), ("core", cx1 - cx0, cy1 - cy0)):
            ratio = width / height
            self.note(f"{label}: {width:.2f} x {height:.2f} um, aspect {ratio:.4f}")
            if abs(ratio - aspect) > 0.01 * aspect:
                self.fail("outline", f"{label} aspect {ratio:.4f}, not {aspect} within 1%")
        if not (x0 < cx0 and y0 < cy0 and cx1 < x1 and cy1 < y1):
            self.fail("outline", "the die does not enclose the core with a margin")

        # The core holds the planned cells and macros at the planned utilization
        macro_area = number(self.config, "FLOOR_MACRO_COUNT") * number(self.config, "FLOOR_MACRO_WIDTH_UM") \
            * number(self.config, "FLOOR_MACRO_HEIGHT_UM")
        planned = (number(self.config, "FLOOR_CELL_AREA_UM2") + macro_area) / number(self.config, "FLOOR_UTILIZATION")
        core_area = (cx1 - cx0) * (cy1 - cy0)
        self.note(f"core area {core_area:.0f} um2, planned {planned:.0f} um2")
        if abs(core_area - planned) > 0.01 * planned:
            self.fail("outline", f"core area {core_area:.0f} um2 is not the planned {planned:.0f} um2 within 1%")

    def check_utilization(self):
        """Cells and macros over the core. Fill, taps and the clock trees'
        buffers of a routed layout are left out, as the plan has none. So are
        the spare groups, which come on top of the netlist that the plan
        sized the core for, and the figure with them is reported."""
        cx0, cy0, cx1, cy1 = self.core_box
        _, pin_net = self.connections()
        cells = 0.0
        macros = 0.0
        left_out = defaultdict(float)
        for name, component in self.design.components.items():
            master = component["master"]
            width, height = self.size(master)
            if FILL_CELLS.match(master) or self.classes.get(master, "").startswith(PHYSICAL_CLASSES):
                left_out["fill and taps"] += width * height
            elif SPARE.match(name):
                left_out["spare groups"] += width * height
            elif PASS_THROUGH.match(master) or INVERTERS.match(master):
                output = pin_net.get((name, "Y" if INVERTERS.match(master) else "X"))
                if self.design.net_use.get(output) == "CLOCK":
                    left_out["clock buffers"] += width * height
                else:
                    cells += width * height
            elif name in self.macros:
                macros += width * height
            else:
                cells += width * height
        core_area = (cx1 - cx0) * (cy1 - cy0)
        utilization = (cells + macros) / core_area
        limit = number(self.config, "FLOOR_UTILIZATION") + number(self.config, "FLOOR_UTILIZATION_MARGIN")
        self.cell_area = cells
        with_spares = (cells + macros + left_out.get("spare groups", 0.0)) / core_area
        self.note(f"cells {cells:.0f} um2, macros {macros:.0f} um2, utilization {utilization:.3f} (limit {limit:.3f}), "
                  f"{with_spares:.3f} with the spare groups")
        if left_out:
            self.note("left out: " + ", ".join(f"{label} {area:.0f} um2" for label, area in sorted(left_out.items())))
        if utilization > limit:
            self.fail("utilization", f"{utilization:.3f} over {limit:.3f}")

    def check_macros(self):
        count = int(number(self.config, "FLOOR_MACRO_COUNT"))
        if len(self.macros) != count:
            self.fail("macros", f"{len(self.macros)} macros, not {count}")
        if not self.macros:
            return
        cx0, cy0, cx1, cy1 = self.core_box
        channel = number(self.config, "FLOOR_CHANNEL_UM")
        street = number(self.config, "FLOOR_STREET_UM")
        boxes = {name: self.box(name) for name in self.macros}

        for name, (x0, y0, x1, y1) in boxes.items():
            component = self.design.components[name]
            if component["status"] != "FIXED":
                self.fail("macros", f"{name} is {component['status']}, not FIXED")
            if component["orient"] not in ("N", "FS"):
                self.fail("macros", f"{name} is {component['orient']}, not R0 (N) or MX (FS)")
            if x0 < cx0 - TOLERANCE or y0 < cy0 - TOLERANCE or x1 > cx1 + TOLERANCE or y1 > cy1 + TOLERANCE:
                self.fail("macros", f"{name} is not inside the core")
        names = list(boxes)
        for index, first in enumerate(names):
            for second in names[index + 1:]:
                a, b = boxes[first], boxes[second]
                if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                    self.fail("macros", f"{first} overlaps {second}")

        # Two columns, the east one flush with the east edge
        columns = sorted({round(box[0], 2) for box in boxes.values()})
        if len(columns) != 2:
            self.fail("macros", f"macros in {len(columns)} columns, not 2")
        else:
            west, east = columns
            west_right = max(box[2] for box in boxes.values() if round(box[0], 2) == west)
            gap = east - west_right
            self.note(f"street {gap:.2f} um")
            if gap < street - TOLERANCE:
                self.fail("macros", f"street {gap:.2f} um, under {street} um")
            for name, box in boxes.items():
                if round(box[0], 2) == east and abs(box[2] - cx1) > TOLERANCE:
                    self.fail("macros", f"{name} in the east column is not flush with the east edge")
        if abs(max(box[3] for box in boxes.values()) - cy1) > TOLERANCE:
            self.fail("macros", "no macro is flush with the north edge")
        if abs(min(box[1] for box in boxes.values()) - cy0) > TOLERANCE:
            self.fail("macros", "no macro is flush with the south edge")

        # Every pin edge faces a channel whose other side is a pin edge too,
        # or open logic; never the core edge
        for name, box in boxes.items():
            orient = self.design.components[name]["orient"]
            pins_south = orient == "N"
            edge = box[1] if pins_south else box[3]
            if (pins_south and abs(edge - cy0) < TOLERANCE) or (not pins_south and abs(edge - cy1) < TOLERANCE):
                self.fail("macros", f"{name} has its pin edge on the core edge")
                continue
            facing = None
            for other, other_box in boxes.items():
                if other == name or other_box[2] <= box[0] or box[2] <= other_box[0]:
                    continue
                if pins_south and other_box[3] <= edge + TOLERANCE:
                    if facing is None or other_box[3] > boxes[facing][3]:
                        facing = other
                if not pins_south and other_box[1] >= edge - TOLERANCE:
                    if facing is None or other_box[1] < boxes[facing][1]:
                        facing = other
            if facing is None:
                continue
            facing_box = boxes[facing]
            gap = edge - facing_box[3] if pins_south else facing_box[1] - edge
            facing_pins_north = self.design.components[facing]["orient"] == "FS"
            if pins_south and facing_pins_north or not pins_south and not facing_pins_north:
                if gap < channel - TOLERANCE:
                    self.fail("macros", f"channel between {name} and {facing} is {gap:.2f} um, under {channel} um")
            elif gap < channel - TOLERANCE:
                self.fail("macros", f"{name} faces the back of {facing} across {gap:.2f} um")

    def check_keepouts(self):
        halo = number(self.config, "FLOOR_HALO_UM")
        site_height = self.sizes.get("CoreSite", (0.48, 3.78))[1]
        for name in self.macros:
            component = self.design.components[name]
            if component["halo"] is None or min(component["halo"]) < halo - TOLERANCE:
                self.fail("keepout", f"{name} has halo {component['halo']}, not {halo} um")
            x0, y0, x1, y1 = self.box(name)
            keep = (x0 - halo + TOLERANCE, y0 - halo + TOLERANCE, x1 + halo - TOLERANCE, y1 + halo - TOLERANCE)
            for row in self.design.rows:
                rx0, ry0 = row[0], row[1]
                rx1 = rx0 + row[2] * row[4]
                ry1 = ry0 + (row[3] - 1) * row[5] + site_height
                if rx0 < keep[2] and keep[0] < rx1 and ry0 < keep[3] and keep[1] < ry1:
                    self.fail("keepout", f"a row at y {ry0:.2f} enters the halo of {name}")
                    break
        macro_keeps = [self.box(name) for name in self.macros]
        intruders = 0
        for name, component in self.design.components.items():
            if name in self.macros or component["x"] is None:
                continue
            x0, y0, x1, y1 = self.box(name)
            for mx0, my0, mx1, my1 in macro_keeps:
                if x0 < mx1 + halo - TOLERANCE and mx0 - halo + TOLERANCE < x1 \
                        and y0 < my1 + halo - TOLERANCE and my0 - halo + TOLERANCE < y1:
                    intruders += 1
                    break
        if intruders:
            self.fail("keepout", f"{intruders} cells lie inside a macro halo")

    def pin_side(self, port):
        x0, y0, x1, y1 = self.design.die
        rect = port["rect"] or (0, 0, 0, 0)
        reach = max(abs(value) for value in rect) + TOLERANCE
        if abs(port["x"] - x0) <= reach:
            return "west"
        if abs(port["x"] - x1) <= reach:
            return "east"
        if abs(port["y"] - y0) <= reach:
            return "south"
        if abs(port["y"] - y1) <= reach:
            return "north"
        return "inside"

    def check_signal_pins(self):
        west_column = min((self.box(name)[0] for name in self.macros), default=None)
        south = {}
        for name, pin in self.design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            expected = next((side for side, patterns in PIN_SIDES
                             if any(glob_match(pattern, name) for pattern in patterns)), None)
            if expected is None:
                self.fail("pins", f"{name} has no edge in the plan")
                continue
            if len(pin["ports"]) != 1:
                self.fail("pins", f"{name} has {len(pin['ports'])} placed shapes, not 1")
                continue
            port = pin["ports"][0]
            side = self.pin_side(port)
            if side != expected:
                self.fail("pins", f"{name} is on the {side} edge, not the {expected} edge")
            if port["layer"] not in SIGNAL_LAYERS:
                self.fail("pins", f"{name} is on {port['layer']}, above Metal5")
            if expected == "north" and west_column is not None and port["x"] > west_column:
                self.fail("pins", f"{name} at x {port['x']:.2f} is east of the logic region")
            if expected == "south":
                south[name] = port["x"]
        if "core_clk" in south and min(south.values()) < south["core_clk"]:
            self.fail("pins", "core_clk is not the westmost pin of the south edge")

    def check_layers(self):
        maximum = self.config.get("MAX_ROUTING_LAYER")
        if maximum not in SIGNAL_LAYERS:
            self.fail("layers", f"MAX_ROUTING_LAYER is {maximum}, not Metal1 to Metal5")
        for layer, nets in self.design.routed_layers.items():
            if layer not in SIGNAL_LAYERS and re.match(r"^(Metal|TopMetal|Via|TopVia)", layer):
                if not layer.startswith("Via"):
                    self.fail("layers", f"{len(nets)} signal nets are routed on {layer}")

    def check_supply_pins(self):
        x0, _, x1, _ = self.design.die
        width = x1 - x0
        tolerance = number(self.config, "PDN_MESH_PITCH_UM")
        for net in ("VDD", "VSS"):
            ports = [port for pin in self.design.pins.values()
                     if pin["net"] == net for port in pin["ports"]]
            if len(ports) != len(SUPPLY_TAPS):
                self.fail("supply", f"{net} has {len(ports)} pins, not {len(SUPPLY_TAPS)}")
            for port in ports:
                if port["layer"] != SUPPLY_LAYER:
                    self.fail("supply", f"{net} pin at x {port['x']:.2f} is on {port['layer']}, not {SUPPLY_LAYER}")
            remaining = list(ports)
            for side, fraction in SUPPLY_TAPS:
                target = x0 + fraction * width
                match = next((port for port in remaining
                              if self.pin_side(port) == side and abs(port["x"] - target) <= tolerance), None)
                if match is None:
                    self.fail("supply", f"{net} has no tap on the {side} edge within {tolerance} um of x {target:.2f}")
                else:
                    remaining.remove(match)
            for port in remaining:
                self.fail("supply", f"{net} pin at {port['x']:.2f}, {port['y']:.2f} is not one of the taps")

    def connections(self):
        by_net = self.design.nets
        pin_net = {}
        for net, connections in by_net.items():
            for component, pin in connections:
                pin_net[(component, pin)] = net
        return by_net, pin_net

    def followers(self, net, by_net, pin_net, seen, inverted=False):
        """Scan inputs, lockup latches and scan outputs fed by a net, through
        buffers and inverters, each with whether it sees the net inverted."""
        found = []
        lockup = self.config.get("SCAN_LOCKUP_CELL", "")
        for component, pin in by_net.get(net, []):
            if component == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("out", pin, inverted))
                continue
            master = self.design.components.get(component, {}).get("master", "")
            if SCAN_FLOPS.match(master) and pin == "SCD" and SPARE.match(component):
                found.append(("spare", component, inverted))
            elif SCAN_FLOPS.match(master) and pin == "SCD":
                found.append(("flop", component, inverted))
            elif master == lockup and pin == "D":
                found.append(("lockup", component, inverted))
            elif pin == "A" and (PASS_THROUGH.match(master) or INVERTERS.match(master)):
                invert = INVERTERS.match(master) is not None
                output = pin_net.get((component, "Y" if invert else "X"))
                if output and output not in seen:
                    seen.add(output)
                    found.extend(self.followers(output, by_net, pin_net, seen, inverted != invert))
        return found

    def driver_ports(self, net, by_net, pin_net, depth=0):
        """Ports behind a net, through buffers."""
        ports = set()
        if depth > 16:
            return ports
        for component, pin in by_net.get(net, []):
            master = self.design.components.get(component, {}).get("master", "")
            if component == "PIN":
                ports.add(pin)
            elif (PASS_THROUGH.match(master) and pin == "X") or (INVERTERS.match(master) and pin == "Y"):
                source = pin_net.get((component, "A"))
                if source:
                    ports |= self.driver_ports(source, by_net, pin_net, depth + 1)
        return ports

    def clock_port(self, component, by_net, pin_net):
        """Clock port of a flop or latch, through buffers, inverters and clock gates."""
        master = self.design.components[component]["master"]
        net = pin_net.get((component, "GATE_N" if master == self.config.get("SCAN_LOCKUP_CELL") else "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = None
            for name, pin in by_net.get(net, []):
                if name == "PIN":
                    return pin
                driver_master = self.design.components.get(name, {}).get("master", "")
                if (PASS_THROUGH.match(driver_master) and pin == "X") or (INVERTERS.match(driver_master) and pin == "Y"):
                    driver = (name, "A")
                elif CLOCK_GATES.match(driver_master) and pin == "GCLK":
                    driver = (name, "CLK")
            if driver is None:
                return None
            net = pin_net.get(driver)
        return None

    def check_chains(self):
        count = int(number(self.config, "SCAN_CHAINS"))
        sync_ports = set(self.config.get("SCAN_SYNC_PORTS", "").split())
        domains = self.config.get("SCAN_CHAIN_DOMAINS", "").split()
        if not domains:
            raise CheckError("config lacks SCAN_CHAIN_DOMAINS")
        port_domain = domains[-1]
        by_net, pin_net = self.connections()
        lengths = []
        inverted_links = 0
        for index in range(count):
            start = self.design.pins.get(f"scan_in[{index}]", {}).get("net")
            if start is None:
                self.fail("scan", f"scan_in[{index}] has no net")
                continue
            net = start
            length = 0
            last = None
            seen = {net}
            elements = []
            while True:
                found = self.followers(net, by_net, pin_net, seen)
                if len(found) != 1:
                    what = "nothing" if not found else ", ".join(name for _, name, _ in found)
                    self.fail("scan", f"chain {index} forks or stops after {length} flops: {what}")
                    length = None
                    break
                kind, name, inverted = found[0]
                inverted_links += inverted
                if kind == "spare":
                    self.fail("scan", f"chain {index} passes the spare flop {name}")
                    length = None
                    break
                if kind == "out":
                    if name != f"scan_out[{index}]":
                        self.fail("scan", f"chain {index} ends at {name}")
                    break
                if kind == "flop":
                    length += 1
                    last = name
                elements.append((kind, name, self.clock_port(name, by_net, pin_net)))
                output = "Q"
                net = pin_net.get((name, output))
                if net is None or net in seen:
                    self.fail("scan", f"chain {index} stops or loops at {name}")
                    length = None
                    break
                seen.add(net)
            if length is None:
                continue
            lengths.append(length)
            self.check_domains(index, elements, port_domain)
            if last is not None and sync_ports:
                data = pin_net.get((last, "D"))
                if data and self.driver_ports(data, by_net, pin_net) & sync_ports:
                    self.fail("scan", f"chain {index} ends on the synchronizer first stage {last}")
        self.chain_lengths = lengths
        flops = sum(1 for name, component in self.design.components.items()
                    if SCAN_FLOPS.match(component["master"]) and not SPARE.match(name))
        self.note(f"scan chains: {lengths}, {sum(lengths)} of {flops} scan flops, {inverted_links} inverted links")
        if len(lengths) == count and lengths:
            spread = (max(lengths) - min(lengths)) / max(lengths)
            if spread > CHAIN_BALANCE:
                self.fail("scan", f"chain lengths {min(lengths)} to {max(lengths)} differ by {spread:.1%}")
            if sum(lengths) != flops:
                self.fail("scan", f"{flops - sum(lengths)} scan flops are on no chain")

    def check_domains(self, index, elements, port_domain):
        """Chains start and end on flops of the scan ports' clock, and come
        back to it from another clock through a lockup latch."""
        flops = [element for element in elements if element[0] == "flop"]
        if not flops:
            return
        for end, (_, name, clock) in (("starts", flops[0]), ("ends", flops[-1])):
            if clock != port_domain:
                self.fail("scan", f"chain {index} {end} on {name}, clocked by {clock}, not {port_domain}")
        previous = None
        for kind, name, clock in elements:
            if kind == "lockup":
                previous = "lockup"
                continue
            if previous not in (None, "lockup") and previous != port_domain and clock == port_domain:
                self.fail("scan", f"chain {index} passes from {previous} to {port_domain} at {name} "
                                  "without a lockup latch")
            previous = clock

    def clock_tree_cell(self, name, pin_net):
        master = self.design.components[name]["master"]
        if PASS_THROUGH.match(master) or INVERTERS.match(master):
            output = pin_net.get((name, "Y" if INVERTERS.match(master) else "X"))
            return self.design.net_use.get(output) == "CLOCK"
        return False

    def logic_cells(self, pin_net):
        """Placed standard cells but fill, taps and other physical cells,
        antenna diodes, ties, spares and the clock tree's buffers and
        inverters. Clock gates and every other buffer count."""
        cells = []
        for name, component in self.design.components.items():
            master = component["master"]
            if name in self.macros or FILL_CELLS.match(master) or TIE_CELLS.match(master) \
                    or ANTENNA_CELLS.match(master) or SPARE.match(name) \
                    or self.classes.get(master, "").startswith(PHYSICAL_CLASSES + ("CORE ANTENNACELL",)) \
                    or self.clock_tree_cell(name, pin_net):
                continue
            cells.append(name)
        return cells

    def centre(self, name):
        x0, y0, x1, y1 = self.box(name)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def check_spares(self):
        """Spare groups: their cells and ties, each clock gate on its clock's
        tree and clocking its own flop, a group within reach of every placed
        cell but fill, ties and spares, and their count."""
        reach = number(self.config, "SPARE_REACH_UM")
        share = number(self.config, "SPARE_MIN_SHARE")
        words = self.config.get("SPARE_CELLS", "").split()
        contents = {master: int(count) for master, count in zip(words[::2], words[1::2])}
        flop, gate = self.config.get("SPARE_FLOP"), self.config.get("SPARE_CLOCK_GATE")
        clocks = self.config.get("SPARE_CLOCKS", "").split()
        ties = [self.config.get(key, "").split() for key in ("SPARE_TIE_LOW", "SPARE_TIE_HIGH")]
        if not contents or not flop or not gate or not clocks or any(len(tie) != 2 for tie in ties):
            raise CheckError("config lacks the spare group settings")
        (tie_low, low_pin), (tie_high, high_pin) = ties
        by_net, pin_net = self.connections()

        groups = defaultdict(list)
        for name in self.design.components:
            match = SPARE.match(name)
            if match:
                groups[match.group(1)].append(name)
        if not groups:
            self.fail("spares", "the layout has no spare groups")
            return

        # Contents and places
        for group, names in sorted(groups.items()):
            counts = defaultdict(int)
            for name in names:
                counts[self.design.components[name]["master"]] += 1
                if self.design.components[name]["x"] is None:
                    self.fail("spares", f"{name} is not placed")
            wrong = [f"{counts[master]} {master}" for master, count in sorted(contents.items()) if counts[master] != count]
            wrong += [f"{count} {master}" for master, count in sorted(counts.items())
                      if master not in contents and master not in (tie_low, tie_high, flop, gate)]
            if counts[flop] != counts[gate] or not 1 <= counts[flop] <= len(clocks):
                wrong.append(f"{counts[flop]} {flop} and {counts[gate]} {gate}")
            if wrong or counts[tie_low] < 1 or counts[tie_high] < 1:
                self.fail("spares", f"group {group} holds {', '.join(wrong) or 'no tie cells of both kinds'}")

        # Against the cells that the flow inserted
        if self.inserted is not None:
            found = {name: component["master"] for name, component in self.design.components.items()
                     if SPARE.match(name)}
            missing = sorted(set(self.inserted) - set(found))
            extra = sorted(set(found) - set(self.inserted))
            changed = sorted(name for name in set(found) & set(self.inserted) if found[name] != self.inserted[name])
            for label, names in (("inserted but missing", missing), ("not inserted", extra),
                                 ("of another cell than inserted", changed)):
                if names:
                    self.fail("spares", f"{len(names)} spares {label}: {', '.join(names[:5])}")
            self.note(f"spares against the insertion report: {len(self.inserted)} inserted, {len(found)} found, "
                      f"{len(missing)} missing, {len(extra)} extra, {len(changed)} changed")

        # Spares that a metal change has used
        used = self.used or {}
        differ = []
        for name, (master, pins) in sorted(used.items()):
            if not SPARE.match(name) or name not in self.design.components:
                self.fail("spares", f"{name} in the change list is not a spare of the layout")
                continue
            if self.design.components[name]["master"] != master:
                self.fail("spares", f"{name} is {self.design.components[name]['master']}, "
                                    f"not {master} as in the change list")
            for pin, net in sorted(pins.items()):
                actual = pin_net.get((name, pin), "-")
                if actual.replace("\\", "") != net.replace("\\", ""):
                    differ.append(f"{name}/{pin} on {actual}, not {net}")
        if differ:
            self.fail("spares", f"{len(differ)} pins of used spares differ from the change list: "
                                f"{', '.join(differ[:5])}")
        used = {name: pins for name, (_, pins) in used.items() if SPARE.match(name) and name in self.design.components}
        if self.used is not None:
            used_groups = sorted({SPARE.match(name).group(1) for name in used})
            self.note(f"change list {self.used_name}: {len(used)} spares used in {len(used_groups)} groups "
                      f"({', '.join(used_groups)}): {', '.join(sorted(used)[:10])}")

        # Inputs tied within the group, each flop clocked by its own gate
        # alone (spare_NNN_sdfrbpq_K by spare_NNN_slgcp_K) and each gate's
        # clock pin on the tree of the K-th clock. A pin that the change list
        # names need not be tied, as it was checked against the list above.
        tree = any(self.clock_tree_cell(name, pin_net) for name in self.design.components)
        untied = []
        for group, names in sorted(groups.items()):
            tie_pins = {(name, low_pin if self.design.components[name]["master"] == tie_low else high_pin):
                        self.design.components[name]["master"]
                        for name in names if self.design.components[name]["master"] in (tie_low, tie_high)}
            for name in names:
                master = self.design.components[name]["master"]
                if master in (tie_low, tie_high):
                    continue
                index = int(name.rsplit("_", 1)[1])
                own_gate = next((other for other in names if self.design.components[other]["master"] == gate
                                 and int(other.rsplit("_", 1)[1]) == index), None)
                for pin in sorted(self.inputs.get(master, ())):
                    net = pin_net.get((name, pin))
                    connected = set(by_net.get(net, [])) if net else set()
                    if master == gate and pin == "CLK":
                        clock = clocks[index] if index < len(clocks) else None
                        self.check_spare_clock(name, net, by_net, pin_net, clock, tree)
                    elif master == flop and pin == "CLK":
                        if own_gate is None or connected != {(own_gate, "GCLK"), (name, "CLK")}:
                            self.fail("spares", f"{name} is not clocked by its own clock gate alone")
                    elif pin not in used.get(name, {}):
                        wanted = tie_high if master == flop and pin == "RESET_B" else tie_low
                        drivers = [tie_pins[item] for item in connected if item in tie_pins]
                        if drivers != [wanted] or any(not item[0].startswith(f"spare_{group}_") for item in connected):
                            untied.append(f"{name}/{pin}")
        if untied:
            self.fail("spares", f"{len(untied)} spare inputs not on their group's own tie cell: {', '.join(untied[:5])}")

        # Reach of every logic cell and the count
        logic = [name for name in self.logic_cells(pin_net) if self.design.components[name]["x"] is not None]
        tree_cells = [name for name, component in self.design.components.items()
                      if component["x"] is not None and self.clock_tree_cell(name, pin_net)]
        centres = self.group_centres(groups, set())
        if not logic or not centres:
            raise CheckError("no placed logic cells or spare groups to measure")
        worst, beyond = self.farthest(logic + tree_cells, centres, reach)
        self.note(f"spare groups: worst distance {worst[0]:.2f} um (limit {reach:g} um) over {len(logic)} logic "
                  f"and {len(tree_cells)} clock tree cells, from {worst[1]} to group {worst[2]}")
        if beyond:
            self.fail("spares", f"{beyond} cells lie farther than {reach:g} um from every spare group, "
                                f"the worst {worst[0]:.2f} um ({worst[1]})")
        spare_logic = {name for names in groups.values() for name in names
                       if self.design.components[name]["master"] not in (tie_low, tie_high)}
        gates_and_flops = len(spare_logic)
        cells = sum(len(names) for names in groups.values())
        self.note(f"spare groups: {len(groups)}, {cells} cells, {gates_and_flops} of them gates and flops for "
                  f"{len(logic)} logic cells ({gates_and_flops / len(logic):.2%}, at least {share:.1%})")
        if gates_and_flops < share * len(logic):
            self.fail("spares", f"{gates_and_flops} spare gates and flops, under {share:.1%} of {len(logic)} logic cells")

        # The same figures for what the change leaves to the next one. The
        # used spares count as logic, and a group counts while it keeps an
        # unused gate or flop. These are reported, not held to the limits,
        # which the layout as inserted has met above.
        if self.used is None:
            return
        changed = sorted(name for name in used if name in spare_logic and self.design.components[name]["x"] is not None)
        unused_logic = spare_logic - set(used)
        free = {group: names for group, names in groups.items() if unused_logic & set(names)}
        centres = self.group_centres(free, set(used))
        if not centres:
            self.note("unused spares: none, as the change uses every spare gate and flop")
            return
        worst, beyond = self.farthest(logic + changed + tree_cells, centres, reach)
        unused = len(unused_logic)
        total = len(logic) + len(changed)
        self.note(f"unused spares: {unused} gates and flops for {total} logic cells ({unused / total:.2%}), "
                  f"worst distance {worst[0]:.2f} um from {worst[1]} to group {worst[2]} over the {len(free)} groups "
                  f"that keep one, {beyond} cells beyond {reach:g} um")

    def group_centres(self, groups, leave_out):
        centres = {}
        for group, names in groups.items():
            points = [self.centre(name) for name in names
                      if name not in leave_out and self.design.components[name]["x"] is not None]
            if points:
                centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        return centres

    def farthest(self, names, centres, reach):
        """Distance of each cell to its nearest group: the worst, with its
        cell and group, and the count beyond reach."""
        worst = (0.0, None, None)
        beyond = 0
        for name in names:
            x, y = self.centre(name)
            distance, group = min((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in centres.items())
            beyond += distance > reach + TOLERANCE
            if distance > worst[0]:
                worst = (distance, name, group)
        return worst, beyond

    def check_spare_clock(self, name, net, by_net, pin_net, clock, tree):
        """Before the tree a spare gate's clock pin is on its clock port's
        net; after it, on a net that a cell of the tree drives."""
        root = self.clock_port(name, by_net, pin_net)
        if clock is None or root != clock:
            self.fail("spares", f"{name} is clocked from {root}, not {clock}")
            return
        connections = by_net.get(net, [])
        if not tree:
            if ("PIN", clock) not in connections:
                self.fail("spares", f"{name} is not on the {clock} port's net")
            return
        drivers = [component for component, pin in connections if component != "PIN"
                   and pin == ("Y" if INVERTERS.match(self.design.components[component]["master"]) else "X")
                   and self.clock_tree_cell(component, pin_net)]
        if not drivers:
            self.fail("spares", f"{name} is not on a net of the {clock} tree ({net})")

    def check_revision(self):
        """Metal revision cells: a tie-low and a tie-high for each bit, the two
        abutting, all in one row and fixed. Each bit's net is on the tie of
        its value in the revision and on no other tie, and the pair's other
        tie drives nothing."""
        bits = int(number(self.config, "REVISION_BITS"))
        cells_pattern = self.config.get("REVISION_CELLS")
        nets_pattern = self.config.get("REVISION_NETS")
        if not cells_pattern or not nets_pattern:
            raise CheckError("config lacks REVISION_CELLS or REVISION_NETS")
        if not 0 <= self.revision < 1 << bits:
            raise CheckError(f"revision {self.revision} does not fit in {bits} bits")
        ties = [self.config.get(key, "").split() for key in ("SPARE_TIE_LOW", "SPARE_TIE_HIGH")]
        if any(len(tie) != 2 for tie in ties):
            raise CheckError("config lacks SPARE_TIE_LOW or SPARE_TIE_HIGH")
        (tie_low, low_pin), (tie_high, high_pin) = ties
        by_net, pin_net = self.connections()
        pairs = defaultdict(dict)
        cells = [name for name in self.design.components if glob_match(cells_pattern, name.replace("\\", ""))]
        for name in cells:
            match = re.search(r"revision_bit_(\d+)", name)
            master = self.design.components[name]["master"]
            if not match or master not in (tie_low, tie_high) or master in pairs[int(match.group(1))]:
                self.fail("revision", f"{name} ({master}) is no single tie of a revision pair")
                continue
            pairs[int(match.group(1))][master] = name
        if sorted(pairs) != list(range(bits)) or len(cells) != 2 * bits:
            self.fail("revision", f"{len(cells)} revision cells in bits {sorted(pairs)}, not two in each of 0 to {bits - 1}")
            return

        rows = set()
        for bit, pair in sorted(pairs.items()):
            if len(pair) != 2:
                self.fail("revision", f"bit {bit} lacks its tie-low or tie-high")
                continue
            low, high = pair[tie_low], pair[tie_high]
            boxes = [self.box(name) for name in (low, high)]
            rows.update(round(box[1], 2) for box in boxes)
            for name in (low, high):
                if self.design.components[name]["status"] != "FIXED":
                    self.fail("revision", f"{name} is {self.design.components[name]['status']}, not FIXED")
            side_by_side = abs(boxes[0][2] - boxes[1][0]) <= TOLERANCE or abs(boxes[1][2] - boxes[0][0]) <= TOLERANCE
            if not side_by_side or abs(boxes[0][1] - boxes[1][1]) > TOLERANCE:
                self.fail("revision", f"bit {bit}: {low} and {high} do not abut")
            net = next((name for name in by_net if glob_match(nets_pattern, name.replace("\\", ""))
                        and name.replace("\\", "").endswith(f"[{bit}]")), None)
            if net is None:
                self.fail("revision", f"bit {bit} has no net named like {nets_pattern}")
                continue
            if self.revision >> bit & 1:
                (tie, pin), (other, other_pin) = (high, high_pin), (low, low_pin)
            else:
                (tie, pin), (other, other_pin) = (low, low_pin), (high, high_pin)
            drivers = [component for component, _ in by_net[net]
                       if TIE_CELLS.match(self.design.components.get(component, {}).get("master", ""))]
            if drivers != [tie] or pin_net.get((tie, pin)) != net:
                self.fail("revision", f"bit {bit}: {net} is driven by {', '.join(drivers) or 'no tie'}, "
                                      f"not {tie} alone")
            other_net = pin_net.get((other, other_pin))
            if other_net not in (None, net) and by_net[other_net] != [(other, other_pin)]:
                loads = [f"{component}/{load}" for component, load in by_net[other_net]
                         if (component, load) != (other, other_pin)]
                self.fail("revision", f"bit {bit}: {other} drives {', '.join(loads[:5])} on {other_net}")
        if len(rows) != 1:
            self.fail("revision", f"the revision cells lie in {len(rows)} rows, not one")
        self.check_tie_keepout([(pair[tie_low], low_pin) for pair in pairs.values() if tie_low in pair]
                               + [(pair[tie_high], high_pin) for pair in pairs.values() if tie_high in pair], pin_net)
        self.note(f"revision cells: {len(cells)} in {len(pairs)} pairs, rows at y {sorted(rows)} um, "
                  f"value {self.revision:#04x}")

    def pin_rects(self, name, pin):
        """A placed cell's pin rectangles in the layout, in um."""
        component = self.design.components[name]
        rects = self.shapes[0].get((component["master"], pin)) if self.shapes else None
        if not rects:
            raise CheckError(f"no LEF shapes for pin {pin} of {component['master']}")
        width, height = self.size(component["master"])
        x, y, orient = component["x"], component["y"], component["orient"]
        flips = {"N": (False, False), "FS": (False, True), "S": (True, True), "FN": (True, False)}
        if orient not in flips:
            raise CheckError(f"{name} is placed {orient}, which the tie check does not turn")
        mirror_x, mirror_y = flips[orient]
        placed = []
        for x0, y0, x1, y1 in rects:
            if mirror_x:
                x0, x1 = width - x1, width - x0
            if mirror_y:
                y0, y1 = height - y1, height - y0
            placed.append((x + x0, y + y0, x + x1, y + y1))
        return placed

    def check_tie_keepout(self, ties, pin_net):
        """No other net's wire, via or patch overlaps a revision tie's output
        pin, on its own layer or over it up to Metal3. A tie's own net may
        cover its pin."""
        if not ties:
            return
        rects = {(name, pin): self.pin_rects(name, pin) for name, pin in ties}
        every = [rect for shapes in rects.values() for rect in shapes]
        area = (min(r[0] for r in every), min(r[1] for r in every), max(r[2] for r in every), max(r[3] for r in every))
        vias = dict(self.shapes[1])
        vias.update(def_vias(self.design))
        found = routing_shapes(self.design, vias, self.shapes[2], area, TIE_KEEPOUT_LAYERS)
        covered = 0
        for (name, pin), pin_shapes in sorted(rects.items()):
            own = pin_net.get((name, pin))
            for net, shapes in sorted(found.items()):
                if net == own:
                    continue
                hits = sorted({layer for layer, rect in shapes if any(overlap(rect, shape) for shape in pin_shapes)})
                if hits:
                    covered += 1
                    self.fail("revision", f"{name}/{pin}: {net} covers the tie output on {', '.join(hits)}")
        routed = sum(len(shapes) for shapes in found.values())
        self.note(f"revision tie outputs: {len(rects)} pins, {routed} routed shapes of {len(found)} nets "
                  f"around them on {TIE_KEEPOUT_LAYERS[0]} to {TIE_KEEPOUT_LAYERS[-1]}, {covered} covering one")

    def report_regions(self):
        """Placement density by region: cell area over row area, by cell centre."""
        if len(self.macros) < 2:
            return
        boxes = [self.box(name) for name in self.macros]
        cx0, cy0, cx1, cy1 = self.core_box
        west = min(box[0] for box in boxes)
        east = max(box[0] for box in boxes)
        street = (min(box[2] for box in boxes if box[0] < east), east)
        ys = sorted({(round(box[1], 2), round(box[3], 2)) for box in boxes if box[0] < east})
        if len(ys) != 4:
            return
        south_channel = (ys[0][1], ys[1][0])
        north_channel = (ys[2][1], ys[3][0])
        band = (ys[1][1], ys[2][0])
        outputs = sorted({(round(box[1], 2), round(box[3], 2)) for box in boxes
                          if box[0] == east and band[0] <= box[1] < band[1]})
        output_channel = (outputs[0][1], outputs[1][0]) if len(outputs) == 2 else (0, 0)
        regions = [
            ("west logic", (cx0, cy0, west, cy1)),
            ("channel north", (west, north_channel[0], cx1, north_channel[1])),
            ("channel south", (west, south_channel[0], cx1, south_channel[1])),
            ("central band", (west, band[0], cx1, band[1])),
            ("output channel", (east, output_channel[0], cx1, output_channel[1])),
            ("street in the stacks", (street[0], cy0, street[1], cy1)),
        ]
        site_height = self.sizes.get("CoreSite", (0.48, 3.78))[1]

        def overlap(a, b):
            return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))

        rows = [(row[0], row[1], row[0] + row[2] * row[4], row[1] + site_height) for row in self.design.rows]
        lines = []
        for label, region in regions:
            free = sum(overlap(row, region) for row in rows)
            if label == "central band":
                free -= sum(overlap(row, (east, output_channel[0], cx1, output_channel[1])) for row in rows)
            if label == "street in the stacks":
                free -= sum(overlap(row, (street[0], band[0], street[1], band[1])) for row in rows)
                free -= sum(overlap(row, (street[0], north_channel[0], street[1], north_channel[1])) for row in rows)
                free -= sum(overlap(row, (street[0], south_channel[0], street[1], south_channel[1])) for row in rows)
            area = 0.0
            for name, component in self.design.components.items():
                if name in self.macros or component["x"] is None or FILL_CELLS.match(component["master"]):
                    continue
                x0, y0, x1, y1 = self.box(name)
                x, y = (x0 + x1) / 2, (y0 + y1) / 2
                inside = region[0] <= x < region[2] and region[1] <= y < region[3]
                if label == "central band" and east <= x and output_channel[0] <= y < output_channel[1]:
                    inside = False
                if label == "street in the stacks" and not (y < south_channel[0] or north_channel[1] <= y
                                                            or south_channel[1] <= y < band[0]
                                                            or band[1] <= y < north_channel[0]):
                    inside = False
                if inside:
                    area += (x1 - x0) * (y1 - y0)
            density = area / free if free > 0 else float("nan")
            lines.append(f"  {label:22s} {area:10.0f} um2 of {free:10.0f} um2  {density:6.1%}")
        self.note("placement density by region:\n" + "\n".join(lines))


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", action="append", help="LEF with cell sizes (default: the kit's cells and the SRAM)")
    parser.add_argument("--spares", help="the flow's report of the spare cells it inserted")
    parser.add_argument("--revision", type=int, default=0,
                        help="metal revision: bit b's net is on its tie-high where bit b is 1 (default 0)")
    parser.add_argument("--used", help="change list of a metal change, whose spares need not be tied")
    parser.add_argument("--start-log", help="this check's output on the layout that a metal change started from: "
                        "a miss that it lists word for word is carried over and does not fail")
    args = parser.parse_args()

    try:
        config = read_config(args.config)
        lefs = args.lef or [
            os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef"),
            os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef"),
            config.get("ADDITIONAL_LEFS", ""),
        ]
        sizes, classes, inputs = read_lef_sizes(lefs)
        ties = [config.get(key, "").split()[:1] for key in ("SPARE_TIE_LOW", "SPARE_TIE_HIGH")]
        shapes = read_lef_shapes(lefs, [tie[0] for tie in ties if tie])
        design = Def(args.def_path)
        inserted = read_spare_report(args.spares) if args.spares else None
        used = read_change_list(args.used) if args.used else None
        start_misses = read_start_misses(args.start_log) if args.start_log else []
        checker = Checker(design, config, sizes, classes, inputs, inserted, args.revision, used,
                          os.path.basename(args.used or ""), shapes)
        checker.run()
    except CheckError as error:
        print(f"FLOORPLAN CHECK CANNOT RUN: {error}")
        return 2

    for line in checker.notes:
        print(line)
    misses = [line for line in checker.failures if line not in start_misses]
    for line in checker.failures:
        print(f"{'FAIL' if line in misses else 'CARRIED'} {line}")
    if misses:
        print(f"FLOORPLAN CHECK FAILED: {len(misses)} misses")
        return 1
    if len(misses) < len(checker.failures):
        print(f"{len(checker.failures)} misses of the start carried over")
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
