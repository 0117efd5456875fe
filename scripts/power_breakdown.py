#!/usr/bin/env python3
"""Power breakdown of a sign-off power run, by unit, by group and by activity, and with --causes by cause.

Reads the folder that `signoff run CONFIG --only power --out DIR` fills:
report.json, power/instances.tsv, power/clocks.log, activity/activity.tcl and
parasitics/*.spef, with the Liberty of the kit for pin capacitance and the
clock pins' internal power. A second run (--bist-run, the memory BIST
activity) adds its own columns to the tables of units and groups. The cause
sections trace the clock nets over the SPEF's connections, and an earlier
release's run (--earlier-run) adds its figures scaled to this core clock.

Fails with one message on a missing file, a missing figure or section, a line
it cannot parse, or totals that disagree with report.json by more than 0.1%.
"""
import argparse
import itertools
import json
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

TOLERANCE = 1e-3  # relative, for totals against report.json
VOLTS = 1.08

CONTEXT_GROUPS = {
    "sample": ("carrier_phase", "subcarrier_phase", "symbol_phase", "prompt_i", "prompt_q", "early", "late",
               "transition", "transition_hold", "gap_count"),
    "symbol": ("previous_sign", "symbol_count", "sum_abs", "sum_sq", "window_count"),
    "dump": ("held_prompt_negative", "held_prompt_q", "held_early", "held_late", "held_transition_hold",
             "held_previous_sign", "dump_toggle"),
    "moment": ("held_sum_abs", "held_sum_sq", "moment_toggle"),
    "engine": ("carrier_freq", "subcarrier_freq", "symbol_freq", "carrier_integ", "subcarrier_integ",
               "symbol_integ", "done_toggle"),
    "weight": ("weight",),
}
FIELD_GROUP = {field: group for group, fields in CONTEXT_GROUPS.items() for field in fields}
REPAIR_PREFIXES = ("rebuffer", "fanout", "load_slew", "max_cap", "input", "output", "remap", "split", "wire",
                   "place", "repair")
FILL_PREFIXES = ("FILLER", "ANTENNA", "eco_fill", "TAP", "PHY_", "DECAP", "fill")
SPLIT_UNITS = ("u_fifos", "u_output")  # split into macros, u_ram wrappers, u_collar and the rest


ACTIVITY_TRAILER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] "
    "sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    return path


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ---------------------------------------------------------------- Liberty

_LIB_TOKEN = re.compile(
    r"(?P<comment>/\*.*?\*/)"
    r"|(?P<close>\})"
    r"|(?P<head>[A-Za-z_][\w.]*)\s*\((?P<args>[^)]*)\)\s*(?P<after>\{|;)?"
    r"|(?P<key>[A-Za-z_][\w.]*)[ \t]*:[ \t]*(?P<value>\"(?:[^\"\\]|\\.)*\"|[^;{}\n]*?)[ \t]*(?:;|(?=\r?\n)|(?=\}))"
    r"|(?P<space>\s+)", re.S)


class Group:
    __slots__ = ("kind", "args", "attrs", "complex", "children")

    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attrs, self.complex, self.children = {}, {}, []

    def name(self):
        return self.args.strip().strip('"').strip()

    def of(self, *kinds):
        return [child for child in self.children if child.kind in kinds]


def parse_liberty(path):
    text = need(path).read_text(errors="replace").replace("\\\r\n", " ").replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    position = 0
    while position < len(text):
        match = _LIB_TOKEN.match(text, position)
        if not match or match.end() == position:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: cannot parse Liberty text {text[position:position + 40]!r}")
        position = match.end()
        if match["close"]:
            if len(stack) == 1:
                fail(f"{path}: unbalanced '}}' at line {text.count(chr(10), 0, position) + 1}")
            stack.pop()
        elif match["head"]:
            if match["after"] == "{":
                group = Group(match["head"], match["args"])
                stack[-1].children.append(group)
                stack.append(group)
            else:
                stack[-1].complex[match["head"]] = match["args"]
        elif match["key"]:
            stack[-1].attrs[match["key"]] = match["value"].strip().strip('"')
    if len(stack) != 1:
        fail(f"{path}: unterminated group {stack[-1].kind}({stack[-1].args})")
    libraries = root.of("library")
    if not libraries:
        fail(f"{path}: no library group")
    return libraries[0]


def _numbers(text):
    return [float(value) for value in re.findall(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?", text)]


def _table(group):
    values = _numbers(group.complex.get("values", ""))
    if not values:
        fail(f"Liberty table {group.kind}({group.args}) has no values")
    index = _numbers(group.complex.get("index_1", ""))
    if index and len(index) != len(values):
        index = []  # a 2-D table: not a clock pin's, not used here
    return index, values


def _lookup(table, x):
    index, values = table
    if not index or len(values) == 1:
        return values[0]
    if x <= index[0]:
        return values[0]
    for (x0, y0), (x1, y1) in zip(zip(index, values), zip(index[1:], values[1:])):
        if x <= x1:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    return values[-1]


class Cell:
    def __init__(self, name):
        self.name = name
        self.caps = {}  # pin: pF
        self.direction = {}
        self.clock_pins = []
        self.clock_power = {}  # pin: [(when, rise table, fall table)]
        self.inverted = set()  # outputs that are the complement of the state (Q_N)


def load_cells(paths):
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        unit = library.complex.get("capacitive_load_unit", "1,pf").replace('"', "").split(",")
        try:
            scale = float(unit[0]) * {"pf": 1.0, "ff": 1e-3}[unit[1].strip().lower()]
        except (KeyError, ValueError, IndexError):
            fail(f"{path}: capacitive_load_unit {unit} not understood")
        types = {group.name(): group for group in library.of("type")}
        for group in library.of("cell"):
            cell = cells.setdefault(group.name(), Cell(group.name()))
            for pin in group.of("pin", "bus"):
                _add_pin(cell, pin, types, scale, path)
    return cells


def _expand(name, types, bus):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if match:
        low, high = sorted((int(match[2]), int(match[3])))
        return [f"{match[1]}[{bit}]" for bit in range(low, high + 1)]
    if bus is not None and "[" not in name:
        kind = types.get(bus.attrs.get("bus_type", ""))
        if kind is None:
            fail(f"bus {name} has no known bus_type")
        low, high = sorted((int(kind.attrs["bit_from"]), int(kind.attrs["bit_to"])))
        return [f"{name}[{bit}]" for bit in range(low, high + 1)]
    return [name]


def _add_pin(cell, group, types, scale, path, bus=None, inherited=None):
    inherited = dict(inherited or {})
    inherited.update({key: group.attrs[key] for key in ("direction", "capacitance", "clock") if key in group.attrs})
    names = []
    for name in group.name().split(","):
        names += _expand(name.strip(), types, group if group.kind == "bus" else None)
    for name in names:
        if "capacitance" in inherited:
            cell.caps[name] = float(inherited["capacitance"]) * scale
        if "direction" in inherited:
            cell.direction[name] = inherited["direction"]
        if inherited.get("clock") == "true" and inherited.get("direction") == "input" and name not in cell.clock_pins:
            cell.clock_pins.append(name)
        if group.attrs.get("function", "").replace(" ", "") in ("IQN", "!IQ", "(!IQ)", "IQ'"):
            cell.inverted.add(name)
        powers = []
        for power in group.of("internal_power"):
            if "related_pin" in power.attrs:
                continue  # an arc to an output: not the pin's own power
            rise = [t for t in power.children if t.kind == "rise_power"]
            fall = [t for t in power.children if t.kind == "fall_power"]
            powers.append((power.attrs.get("when"), _table(rise[0]) if rise else ([], [0.0]),
                           _table(fall[0]) if fall else ([], [0.0])))
        if powers:
            cell.clock_power[name] = powers
    if group.kind == "bus":
        for child in group.of("pin"):
            _add_pin(cell, child, types, scale, path, group, inherited)


_WHEN_WORD = re.compile(r"[A-Za-z_]\w*")


def _when_function(text):
    expression = text.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("|", " or ").replace("+", " or ")
    if "^" in expression or "'" in expression:
        fail(f"Liberty when condition {text!r} not understood")
    names = sorted(set(_WHEN_WORD.findall(expression)) - {"not", "and", "or"})
    try:
        code = compile(expression.strip(), "when", "eval")
    except SyntaxError:
        fail(f"Liberty when condition {text!r} not understood")
    return names, code


_WHEN_CACHE = {}


def clock_pin_energy(cell, pin, slew, duty_of):
    """Energy per toggle of an input pin (pJ) as the timer takes it: each internal_power group's mean of
    rise and fall energy, weighted by the probability of its when condition (1 without one), the groups
    added up. The probabilities come from the pins' duties, taken as independent, as the timer does."""
    total = 0.0
    for when, rise, fall in cell.clock_power.get(pin, ()):
        energy = (_lookup(rise, slew) + _lookup(fall, slew)) / 2
        if when is None:
            total += energy
            continue
        if when not in _WHEN_CACHE:
            _WHEN_CACHE[when] = _when_function(when)
        names, code = _WHEN_CACHE[when]
        probability = 0.0
        for values in itertools.product((False, True), repeat=len(names)):
            weight = 1.0
            for name, value in zip(names, values):
                duty = duty_of(name)
                weight *= duty if value else 1 - duty
            if weight and eval(code, {"__builtins__": {}}, dict(zip(names, values))):
                probability += weight
        total += probability * energy
    return total


# ---------------------------------------------------------------- run folder

class Run:
    def __init__(self, folder, with_nets):
        self.folder = Path(folder)
        if not self.folder.is_dir():
            fail(f"missing run folder {self.folder}")
        self.read_report()
        self.read_instances()
        self.read_clocks()
        self.read_activity()
        self.nets = self.read_spef() if with_nets else None

    def read_report(self):
        path = need(self.folder / "report.json")
        try:
            self.report = json.loads(path.read_text())
        except json.JSONDecodeError as error:
            fail(f"{path}: not JSON ({error})")
        figures = self.report.get("figures")
        if not isinstance(figures, dict):
            fail(f"{path}: no figures")
        self.figures = {}
        for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                     "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns"):
            value = figures.get(name)
            if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
                fail(f"{path}: figure {name} is missing or not a number")
            self.figures[name] = float(value)
        power = self.report.get("checks", {}).get("power")
        if not power or power.get("status") != "pass":
            fail(f"{path}: the power check did not pass (status {power and power.get('status')})")

    def read_instances(self):
        path = need(self.folder / "power" / "instances.tsv")
        lines = path.read_text().splitlines()
        header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
        if not lines or lines[0] != header:
            fail(f"{path}:1: header is not {header!r}")
        self.instances = {}
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: cannot parse {line[:80]!r} (want 6 tab-separated fields)")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line[:80]!r} (a power is not a number)")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: a power is not finite")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-6 * max(abs(values[3]), 1e-12) + 1e-18:
                fail(f"{path}:{number}: total_w is not internal + switching + leakage")
            name = fields[0]
            if name in self.instances:
                fail(f"{path}:{number}: instance {name} given twice")
            self.instances[name] = (fields[1], *values)
        if not self.instances:
            fail(f"{path}: no instances")

    def read_clocks(self):
        path = need(self.folder / "power" / "clocks.log")
        self.group = {}
        self.clocks = []
        finished = False
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if line.startswith("GROUP"):
                match = re.fullmatch(r"GROUP (\w+) (\S+)", line)
                if not match:
                    fail(f"{path}:{number}: cannot parse {line[:80]!r}")
                self.group[match[2]] = match[1]
            elif line.startswith("CLOCK"):
                match = re.fullmatch(r"CLOCK (\S+) (\S+) (\d+)", line)
                if not match:
                    fail(f"{path}:{number}: cannot parse {line[:80]!r}")
                self.clocks.append((match[1], float(match[2]), int(match[3])))
            elif line.startswith("Error"):
                fail(f"{path}:{number}: {line}")
            elif line == "SCRIPT FINISHED":
                finished = True
        if not finished:
            fail(f"{path}: no SCRIPT FINISHED line, the timer's run did not end")
        if not any(group == "sequential" for group in self.group.values()):
            fail(f"{path}: no GROUP sequential line")
        if unknown := sorted(set(self.group) - set(self.instances))[:3]:
            fail(f"{path}: names instances that instances.tsv lacks: {', '.join(unknown)}")
        # as the sign-off command groups: its last GROUP line wins, macros are macros, the rest combinational
        self.group_of = {}
        for name, (cell, *_) in self.instances.items():
            group = self.group.get(name, "combinational")
            if cell.startswith("RM_IHPSG13_"):
                group = "macro"
            self.group_of[name] = group

    def read_activity(self):
        path = need(self.folder / "activity" / "activity.tcl")
        self.activity = {}
        pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
        lines = path.read_text().splitlines()
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            if line.startswith("foreach {objects setter}"):
                # the block that applies the array to the timer's pins and ports ends the file
                trailer = [text.strip() for text in lines[number - 1:] if text.strip()]
                if trailer != ACTIVITY_TRAILER:
                    fail(f"{path}:{number}: the closing block is not the one that applies the activity")
                break
            match = pattern.fullmatch(line.strip())
            if not match:
                fail(f"{path}:{number}: cannot parse {line[:80]!r}")
            try:
                rate, duty = float(match[2]), float(match[3])
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line[:80]!r} (not numbers)")
            self.activity[unescape(match[1])] = (rate, duty)
        if not self.activity:
            fail(f"{path}: no activity")

    def read_spef(self):
        folder = self.folder / "parasitics"
        files = sorted(folder.glob("*.spef")) if folder.is_dir() else []
        if not files:
            fail(f"missing file {folder}/*.spef")
        preferred = [path for path in files if "slow" in path.name]
        path = (preferred or files)[0]
        names, nets = {}, {}
        scale = None
        delimiter = ":"
        section = "header"
        net = None

        def name_of(token):
            return names.get(token, token) if token.startswith("*") else unescape(token)

        with open(path, errors="replace") as stream:
            for number, raw in enumerate(stream, 1):
                line = raw.strip()
                if not line or line.startswith("//"):
                    continue
                if section in ("cap", "res") and line[0].isdigit():
                    continue
                parts = line.split()
                word = parts[0]
                if word == "*D_NET":
                    if len(parts) != 3:
                        fail(f"{path}:{number}: cannot parse {line[:80]!r}")
                    if scale is None:
                        fail(f"{path}: no *C_UNIT before the first net")
                    try:
                        cap = float(parts[2]) * scale
                    except ValueError:
                        fail(f"{path}:{number}: cannot parse {line[:80]!r}")
                    net = {"name": name_of(parts[1]), "cap": cap, "pins": []}
                    nets[net["name"]] = net
                    section = "net"
                elif word in ("*CONN", "*CAP", "*RES") and section in ("net", "conn", "cap", "res"):
                    section = word[1:].lower()
                elif word == "*END" and section in ("net", "conn", "cap", "res"):
                    section, net = "between", None
                elif section == "conn":
                    if word not in ("*I", "*P") or len(parts) < 3:
                        fail(f"{path}:{number}: cannot parse {line[:80]!r}")
                    if word == "*I":
                        instance, _, pin = parts[1].rpartition(delimiter)
                        if not instance:
                            fail(f"{path}:{number}: cannot parse {line[:80]!r}")
                        net["pins"].append((name_of(instance), unescape(pin), parts[2]))
                    else:
                        net["pins"].append((None, name_of(parts[1]), parts[2]))
                elif section in ("net", "cap", "res", "between"):
                    fail(f"{path}:{number}: cannot parse {line[:80]!r}")
                elif word == "*NAME_MAP":
                    section = "name_map"
                elif word in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                    section = "ports"
                elif re.fullmatch(r"\*\d+", word) and section == "name_map":
                    if len(parts) != 2:
                        fail(f"{path}:{number}: cannot parse {line[:80]!r}")
                    names[word] = unescape(parts[1])
                elif section == "ports" and (re.fullmatch(r"\*\d+", word) or not word.startswith("*")):
                    pass
                elif word == "*C_UNIT":
                    match = re.fullmatch(r"\*C_UNIT\s+(\S+)\s+(PF|FF)", line, re.I)
                    if not match:
                        fail(f"{path}:{number}: cannot parse {line[:80]!r}")
                    scale = float(match[1]) * (1.0 if match[2].upper() == "PF" else 1e-3)
                    section = "header"
                elif word.startswith("*"):
                    if word == "*DELIMITER":
                        delimiter = parts[1]
                    section = "header"
                else:
                    fail(f"{path}:{number}: cannot parse {line[:80]!r}")
        if scale is None or not nets:
            fail(f"{path}: no *C_UNIT or no *D_NET section")
        self.spef = path
        self.spef_scale = scale
        return nets


# ---------------------------------------------------------------- rows

def context_row(name):
    """The context file's row of an instance under u_context."""
    match = re.match(r"u_context\.g_antenna\[(\d+)\]\.(.*)", name)
    if match:
        rest = match[2]
        gate = re.match(r"u_(\w+?)_gate\.", rest)
        if gate:
            if gate[1] not in CONTEXT_GROUPS:
                fail(f"cannot place {name}: no writer group {gate[1]}")
            return f"u_context: {gate[1]} writer"
        field = re.match(r"stored_([A-Za-z0-9_]+)", rest)
        if field and field[1] in FIELD_GROUP:
            return f"u_context: {FIELD_GROUP[field[1]]} writer"
        fail(f"cannot place {name}: field {field[1] if field else rest} is in no writer group")
    return "u_context: read path"


def row_of(name, cell, group):
    """The table row of an instance."""
    if cell.startswith("sg13g2_slgcp"):
        match = re.match(r"u_context\.g_antenna\[\d+\]\.u_(\w+?)_gate\.", name)
        return "clock gates", (f"context {match[1]} writer" if match else "other")
    if group == "clock":
        return "clock tree buffers and inverters", None
    if "." in name:
        unit = name.split(".", 1)[0]
        if unit in ("u_core_reset", "u_reg_reset"):
            return "reset synchronizers", None
        if unit == "u_context":
            return context_row(name), None
        if unit in SPLIT_UNITS:
            if group == "macro":
                return f"{unit}: SRAM macros", None
            if re.match(rf"{unit}\.\w+\[\d+\]\.u_ram\.", name):
                return f"{unit}: u_ram wrappers", None
            if re.match(rf"{unit}\.\w+\[\d+\]\.u_collar\.", name):
                return f"{unit}: u_collar BIST collars", None
            return f"{unit}: rest", None
        if group == "macro":
            return f"{unit}: macros", None
        return unit, None
    if name.startswith("hold"):
        return "hold buffers", None
    if name.startswith("scan_lockup_"):
        return "scan lockup latches", None
    if name.startswith(REPAIR_PREFIXES):
        return "repair buffers", None
    if name.startswith(FILL_PREFIXES) or cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        return "top: fill and antenna cells", None
    if name.startswith(("scan_en_", "scan_out_")):
        return "top: scan enable and scan out buffers", None
    if name.startswith("clkbuf") or name.startswith("core_clk_trunk"):
        return "clock tree buffers and inverters", None
    return "top: other cells", None


ORDER = ["u_context: sample writer", "u_context: symbol writer", "u_context: dump writer",
         "u_context: moment writer", "u_context: engine writer", "u_context: weight writer", "u_context: read path",
         "u_pipeline", "u_engine", "u_snr", "u_fifos: SRAM macros", "u_fifos: u_ram wrappers",
         "u_fifos: u_collar BIST collars", "u_fifos: rest", "u_align", "u_combiner", "u_output: SRAM macros",
         "u_output: u_ram wrappers", "u_output: u_collar BIST collars", "u_output: rest", "u_axi", "u_regs",
         "u_mbist", "u_input", "reset synchronizers", "clock tree buffers and inverters", "clock gates",
         "hold buffers", "scan lockup latches", "repair buffers", "top: scan enable and scan out buffers",
         "top: fill and antenna cells", "top: other cells"]


def ordered(rows):
    known = [row for row in ORDER if row in rows]
    return known + sorted(set(rows) - set(ORDER))


# ---------------------------------------------------------------- analysis

class Analysis:
    def __init__(self, run, cells, slew, toggles):
        self.run, self.cells = run, cells
        self.rows = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])  # count, flops, internal, switching, leakage, total
        self.subrows = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
        self.row = {}
        self.check_totals()
        for name, (cell, internal, switching, leakage, total) in run.instances.items():
            group = run.group_of[name]
            row, sub = row_of(name, cell, group)
            self.row[name] = row
            for target in [self.rows[row]] + ([self.subrows[(row, sub)]] if sub else []):
                target[0] += 1
                target[1] += group == "sequential"
                for index, value in enumerate((internal, switching, leakage, total), 2):
                    target[index] += value
        self.flop_analysis(slew, toggles)

    def check_totals(self):
        run = self.run
        sums = [sum(values[index] for values in run.instances.values()) for index in range(1, 5)]
        self.total_w = sums[3]
        for name, value in zip(("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw"), sums):
            agree(value * 1e3, run.figures[name], f"{run.folder}: instances.tsv {name}")
        self.groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for name, (cell, *values) in run.instances.items():
            target = self.groups[run.group_of[name]]
            target[0] += 1
            for index, value in enumerate(values, 1):
                target[index] += value
        for group in ("clock", "sequential", "combinational", "macro", "pad"):
            agree(self.groups[group][4] * 1e3, run.figures[f"{group}_power_mw"], f"{run.folder}: {group} group")

    def flop_analysis(self, slew, toggles):
        run = self.run
        threshold = 0.99 * toggles
        self.flop = {}
        for name, (cell_name, internal, switching, leakage, total) in run.instances.items():
            if run.group_of[name] != "sequential":
                continue
            cell = self.cells.get(cell_name)
            if cell is None:
                fail(f"no Liberty for the register {name} ({cell_name})")
            if not cell.clock_pins:
                fail(f"the Liberty of {cell_name} ({name}) has no clock pin")
            pin = cell.clock_pins[0]
            rate = self.rate(f"{name}.{pin}")
            outputs = [p for p in ("Q", "Q_N") if f"{name}.{p}" in run.activity]
            if not outputs:
                fail(f"{run.folder}: no activity for the output of {name}")
            q_rate = self.rate(f"{name}.{outputs[0]}")
            data = [p for p in ("D",) if f"{name}.{p}" in run.activity]
            d_rate = self.rate(f"{name}.{data[0]}") if data else None

            def duty_of(pin_name, name=name):
                return run.activity.get(f"{name}.{pin_name}", (0.0, 0.5))[1]

            energy = clock_pin_energy(cell, pin, slew, duty_of)  # pJ per toggle
            data_w = sum(clock_pin_energy(cell, other, slew, duty_of) * 1e-12 * self.rate(f"{name}.{other}")
                         for other in cell.clock_power if other not in cell.clock_pins
                         and cell.direction.get(other) == "input" and f"{name}.{other}" in run.activity)
            clock_w = min(energy * 1e-12 * rate, internal)
            edges = rate / 2
            unchanged = max(0.0, min(1.0, 1 - q_rate / edges)) if edges > 0 else None
            self.flop[name] = {"rate": rate, "every": rate >= threshold, "unchanged": unchanged, "clock_w": clock_w,
                               "internal": internal, "total": total, "d_rate": d_rate, "edges": edges,
                               "data_w": data_w}

    def rate(self, key):
        if key not in self.run.activity:
            fail(f"{self.run.folder}: no activity for {key}")
        return self.run.activity[key][0]


def agree(value, expected, what):
    if abs(value - expected) > TOLERANCE * max(abs(expected), 1e-9) and abs(value - expected) > 1e-9:
        fail(f"{what}: {value:.6g} mW against report.json's {expected:.6g} mW, more than 0.1% apart")


# ---------------------------------------------------------------- nets

def net_powers(run, cells, volts):
    """Switching power of each net: P = 1/2 C V^2 TR, TR the driver's toggles per second (OpenSTA's form)."""
    results = []
    for net in run.nets.values():
        drivers = [(instance, pin) for instance, pin, direction in net["pins"]
                   if (instance is not None and direction == "O") or (instance is None and direction == "I")]
        if not drivers:
            continue
        instance, pin = drivers[0]
        key = f"{instance}.{pin}" if instance is not None else pin
        if key not in run.activity:
            continue
        rate = run.activity[key][0]
        pin_cap, loads = 0.0, 0
        for load_instance, load_pin, direction in net["pins"]:
            if load_instance is None or direction == "O":
                continue
            cell_name = run.instances.get(load_instance, (None,))[0]
            cell = cells.get(cell_name)
            if cell is None or load_pin not in cell.caps:
                fail(f"no Liberty capacitance for {load_instance}.{load_pin} ({cell_name}) on net {net['name']}")
            pin_cap += cell.caps[load_pin]
            loads += 1
        power = 0.5 * (net["cap"] + pin_cap) * 1e-12 * volts ** 2 * rate
        results.append({"net": net["name"], "driver": key, "cell": run.instances.get(instance, ("port",))[0],
                        "instance": instance, "rate": rate, "wire": net["cap"], "pins": pin_cap, "loads": loads,
                        "power": power})
    return results


# ---------------------------------------------------------------- output

def fmt_table(header, rows, align=None):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    align = align or ["<"] + [">"] * (len(header) - 1)
    lines = ["  ".join(f"{str(cell):{a}{w}}" for cell, a, w in zip(header, align, widths)).rstrip()]
    lines.append("  ".join("-" * w for w in widths))
    for row in rows:
        lines.append("  ".join(f"{str(cell):{a}{w}}" for cell, a, w in zip(row, align, widths)).rstrip())
    return lines


def mw(watts):
    return f"{watts * 1e3:.3f}"


def pct(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


def write(analysis, bist, nets, args, causes=()):
    run = analysis.run
    out = []
    total = analysis.total_w
    out.append(f"Power breakdown of {run.folder}")
    out.append(f"sign-off {run.report.get('version', '?')}, configuration {run.report.get('name', '?')}, "
               f"power_mw {run.figures['power_mw']:.3f} mW; instances.tsv adds up to {total * 1e3:.3f} mW "
               f"({len(run.instances)} instances)")
    if bist:
        out.append(f"BIST run {bist.run.folder}: configuration {bist.run.report.get('name', '?')}, "
                   f"power_mw {bist.run.figures['power_mw']:.3f} mW; instances.tsv {bist.total_w * 1e3:.3f} mW")
    out.append(f"workload {run.figures['workload_ns']:.0f} ns; every-cycle clock: {args.clock_toggles:.4g} toggles/s; "
               f"powers in mW")
    out.append("")

    # A: by unit
    out.append("A. By unit (rows add up to the instances total; 'of which' lines are parts of the row above)")
    header = ["row", "insts", "flops", "internal", "switching", "leakage", "total", "share"]
    if bist:
        header += ["BIST total", "BIST share"]
    rows = []
    names = ordered(set(analysis.rows) | (set(bist.rows) if bist else set()))
    sums = [0, 0, 0.0, 0.0, 0.0, 0.0]
    for name in names:
        values = analysis.rows.get(name, [0, 0, 0.0, 0.0, 0.0, 0.0])
        sums = [a + b for a, b in zip(sums, values)]
        row = [name, values[0], values[1], mw(values[2]), mw(values[3]), mw(values[4]), mw(values[5]),
               pct(values[5], total)]
        if bist:
            other = bist.rows.get(name, [0] * 6)
            row += [mw(other[5]), pct(other[5], bist.total_w)]
        rows.append(row)
        for (parent, sub), values in sorted(analysis.subrows.items()):
            if parent == name:
                row = [f"  of which {sub}", values[0], values[1], mw(values[2]), mw(values[3]), mw(values[4]),
                       mw(values[5]), pct(values[5], total)]
                if bist:
                    other = bist.subrows.get((parent, sub), [0] * 6)
                    row += [mw(other[5]), pct(other[5], bist.total_w)]
                rows.append(row)
        if name == "clock tree buffers and inverters" and analysis.tree_under:
            for group, watts in sorted(analysis.tree_under.items(), key=lambda item: -item[1][1]):
                row = [f"  of which below {group} gates", watts[0], 0, "", "", "", mw(watts[1]), pct(watts[1], total)]
                if bist:
                    row += ["", ""]
                rows.append(row)
    if abs(sums[5] - total) > 1e-9 * max(total, 1):
        fail("the rows do not add up to the instances total")
    row = ["total", sums[0], sums[1], mw(sums[2]), mw(sums[3]), mw(sums[4]), mw(sums[5]), pct(sums[5], total)]
    if bist:
        row += [mw(bist.total_w), "100.0%"]
    rows.append(row)
    out += fmt_table(header, rows)
    out.append("")

    # B: by group
    out.append("B. By group (the sign-off command's groups; the clock-pin part of the registers is an estimate)")
    header = ["group", "insts", "internal", "switching", "leakage", "total", "share", "report.json"]
    if bist:
        header += ["BIST total", "BIST share"]
    rows = []
    for group, label in (("clock", "clock network (tree buffers, clock gates)"),
                         ("sequential", "registers (flops, lockup latch)"),
                         ("combinational", "combinational (incl. repair, hold and fill cells)"),
                         ("macro", "SRAM macros"), ("pad", "pads")):
        values = analysis.groups.get(group, [0, 0.0, 0.0, 0.0, 0.0])
        row = [label, values[0], mw(values[1]), mw(values[2]), mw(values[3]), mw(values[4]), pct(values[4], total),
               f"{run.figures[group + '_power_mw']:.3f}"]
        if bist:
            other = bist.groups.get(group, [0, 0.0, 0.0, 0.0, 0.0])
            row += [mw(other[4]), pct(other[4], bist.total_w)]
        rows.append(row)
        if group == "sequential":
            for part, analysis_of in (("clock pin (estimate)", lambda a: sum(f["clock_w"] for f in a.flop.values())),
                                      ("rest (data, output, leakage)",
                                       lambda a: a.groups["sequential"][4] - sum(f["clock_w"] for f in a.flop.values()))):
                watts = analysis_of(analysis)
                row = [f"  of which {part}", "", "", "", "", mw(watts), pct(watts, total), ""]
                if bist:
                    other = analysis_of(bist)
                    row += [mw(other), pct(other, bist.total_w)]
                rows.append(row)
    row = ["total", len(run.instances), mw(analysis.groups_sum(1)), mw(analysis.groups_sum(2)),
           mw(analysis.groups_sum(3)), mw(total), "100.0%", f"{run.figures['power_mw']:.3f}"]
    if bist:
        row += [mw(bist.total_w), "100.0%"]
    rows.append(row)
    out += fmt_table(header, rows)
    out.append(f"Clock-pin estimate: per register, the Liberty internal_power groups of its clock pin at a "
               f"{args.clock_slew} ns clock slew (mean of rise and fall), each weighted by the probability of its when "
               f"condition from the pins' duties taken as independent (1 without a condition), times the clock pin's "
               f"toggles per second, capped at the register's internal power. The timer's slews were not read.")
    out.append("")

    # B2: clock tree by cell
    by_cell = defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, watts) in run.instances.items():
        if analysis.row[name] == "clock tree buffers and inverters":
            by_cell[cell][0] += 1
            by_cell[cell][1] += watts
            by_cell[cell][2] += switching
    if by_cell:
        out.append("B2. Clock tree buffers and inverters by cell (switching: of the nets they drive)")
        rows = [[cell, values[0], mw(values[2]), mw(values[1]), pct(values[1], total)]
                for cell, values in sorted(by_cell.items(), key=lambda item: -item[1][1])]
        out += fmt_table(["cell", "insts", "switching", "total", "share"], rows)
        out.append("")

    # C: activity
    out.append("C. Register activity (every cycle: clock pin at 0.99 x the core clock's toggles or more; unchanged: "
               "1 - Q toggles / rising clock edges, per flop, averaged over the every-cycle flops; gated: clocked less "
               "often)")
    header = ["row", "flops", "every cycle", "unchanged", "P every", "clock pin est", "gated", "D toggles/edge",
              "P gated", "not clock pin", "input pins est"]
    rows = []
    by_row = defaultdict(list)
    for name, flop in analysis.flop.items():
        by_row[analysis.row[name]].append(flop)
        match = re.match(r"u_context\.g_antenna\[\d+\]\.stored_([A-Za-z0-9_]+)", name)
    all_flops = list(analysis.flop.values())
    for name in ordered(by_row) + ["all registers"]:
        flops = all_flops if name == "all registers" else by_row[name]
        every = [f for f in flops if f["every"]]
        gated = [f for f in flops if not f["every"]]
        unchanged = [f["unchanged"] for f in every if f["unchanged"] is not None]
        d_rates = [f["d_rate"] / (args.clock_toggles / 2) for f in gated if f["d_rate"] is not None]
        rows.append([name, len(flops), len(every), f"{100 * sum(unchanged) / len(unchanged):.1f}%" if unchanged else "-",
                     mw(sum(f["total"] for f in every)), mw(sum(f["clock_w"] for f in every)), len(gated),
                     f"{sum(d_rates) / len(d_rates):.3f}" if d_rates else "-", mw(sum(f["total"] for f in gated)),
                     mw(sum(f["internal"] - f["clock_w"] for f in gated)), mw(sum(f["data_w"] for f in gated))])
    out += fmt_table(header, rows)
    out.append("P every, P gated: total power of those flops; clock pin est: the estimate of B; not clock pin: internal "
               "power of the gated flops less their clock-pin estimate (data pins and output); input pins est: the Liberty "
               "internal_power of the other input pins (D, SCD, SCE, RESET_B) times their toggles, as for the clock pin; D toggles/edge: the data "
               "pin's toggles per core clock rising edge, mean over the gated flops.")
    out.append("")

    # C: fields of the context file
    fields = defaultdict(list)
    for name, flop in analysis.flop.items():
        match = re.match(r"u_context\.g_antenna\[\d+\]\.stored_([A-Za-z0-9_]+)", name)
        if match:
            fields[match[1]].append(flop)
    if fields:
        out.append("C2. Context file fields (8 antennas together): clock pin toggles per rising core clock edge, "
                   "data pin toggles per edge, power")
        header = ["field", "writer", "flops", "clock/edge", "D/edge", "total", "internal", "not clock pin",
                  "input pins est"]
        rows = []
        for field, flops in sorted(fields.items(), key=lambda item: -sum(f["total"] for f in item[1])):
            edges = args.clock_toggles / 2
            rows.append([field, FIELD_GROUP.get(field, "?"), len(flops),
                         f"{sum(f['rate'] for f in flops) / len(flops) / 2 / edges:.4f}",
                         f"{sum(f['d_rate'] or 0 for f in flops) / len(flops) / edges:.3f}",
                         mw(sum(f["total"] for f in flops)), mw(sum(f["internal"] for f in flops)),
                         mw(sum(f["internal"] - f["clock_w"] for f in flops)), mw(sum(f["data_w"] for f in flops))])
        out += fmt_table(header, rows)
        out.append("")

    # C: nets
    if nets is not None:
        everything = sum(net["power"] for net in nets)
        out.append(f"C3. The {args.nets} nets that switch most power, P = 1/2 x C x V^2 x TR with V = {args.volts} V, "
                   f"TR the driver pin's toggles per second (so C V^2 f with f = TR/2), C = wire (SPEF *D_NET total, "
                   f"coupling included, *C_UNIT {run.spef_scale:g} pF) + the load pins' Liberty capacitance. "
                   f"All {len(nets)} driven nets together: {everything * 1e3:.3f} mW against the report's switching "
                   f"{run.figures['switching_power_mw']:.3f} mW ({pct(everything, run.figures['switching_power_mw'] / 1e3)}).")
        for label, chosen in (("the clock network", [n for n in nets if n["instance"] is not None and
                                                 run.group_of.get(n["instance"]) == "clock"]),
                              ("any instance or port", nets)):
            watts = sum(n["power"] for n in chosen)
            wire = sum(n["power"] * n["wire"] / (n["wire"] + n["pins"]) for n in chosen if n["wire"] + n["pins"] > 0)
            out.append(f"Nets driven by {label}: {len(chosen)} nets, {watts * 1e3:.3f} mW, of which wire "
                       f"{wire * 1e3:.3f} mW ({pct(wire, watts)}) and pins {(watts - wire) * 1e3:.3f} mW.")
        header = ["net", "driver", "cell", "TR/s", "wire pF", "pins pF", "loads", "P", "driver's switching"]
        rows = []
        for net in sorted(nets, key=lambda item: -item["power"])[:args.nets]:
            driver = run.instances.get(net["instance"])
            rows.append([net["net"], net["driver"], net["cell"], f"{net['rate']:.4g}", f"{net['wire']:.4f}",
                         f"{net['pins']:.4f}", net["loads"], mw(net["power"]), mw(driver[2]) if driver else "-"])
        out += fmt_table(header, rows)
        out.append("driver's switching: the timer's switching power of the driving instance (instances.tsv), all its "
                   "outputs together.")
        out.append("")
    out += causes
    text = "\n".join(out) + "\n"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    return text


def clock_tree_under_gates(analysis, run):
    """Clock tree buffers below each context writer group's gates, traced through the SPEF's connections."""
    result = defaultdict(lambda: [0, 0.0])
    if run.nets is None:
        return result
    driven = defaultdict(list)  # instance: nets it drives
    for net in run.nets.values():
        for instance, pin, direction in net["pins"]:
            if instance is not None and direction == "O":
                driven[instance].append(net)
    for gate, (cell, *_) in run.instances.items():
        match = re.match(r"u_context\.g_antenna\[\d+\]\.u_(\w+?)_gate\.", gate)
        if not match or not cell.startswith("sg13g2_slgcp"):
            continue
        seen, todo = set(), [gate]
        while todo:
            current = todo.pop()
            for net in driven.get(current, []):
                for instance, pin, direction in net["pins"]:
                    if (instance and direction == "I" and instance not in seen
                            and analysis.row.get(instance) == "clock tree buffers and inverters"):
                        seen.add(instance)
                        todo.append(instance)
        for instance in seen:
            result[f"context {match[1]} writer"][0] += 1
            result[f"context {match[1]} writer"][1] += run.instances[instance][4]
    return result


CLOCK_PORTS = ("core_clk", "reg_clk")
MACRO_CLOCK_PINS = ("A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK")
CAPTURE_GATE = re.compile(r"(.+)\.u_ram\.(?:g_lane\[\d+\]\.)?u_([ab])_capture_gate\.")
TREE_CELL = re.compile(r"sg13g2_(buf|inv|dlygate)")
PART_ORDER = ["port and trunk", "free-running tree", "macro edges", "reg_clk tree", "no sink"]
BUFFER_PREFIXES = ("rebuffer", "fanout", "load_slew", "max_cap", "split", "remap", "input", "output", "wire",
                   "hold", "crossing_hold")
HOLD_THRESHOLD = 0.5


def gate_group(name):
    capture = CAPTURE_GATE.match(name)
    if capture:
        return f"capture gates, port {capture[2].upper()}"
    context = re.match(r"u_context\.g_antenna\[\d+\]\.u_(\w+?)_gate\.", name)
    if context:
        return f"context {context[1]} writer"
    if name.startswith("spare_"):
        return "spare gates"
    if ".u_collar." in name:
        return "BIST collars"
    if name.startswith("u_regs."):
        return "u_regs gates"
    return re.sub(r"\[\d+\]", "[*]", name.removesuffix(".u_cell"))


def macro_of(name):
    """The macro whose capture lane or clock pin a name belongs to (its sram_2p_256x32 instance)."""
    match = re.match(r"(.+?)\.u_ram\.", name)
    return match[1] if match else name


def register_name(name):
    """The RTL register of a flop instance: the name less its bit indices and the synthesis suffix."""
    base = name.split("$_", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", base)


def register_group(name, row):
    """The group of a register for section E: the pipeline by stage, every other unit by its row of A."""
    match = re.match(r"u_pipeline\.(s\d+)_", name)
    if match:
        return f"u_pipeline: stage {match[1][1:]}"
    match = re.match(r"u_pipeline\.u_(\w+)\.", name)
    if match:
        return f"u_pipeline: {match[1]}"
    if name.startswith("u_pipeline."):
        return "u_pipeline: other"
    return row


# ---------------------------------------------------------------- D: clock network

class ClockNetwork:
    """The clock nets traced from the clock ports through buffers, inverters, delay cells and clock gates to the
    registers' clock pins and the macros' clock pins, over the SPEF's connections. Every tree cell and gate gets a
    part: a tree cell below a gate is in that gate group's subtree; any other tree cell is placed by what its
    fanout cone reaches (free-running registers and non-capture gates, capture-lane gates and macro clock pins,
    or both)."""

    def __init__(self, run, cells, flop_clock_w):
        if run.nets is None:
            fail(f"{run.folder}: the clock network needs the SPEF")
        self.run = run
        driven = defaultdict(list)
        port_net = {}
        for net in run.nets.values():
            for instance, pin, direction in net["pins"]:
                if instance is not None and direction == "O":
                    driven[instance].append(net)
                elif instance is None and direction == "I" and pin in CLOCK_PORTS:
                    port_net[pin] = net
        if "core_clk" not in port_net:
            fail(f"{run.spef}: no net driven by the port core_clk")
        self.port_net = port_net
        self.clock = {}  # tree cell or gate: its clock
        self.gate = {}  # tree cell: group of the gate above it, if any
        self.children = defaultdict(list)  # tree cell or gate: tree cells and gates it drives
        self.sinks = defaultdict(list)  # driver (None for a port): (kind, detail, instance)
        self.gates = {}  # gate: group
        self.outside = []  # tree cells that the sign-off command does not group as clock
        self.other_sinks = defaultdict(int)  # cell.pin: count
        stack = [(None, net, port, None) for port, net in port_net.items()]
        while stack:
            driver, net, clock, above = stack.pop()
            for instance, pin, direction in net["pins"]:
                if instance is None or direction != "I":
                    continue
                if instance not in run.instances:
                    fail(f"{run.spef}: clock net {net['name']} reaches {instance}, which instances.tsv lacks")
                cell = run.instances[instance][0]
                group = run.group_of[instance]
                if cell.startswith("sg13g2_slgcp") and pin == "CLK":
                    kind = "gate"
                elif TREE_CELL.match(cell) and group != "sequential":
                    kind = "tree"
                elif group == "sequential" and cells.get(cell) and pin in cells[cell].clock_pins:
                    self.sinks[driver].append(("register", None, instance))
                    continue
                elif group == "macro" and pin in MACRO_CLOCK_PINS:
                    self.sinks[driver].append(("macro pin", macro_of(instance), instance))
                    continue
                else:
                    self.other_sinks[f"{cell}.{pin}"] += 1
                    self.sinks[driver].append(("other", None, instance))
                    continue
                if instance in self.clock:
                    fail(f"{run.spef}: {instance} is reached twice on the clock network (net {net['name']})")
                self.clock[instance] = clock
                self.children[driver].append(instance)
                if kind == "gate":
                    self.gates[instance] = gate_group(instance)
                    self.gate[instance] = above
                    below = self.gates[instance]
                else:
                    self.gate[instance] = above
                    below = above
                if group != "clock":
                    self.outside.append(instance)
                for next_net in driven.get(instance, []):
                    stack.append((instance, next_net, clock, below))
        self.flop_clock_w = flop_clock_w
        self.assign_parts()

    def reach(self, instance, memo):
        """What the fanout cone of a tree cell or port reaches: ({'free', 'edge'}, macros)."""
        if instance in memo:
            return memo[instance]
        kinds, macros = set(), set()
        for kind, detail, sink in self.sinks.get(instance, ()):
            if kind == "macro pin":
                kinds.add("edge")
                macros.add(detail)
            else:
                kinds.add("free")
        for child in self.children.get(instance, ()):
            if child in self.gates:
                if self.gates[child].startswith("capture gates"):
                    kinds.add("edge")
                    macros.add(macro_of(child))
                else:
                    kinds.add("free")
            else:
                child_kinds, child_macros = self.reach(child, memo)
                kinds |= child_kinds
                macros |= child_macros
        memo[instance] = (kinds, macros)
        return memo[instance]

    def assign_parts(self):
        memo = {}
        self.part, self.macro = {}, {}
        order = []  # parents before children, so that the recursion below stays shallow
        todo = list(self.children.get(None, ()))
        while todo:
            instance = todo.pop()
            order.append(instance)
            todo.extend(self.children.get(instance, ()))
        for instance in reversed(order):
            self.reach(instance, memo)
        for instance in order:
            if instance in self.gates:
                self.part[instance] = f"gates: {self.gates[instance]}"
            elif self.gate[instance] is not None:
                self.part[instance] = f"gated: {self.gate[instance]}"
            elif self.clock[instance] != "core_clk":
                self.part[instance] = f"{self.clock[instance]} tree"
            else:
                kinds, macros = memo[instance]
                if kinds == {"free", "edge"}:
                    self.part[instance] = "port and trunk"
                elif kinds == {"edge"}:
                    self.part[instance] = "macro edges"
                    self.macro[instance] = next(iter(macros)) if len(macros) == 1 else "several macros"
                elif kinds == {"free"}:
                    self.part[instance] = "free-running tree"
                else:
                    self.part[instance] = "no sink"

    def net_caps(self, instance, cells):
        """Wire and load pin capacitance (pF) of the nets that an instance drives."""
        wire = pins = 0.0
        for net in self.driven_nets(instance):
            wire += net["cap"]
            for load, pin, direction in net["pins"]:
                if load is None or direction == "O":
                    continue
                cell = cells.get(self.run.instances.get(load, (None,))[0])
                if cell is None or pin not in cell.caps:
                    fail(f"no Liberty capacitance for {load}.{pin} on clock net {net['name']}")
                pins += cell.caps[pin]
        return wire, pins

    def driven_nets(self, instance):
        if not hasattr(self, "_driven"):
            self._driven = defaultdict(list)
            for net in self.run.nets.values():
                for load, pin, direction in net["pins"]:
                    if load is not None and direction == "O":
                        self._driven[load].append(net)
        return self._driven.get(instance, [])

    def summary(self, cells, bist=None, scale=1.0):
        """Per part: count, wire pF, pin pF, internal, switching, leakage, total W, register sinks, their clock-pin
        estimate, BIST total; and per part and cell: count, wire pF, total W."""
        parts = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0, 0.0, 0.0])
        kinds = defaultdict(lambda: [0, 0.0, 0.0])
        for instance, part in self.part.items():
            cell, internal, switching, leakage, total = self.run.instances[instance]
            wire, pins = self.net_caps(instance, cells)
            row = parts[part]
            dynamic = (internal + switching) * scale
            for index, value in enumerate((1, wire, pins, internal * scale, switching * scale, leakage,
                                           dynamic + leakage), 0):
                row[index] += value
            for kind, detail, sink in self.sinks.get(instance, ()):
                if kind == "register":
                    row[7] += 1
                    row[8] += self.flop_clock_w.get(sink, 0.0) * scale
            if bist is not None:
                row[9] += bist.instances.get(instance, (None, 0, 0, 0, 0))[4]
            kind_row = kinds[(part, cell)]
            kind_row[0] += 1
            kind_row[1] += wire
            kind_row[2] += dynamic + leakage
        for kind, detail, sink in self.sinks.get(None, ()):
            if kind == "register":
                parts["port and trunk"][7] += 1
        return parts, kinds


def part_order(parts):
    def key(name):
        if name in PART_ORDER:
            return (0, PART_ORDER.index(name), name)
        return (1 if name.startswith("gated:") else 2, 0, name)
    return sorted(parts, key=key)


def clock_section(network, cells, bist_run, earlier, earlier_scale):
    out = ["D. Clock network by part. A tree cell belongs to the part that its fanout cone reaches: 'macro edges' "
           "reach only capture-lane gates and macro clock pins, 'free-running tree' only registers and the other "
           "gates, 'port and trunk' both; 'gated: G' lies below a gate of group G; 'gates: G' are the gates. "
           "wire pF: SPEF total of the nets each drives; pins pF: Liberty capacitance of their loads; reg sinks: "
           "register clock pins on those nets, with their clock-pin estimate of B."]
    parts, kinds = network.summary(cells, bist_run)
    earlier_parts = earlier_kinds = None
    if earlier is not None:
        earlier_parts, earlier_kinds = earlier.summary(cells, None, earlier_scale)
    header = ["part", "cells", "wire pF", "pins pF", "internal", "switching", "total", "reg sinks", "reg clock pins"]
    if bist_run is not None:
        header.append("BIST total")
    if earlier is not None:
        header += ["1.5 cells", "1.5 wire pF", "1.5 total (scaled)", "change"]
    rows = []
    sums = defaultdict(float)
    for part in part_order(set(parts) | set(earlier_parts or ())):
        values = parts.get(part, [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0, 0.0, 0.0])
        row = [part, values[0], f"{values[1]:.3f}", f"{values[2]:.3f}", mw(values[3]), mw(values[4]), mw(values[6]),
               values[7], mw(values[8])]
        for index in (0, 1, 6, 8, 9):
            sums[index] += values[index]
        if bist_run is not None:
            row.append(mw(values[9]))
        if earlier is not None:
            before = earlier_parts.get(part, [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0, 0.0, 0.0])
            row += [before[0], f"{before[1]:.3f}", mw(before[6]), f"{(values[6] - before[6]) * 1e3:+.3f}"]
            sums["before"] += before[6]
            sums["before cells"] += before[0]
        rows.append(row)
    row = ["total", int(sums[0]), f"{sums[1]:.3f}", "", "", "", mw(sums[6]), "", mw(sums[8])]
    if bist_run is not None:
        row.append(mw(sums[9]))
    if earlier is not None:
        row += [int(sums["before cells"]), "", mw(sums["before"]), f"{(sums[6] - sums['before']) * 1e3:+.3f}"]
    rows.append(row)
    out += fmt_table(header, rows)
    grouped = sum(1 for name in network.run.instances if network.run.group_of[name] == "clock")
    outside = defaultdict(int)
    for instance in network.outside:
        outside[f"{network.part[instance]} ({network.run.group_of[instance]})"] += 1
    outside = f" ({', '.join(f'{k} x{v}' for k, v in sorted(outside.items()))})" if outside else ""
    out.append(f"Traced {len(network.part)} tree cells and gates from {', '.join(sorted(network.port_net))}; the "
               f"sign-off command groups {grouped} instances as clock. Traced cells outside its clock group: "
               f"{len(network.outside)}{outside}. Loads that are neither a register clock pin, a gate, a tree cell nor a "
               f"macro clock pin: {sum(network.other_sinks.values())}"
               + (f" ({', '.join(f'{k} x{v}' for k, v in sorted(network.other_sinks.items()))})"
                  if network.other_sinks else "") + ".")
    if earlier is not None:
        out.append(f"1.5 columns: the earlier run {earlier.run.folder}, its dynamic power times {earlier_scale:.4f} "
                   f"(the ratio of the core clock periods), leakage as it was.")
    out.append("")

    out.append("D2. Clock network parts by cell (count, wire pF of the nets they drive, total power)")
    header = ["part", "cell", "cells", "wire pF", "total"]
    if earlier is not None:
        header += ["1.5 cells", "change", "1.5 wire pF", "1.5 total (scaled)"]
    rows = []
    names = set(kinds) | set(earlier_kinds or ())
    for part in part_order({part for part, cell in names}):
        for cell in sorted({cell for name, cell in names if name == part},
                           key=lambda c: (-kinds.get((part, c), [0, 0, 0])[2], c)):
            values = kinds.get((part, cell), [0, 0.0, 0.0])
            row = [part, cell, values[0], f"{values[1]:.3f}", mw(values[2])]
            if earlier is not None:
                before = earlier_kinds.get((part, cell), [0, 0.0, 0.0])
                row += [before[0], f"{values[0] - before[0]:+d}", f"{before[1]:.3f}", mw(before[2])]
            rows.append(row)
    out += fmt_table(header, rows, ["<", "<"] + [">"] * (len(header) - 2))
    out.append("")

    edges = defaultdict(lambda: [0, 0.0, 0.0])
    for instance, macro in network.macro.items():
        cell, *_, total = network.run.instances[instance]
        wire, pins = network.net_caps(instance, cells)
        edges[macro][0] += 1
        edges[macro][1] += wire
        edges[macro][2] += total
    if edges:
        out.append("D3. Macro edges by macro (tree cells whose cone reaches that macro's lanes and clock pins alone)")
        rows = [[macro, values[0], f"{values[1]:.3f}", mw(values[2])] for macro, values in sorted(edges.items())]
        out += fmt_table(["macro", "cells", "wire pF", "total"], rows)
        out.append("")
    return out


# ---------------------------------------------------------------- E: registers

def register_tables(analysis):
    """Per group (E) and per free-running RTL register (E2). A flop is free-running when its clock pin toggles at
    0.99 x the core clock or more; the fraction of cycles in which its D differs from Q is its Q toggles per
    rising clock edge, since a flop clocked every cycle changes Q at an edge exactly when D differs from Q."""
    run = analysis.run
    groups = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])  # flops, free, internal free, gated, total free, gated
    registers = defaultdict(list)
    for name, flop in analysis.flop.items():
        group = register_group(name, analysis.row[name])
        row = groups[group]
        row[0] += 1
        if flop["every"]:
            row[1] += 1
            row[2] += flop["internal"]
            row[4] += flop["total"]
            registers[(group, register_name(name))].append((name, flop))
        else:
            row[3] += flop["internal"]
            row[5] += flop["total"]
    table = []
    for (group, register), flops in registers.items():
        changed = []
        for name, flop in flops:
            outputs = [pin for pin in ("Q", "Q_N") if f"{name}.{pin}" in run.activity]
            q_rate = run.activity[f"{name}.{outputs[0]}"][0]
            if q_rate > flop["edges"] * (1 + TOLERANCE):
                fail(f"{run.folder}: {name} toggles Q {q_rate:.4g} times a second, more than its "
                     f"{flop['edges']:.4g} clock edges")
            changed.append(min(1.0, q_rate / flop["edges"]))
        low, high = max(changed), min(1.0, sum(changed))
        independent = 1 - math.prod(1 - value for value in changed)
        verdict = "holds" if high < HOLD_THRESHOLD else "changes" if low >= HOLD_THRESHOLD else "unknown"
        table.append({"group": group, "register": register, "flops": len(flops),
                      "mean": sum(changed) / len(changed), "low": low, "high": high, "verdict": verdict,
                      "independent": independent,
                      "internal": sum(flop["internal"] for _, flop in flops),
                      "total": sum(flop["total"] for _, flop in flops)})
    return groups, table


def register_section(analysis, earlier_analysis, earlier_scale):
    groups, table = register_tables(analysis)
    before = register_tables(earlier_analysis)[0] if earlier_analysis is not None else None
    out = ["E. Registers by group, free-running (clock pin at 0.99 x the core clock's toggles or more) against "
           "gated: flops and internal power"]
    header = ["group", "flops", "free", "gated", "internal free", "internal gated", "total free", "total gated"]
    if before is not None:
        header += ["1.5 free", "1.5 internal free (scaled)", "change"]
    rows = []
    sums = [0, 0, 0.0, 0.0, 0.0, 0.0, 0, 0.0]
    for group in sorted(set(groups) | set(before or ()), key=lambda g: (-groups.get(g, [0, 0, 0.0])[2], g)):
        values = groups.get(group, [0, 0, 0.0, 0.0, 0.0, 0.0])
        row = [group, values[0], values[1], values[0] - values[1], mw(values[2]), mw(values[3]), mw(values[4]),
               mw(values[5])]
        for index in range(6):
            sums[index] += values[index]
        if before is not None:
            earlier = before.get(group, [0, 0, 0.0])
            row += [earlier[1], mw(earlier[2] * earlier_scale), f"{(values[2] - earlier[2] * earlier_scale) * 1e3:+.3f}"]
            sums[6] += earlier[1]
            sums[7] += earlier[2] * earlier_scale
        rows.append(row)
    row = ["total", sums[0], sums[1], sums[0] - sums[1], mw(sums[2]), mw(sums[3]), mw(sums[4]), mw(sums[5])]
    if before is not None:
        row += [sums[6], mw(sums[7]), f"{(sums[2] - sums[7]) * 1e3:+.3f}"]
    rows.append(row)
    out += fmt_table(header, rows)
    if before is not None:
        out.append(f"1.5 columns: internal power times {earlier_scale:.4f}; the earlier run's groups by the same names.")
    out.append("")

    out.append(f"E2. Free-running registers by RTL name: D differs from Q in a fraction of the workload's cycles. Per "
               f"flop that fraction is its Q toggles per rising clock edge (the activity file counts one value per "
               f"time step, so a Q that changes at an edge toggles once). The activity file has no joint counts, so "
               f"the fraction of cycles in which any bit of a register changes lies between its busiest bit (low) "
               f"and the sum over its bits (high, at most 1). holds: high under {HOLD_THRESHOLD}; changes: low at "
               f"{HOLD_THRESHOLD} or more; unknown: between. indep.: the fraction if the bits changed independently, an "
               f"estimate that decides nothing. Over the whole run, reset and idle tail included.")
    header = ["group", "register", "flops", "mean bit", "low", "high", "indep.", "verdict", "internal", "total"]
    rows = [[entry["group"], entry["register"], entry["flops"], f"{entry['mean']:.3f}", f"{entry['low']:.3f}",
             f"{entry['high']:.3f}", f"{entry['independent']:.3f}", entry["verdict"], mw(entry["internal"]),
             mw(entry["total"])]
            for entry in sorted(table, key=lambda item: (item["group"], -item["total"], item["register"]))]
    out += fmt_table(header, rows, ["<", "<"] + [">"] * (len(header) - 2))
    counts = defaultdict(lambda: [0, 0, 0.0])
    for entry in table:
        counts[entry["verdict"]][0] += 1
        counts[entry["verdict"]][1] += entry["flops"]
        counts[entry["verdict"]][2] += entry["total"]
    out.append("By verdict: " + ", ".join(f"{verdict} {values[0]} registers, {values[1]} flops, {mw(values[2])} mW"
                                          for verdict, values in sorted(counts.items())) + ".")
    out.append("")
    return out, table


def candidates_text(table, run):
    lines = [f"Free-running registers whose value holds in most workload cycles, from {run.folder}",
             "(power breakdown section E2: the sum over a register's bits of Q toggles per clock edge is under "
             f"{HOLD_THRESHOLD}, so every bit together changes in fewer than half the cycles)",
             "", "register  flops  changed (low-high)  internal mW  total mW"]
    held = sorted((entry for entry in table if entry["verdict"] == "holds"),
                  key=lambda item: (-item["total"], item["register"]))
    for entry in held:
        lines.append(f"{entry['register']}  {entry['flops']}  {entry['low']:.3f}-{entry['high']:.3f}  "
                     f"{mw(entry['internal'])}  {mw(entry['total'])}")
    lines.append(f"total: {len(held)} registers, {sum(e['flops'] for e in held)} flops, "
                 f"{mw(sum(e['total'] for e in held))} mW")
    unknown = sorted((entry for entry in table if entry["verdict"] == "unknown"),
                     key=lambda item: (-item["total"], item["register"]))
    if unknown:
        lines += ["", "Not decided by the activity file (busiest bit under the bound, sum of bits over it):"]
        for entry in unknown:
            lines.append(f"{entry['register']}  {entry['flops']}  {entry['low']:.3f}-{entry['high']:.3f}  "
                         f"{mw(entry['internal'])}  {mw(entry['total'])}")
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------- F: macros

def macro_section(analyses, cells, slew):
    out = ["F. SRAM macros by port and pin: the Liberty internal_power of each pin (when conditions weighted by the "
           "pins' duties taken as independent, as the timer does) times its toggles, added over the macros of each "
           "unit; 'timer' is the instances' internal power, switching and leakage are the instances'."]
    header = ["run", "unit", "pin", "toggles/s per macro", "estimate"]
    rows = []
    for label, analysis in analyses:
        run = analysis.run
        units = defaultdict(lambda: defaultdict(lambda: [0.0, 0.0]))
        timer = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
        for name, (cell_name, internal, switching, leakage, total) in run.instances.items():
            if run.group_of[name] != "macro":
                continue
            cell = cells.get(cell_name)
            if cell is None:
                fail(f"no Liberty for the macro {name} ({cell_name})")
            unit = name.split(".", 1)[0]
            timer[unit][0] += internal
            timer[unit][1] += switching
            timer[unit][2] += leakage
            timer[unit][3] += 1

            def duty_of(pin, name=name):
                return run.activity.get(f"{name}.{pin}", (0.0, 0.0))[1]

            for pin in cell.clock_power:
                key = f"{name}.{pin}"
                if key not in run.activity:
                    fail(f"{run.folder}: no activity for the macro pin {key}, which has internal power")
                rate = run.activity[key][0]
                watts = clock_pin_energy(cell, pin, slew, duty_of) * 1e-12 * rate
                label_pin = pin if pin in MACRO_CLOCK_PINS else f"{pin[0]} other pins"
                units[unit][label_pin][0] += watts
                units[unit][label_pin][1] += rate
        if not timer:
            fail(f"{run.folder}: no macro instances")
        for unit in sorted(units):
            count = timer[unit][3]
            estimate = 0.0
            for pin in sorted(units[unit], key=lambda p: (p not in MACRO_CLOCK_PINS, p)):
                watts, rate = units[unit][pin]
                estimate += watts
                rows.append([label, unit, pin, f"{rate / count:.4g}" if pin in MACRO_CLOCK_PINS else "", mw(watts)])
            rows.append([label, unit, f"pins together ({count} macros)", "", mw(estimate)])
            rows.append([label, unit, "timer: internal, switching, leakage", "",
                         f"{mw(timer[unit][0])}, {mw(timer[unit][1])}, {mw(timer[unit][2])}"])
    out += fmt_table(header, rows, ["<", "<", "<", ">", ">"])
    out.append("")
    return out


# ---------------------------------------------------------------- G, H: buffers and logic

def buffer_kind(name):
    for prefix in sorted(BUFFER_PREFIXES, key=len, reverse=True):
        if name.startswith(prefix):
            return prefix
    return None


def buffer_rows(analysis, scale=1.0):
    rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in analysis.run.instances.items():
        if "." in name or analysis.run.group_of[name] != "combinational":
            continue
        kind = buffer_kind(name)
        if kind is None:
            continue
        # The repair renames logic it remaps; every other prefix must name a buffer, inverter or delay cell
        if kind != "remap" and not TREE_CELL.match(cell):
            fail(f"{analysis.run.folder}: {name} is a {cell}, not a buffer, inverter or delay cell")
        row = rows[kind]
        row[0] += 1
        row[1] += internal * scale
        row[2] += switching * scale
        row[3] += (internal + switching) * scale + leakage
    return rows


def logic_rows(analysis, scale=1.0):
    rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in analysis.run.instances.items():
        if "." not in name or analysis.run.group_of[name] != "combinational":
            continue
        unit = register_group(name, analysis.row[name])
        if unit.startswith("clock"):
            continue
        if unit not in ORDER and not unit.startswith("u_pipeline: "):
            fail(f"{analysis.run.folder}: cannot place the logic cell {name}: {unit} is not a unit of the breakdown")
        row = rows[unit]
        row[0] += 1
        row[1] += internal * scale
        row[2] += switching * scale
        row[3] += (internal + switching) * scale + leakage
    return rows


def rest_section(analysis, bist, earlier_analysis, earlier_scale):
    out = []
    for title, rows_of, note in (
            ("G. Repair, slew and hold cells by the flow's name prefix (top-level cells outside the clock network)",
             buffer_rows, "rebuffer, fanout, split: timing and fanout repair; load_slew, max_cap: slew and load "
                          "repair; remap: logic the repair resized or remapped; input, output: port buffers; hold, "
                          "crossing_hold: hold padding."),
            ("H. Logic by unit (combinational cells inside each unit, the pipeline by stage as in E)",
             logic_rows, None)):
        out.append(title)
        rows = rows_of(analysis)
        bist_rows = rows_of(bist) if bist is not None else None
        before = rows_of(earlier_analysis, earlier_scale) if earlier_analysis is not None else None
        header = ["row", "cells", "internal", "switching", "total"]
        if bist_rows is not None:
            header.append("BIST total")
        if before is not None:
            header += ["1.5 cells", "1.5 total (scaled)", "change"]
        table = []
        sums = [0, 0.0, 0.0, 0.0, 0.0, 0, 0.0]
        for name in sorted(set(rows) | set(before or ()), key=lambda n: (-rows.get(n, [0, 0, 0, 0.0])[3], n)):
            values = rows.get(name, [0, 0.0, 0.0, 0.0])
            row = [name, values[0], mw(values[1]), mw(values[2]), mw(values[3])]
            for index in range(4):
                sums[index] += values[index]
            if bist_rows is not None:
                other = bist_rows.get(name, [0, 0.0, 0.0, 0.0])
                row.append(mw(other[3]))
                sums[4] += other[3]
            if before is not None:
                earlier = before.get(name, [0, 0.0, 0.0, 0.0])
                row += [earlier[0], mw(earlier[3]), f"{(values[3] - earlier[3]) * 1e3:+.3f}"]
                sums[5] += earlier[0]
                sums[6] += earlier[3]
            table.append(row)
        row = ["total", sums[0], mw(sums[1]), mw(sums[2]), mw(sums[3])]
        if bist_rows is not None:
            row.append(mw(sums[4]))
        if before is not None:
            row += [sums[5], mw(sums[6]), f"{(sums[3] - sums[6]) * 1e3:+.3f}"]
        table.append(row)
        out += fmt_table(header, table)
        if note:
            out.append(note)
        out.append("")
    return out


# ---------------------------------------------------------------- I: SRAM reads

def read_fractions(run):
    """Fraction of cycles in which each macro port reads: the duty of the wrapper's a_read_issued and b_read_issued
    flops, which hold 'the port read in the last cycle', from the functional or the BIST pins alike."""
    found = {}
    for key, (rate, duty) in run.activity.items():
        match = re.fullmatch(r"(.+)\.([ab])_read_issued\$_DFF_\w+\.Q", key)
        if match:
            found[(macro_of(key), match[2].upper())] = duty
    macros = {macro_of(name) for name in run.instances if run.group_of[name] == "macro"}
    missing = sorted(f"{macro} port {port}" for macro in macros for port in "AB" if (macro, port) not in found)
    if missing:
        fail(f"{run.folder}: no activity for the read flag of {', '.join(missing[:3])}")
    return found


def reads_section(runs):
    out = ["I. SRAM port reads: fraction of the run's time that the wrapper's read flag (a_read_issued, "
           "b_read_issued, one cycle after the read) is high, i.e. of core cycles with a read on that port"]
    header = ["macro"] + [f"{label} port {port}" for label, _ in runs for port in "AB"]
    fractions = [read_fractions(run) for _, run in runs]
    macros = sorted({macro for found in fractions for macro, port in found})
    rows = [[macro] + [f"{100 * found.get((macro, port), 0.0):.2f}%" for found in fractions for port in "AB"]
            for macro in macros]
    out += fmt_table(header, rows)
    out.append("")
    return out


def design_toggles(path):
    """Core clock toggles per second from design.json's core_clk period: two a period."""
    if not path:
        raise Failure("no clock: give --clock-toggles or --design")
    try:
        clocks = json.loads(Path(path).read_text())["clocks"]
        period = [clock["period_ns"] for clock in clocks if clock["port"] == "core_clk"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: cannot read the core_clk period ({error})")
    if len(period) != 1 or not period[0] > 0:
        raise Failure(f"{path}: want one core_clk with a period above 0, found {period}")
    return 2e9 / period[0]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--run", required=True, help="sign-off power run folder (the workload)")
    parser.add_argument("--bist-run", help="a second run folder (the memory BIST activity) for its own columns")
    parser.add_argument("--causes", action="store_true", help="add sections D to I: clock network parts, registers "
                        "free-running and gated, macros by pin, repair and hold cells, logic by unit, SRAM reads")
    parser.add_argument("--earlier-run", help="the workload run of an earlier release, for the columns of D to H")
    parser.add_argument("--earlier-design", help="design.json of the earlier release (its core clock period)")
    parser.add_argument("--candidates", help="file for the free-running registers that hold in most cycles")
    parser.add_argument("--out", required=True, help="table file to write")
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    parser.add_argument("--liberty", action="append", help="Liberty file (repeat); default: the kit's slow corner "
                        "standard cells and SRAM")
    parser.add_argument("--clock-toggles", type=float,
                        help="core clock toggles per second (default: two a period of design.json's core_clk)")
    parser.add_argument("--design", help="design.json whose core_clk period gives the clock toggles")
    parser.add_argument("--clock-slew", type=float, default=0.15, help="clock slew in ns for the clock-pin estimate")
    parser.add_argument("--volts", type=float, default=VOLTS)
    parser.add_argument("--nets", type=int, default=20, help="how many nets to list")
    args = parser.parse_args(argv)
    libs = args.liberty or [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
                            kit / "sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"]
    try:
        if args.clock_toggles is None:
            args.clock_toggles = design_toggles(args.design)
        if bool(args.earlier_run) != bool(args.earlier_design):
            fail("--earlier-run and --earlier-design go together")
        if (args.earlier_run or args.candidates) and not args.causes:
            fail("--earlier-run and --candidates need --causes")
        cells = load_cells(libs)
        run = Run(args.run, with_nets=True)
        analysis = Analysis(run, cells, args.clock_slew, args.clock_toggles)
        analysis.tree_under = clock_tree_under_gates(analysis, run)
        bist = None
        if args.bist_run:
            bist = Analysis(Run(args.bist_run, with_nets=False), cells, args.clock_slew, args.clock_toggles)
        earlier = earlier_network = None
        scale = 1.0
        if args.earlier_run:
            earlier_toggles = design_toggles(args.earlier_design)
            scale = args.clock_toggles / earlier_toggles
            earlier = Analysis(Run(args.earlier_run, with_nets=True), cells, args.clock_slew, earlier_toggles)
            earlier_network = ClockNetwork(earlier.run, cells,
                                           {name: flop["clock_w"] for name, flop in earlier.flop.items()})
        nets = net_powers(run, cells, args.volts)
        causes, table = [], []
        if args.causes:
            network = ClockNetwork(run, cells, {name: flop["clock_w"] for name, flop in analysis.flop.items()})
            causes = clock_section(network, cells, bist.run if bist else None, earlier_network, scale)
            registers, table = register_section(analysis, earlier, scale)
            causes += registers
            causes += macro_section([("workload", analysis)] + ([("BIST", bist)] if bist else []), cells,
                                    args.clock_slew)
            causes += rest_section(analysis, bist, earlier, scale)
            causes += reads_section([("workload", run)] + ([("BIST", bist.run)] if bist else []))
        write(analysis, bist, nets, args, causes)
        if args.candidates:
            Path(args.candidates).write_text(candidates_text(table, run))
    except Failure as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    print(f"power_breakdown: wrote {args.out}")
    return 0


def _groups_sum(self, index):
    return sum(values[index] for values in self.groups.values())


Analysis.groups_sum = _groups_sum

if __name__ == "__main__":
    sys.exit(main())
