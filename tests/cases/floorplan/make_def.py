#!/usr/bin/env python3
"""Writes a small placed DEF that follows the floorplan, and broken copies of it.

The good layout has the planned outline, the ten macros in their slots, a few
rows, the ports on their edges, the supply taps, eight short scan chains and
one spare group beside them.
Each mutation breaks one rule of scripts/check_floorplan.py.
"""

import argparse
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import outline  # noqa: E402

UNITS = 1000
TAP_CELL = "mikulov_test_tap"
TAP_LEF = os.path.join(os.path.dirname(os.path.abspath(__file__)), "tap_cell.lef")
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


# Signal inputs of the spare groups' cells
SPARE_INPUTS = {
    "sg13g2_inv_2": ["A"], "sg13g2_buf_2": ["A"], "sg13g2_nand2_1": ["A", "B"], "sg13g2_nor2_1": ["A", "B"],
    "sg13g2_a21oi_1": ["A1", "A2", "B1"], "sg13g2_mux2_1": ["A0", "A1", "S"],
}


def read_numbers(config_path):
    numbers = {}
    for line in open(config_path):
        match = re.match(r"^export\s+(FLOOR_\w+|PDN_\w+|SCAN_CHAINS)\s*\??=\s*([-0-9.]+)\s*$", line)
        if match:
            numbers[match.group(1)] = float(match.group(2))
    return numbers


def read_spare_cells(config_path):
    for line in open(config_path):
        match = re.match(r"^export\s+SPARE_CELLS\s*=\s*(.*)$", line)
        if match:
            words = match.group(1).split()
            return [(master, int(count)) for master, count in zip(words[::2], words[1::2])]
    raise ValueError(f"{config_path} has no SPARE_CELLS")


def dbu(value):
    return int(round(value * UNITS))


class Layout:
    def __init__(self, config_path):
        n = read_numbers(config_path)
        self.n = n
        self.spare_cells = read_spare_cells(config_path)
        macro_area = n["FLOOR_MACRO_COUNT"] * n["FLOOR_MACRO_WIDTH_UM"] * n["FLOOR_MACRO_HEIGHT_UM"]
        self.die, self.core = outline.outline(n["FLOOR_CELL_AREA_UM2"], macro_area, n["FLOOR_UTILIZATION"],
                                              n["FLOOR_ASPECT"], n["FLOOR_MARGIN_UM"])
        x0, y0, x1, y1 = self.core
        width, height = n["FLOOR_MACRO_WIDTH_UM"], n["FLOOR_MACRO_HEIGHT_UM"]
        channel, street = n["FLOOR_CHANNEL_UM"], n["FLOOR_STREET_UM"]
        self.east = x1 - width
        self.west = self.east - street - width
        north_upper = y1 - height
        north_lower = north_upper - channel - height
        south_upper = y0 + height + channel
        band_low, band_high = south_upper + height, north_lower
        centre = (band_low + band_high) / 2
        self.band = (band_low, band_high)
        output_channel = n["FLOOR_OUTPUT_CHANNEL_UM"]
        self.output_channel = (centre - output_channel / 2, centre + output_channel / 2)
        self.macros = [
            ("u_fifos.g_fifo\\[0\\].u_ram.u_macro", self.west, north_upper, "N"),
            ("u_fifos.g_fifo\\[1\\].u_ram.u_macro", self.east, north_upper, "N"),
            ("u_fifos.g_fifo\\[2\\].u_ram.u_macro", self.west, north_lower, "FS"),
            ("u_fifos.g_fifo\\[3\\].u_ram.u_macro", self.east, north_lower, "FS"),
            ("u_output.g_bank\\[0\\].u_ram.u_macro", self.east, centre + output_channel / 2, "N"),
            ("u_output.g_bank\\[1\\].u_ram.u_macro", self.east, centre - output_channel / 2 - height, "FS"),
            ("u_fifos.g_fifo\\[4\\].u_ram.u_macro", self.west, south_upper, "N"),
            ("u_fifos.g_fifo\\[5\\].u_ram.u_macro", self.east, south_upper, "N"),
            ("u_fifos.g_fifo\\[6\\].u_ram.u_macro", self.west, y0, "FS"),
            ("u_fifos.g_fifo\\[7\\].u_ram.u_macro", self.east, y0, "FS"),
        ]
        self.rows = []
        self.components = []
        self.pins = []
        self.nets = []
        self.clock_nets = set()
        self.spare_sites = {}
        self.wiring = []
        self.routes = {}
        self.changed_nets = []

    def add_rows(self):
        x0, y0, x1, y1 = self.core
        halo = self.n["FLOOR_HALO_UM"]
        sites = int((self.west - halo - x0) / SITE_WIDTH)
        y = y0
        while y + ROW_HEIGHT <= y1 + 1e-6:
            self.rows.append((x0, y, sites))
            y += ROW_HEIGHT
        # Output channel rows reach the east edge
        low, high = self.output_channel
        y = y0 + ROW_HEIGHT * int((low + halo - y0) / ROW_HEIGHT + 1)
        start = x0 + SITE_WIDTH * int((self.east - x0) / SITE_WIDTH + 1)
        while y + ROW_HEIGHT <= high - halo:
            self.rows.append((start, y, round((x1 - start) / SITE_WIDTH)))
            y += ROW_HEIGHT

    def add_pin(self, name, net, direction, side, position, layer=None):
        x0, y0, x1, y1 = self.die
        if side in ("west", "east"):
            layer = layer or "Metal3"
            x = x0 + 0.3 if side == "west" else x1 - 0.3
            self.pins.append((name, net, direction, layer, (-300, -100, 300, 100), x, position))
        else:
            layer = layer or "Metal2"
            y = y0 + 0.3 if side == "south" else y1 - 0.3
            self.pins.append((name, net, direction, layer, (-100, -300, 100, 300), position, y))

    def build(self, chain_lengths=(3,) * 8, sync_last=False, reg_first=False, lockup=True, reg_pair=False):
        x0, y0, x1, y1 = self.core
        self.add_rows()

        # Ports on their edges
        middle = (y0 + y1) / 2
        self.add_pin("smp_valid", "smp_valid", "INPUT", "west", middle)
        self.add_pin("core_rst_n", "core_rst_n", "INPUT", "west", middle + 10)
        self.add_pin("sym_valid", "sym_valid", "OUTPUT", "east", sum(self.output_channel) / 2)
        self.add_pin("reg_clk", "reg_clk", "INPUT", "north", x0 + 100)
        self.add_pin("s_axi_awvalid", "s_axi_awvalid", "INPUT", "north", x0 + 120)
        self.add_pin("core_clk", "core_clk", "INPUT", "south", x0 + 5)
        self.add_pin("test_mode", "test_mode", "INPUT", "south", x0 + 40)
        self.add_pin("scan_en", "scan_en", "INPUT", "south", x0 + 50)
        self.add_pin("bist_en", "bist_en", "INPUT", "south", x0 + 60)
        for index in range(8):
            self.add_pin(f"scan_in[{index}]", f"scan_in[{index}]", "INPUT", "south", x0 + 100 + 20 * index)
            self.add_pin(f"scan_out[{index}]", f"scan_out[{index}]", "OUTPUT", "south", x0 + 110 + 20 * index)

        # Chains of flops in the west region. Chain 0 holds a reg_clk flop
        # between two core_clk flops and a lockup latch after it, chain 1 runs
        # behind a clock gate, and a reset synchronizer ends chain 7.
        core_clock = [("PIN", "core_clk"), ("clock_gate", "CLK")]
        gated_clock = [("clock_gate", "GCLK")]
        reg_clock = [("PIN", "reg_clk")]
        self.components.append(("clock_gate", "sg13g2_slgcp_1", "PLACED", x0 + 20, y0 + ROW_HEIGHT * 6, "N", None))
        reg_step = 0 if reg_first else 1
        for index, length in enumerate(chain_lengths):
            names = [f"chain{index}_flop{step}" for step in range(length)]
            if index == 7:
                sync = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
                names = names[:-2] + (sync[::-1] if sync_last else sync)
            previous = f"scan_in[{index}]"
            previous_pin = ("PIN", previous)
            for step, name in enumerate(names):
                x = x0 + 20 + 30 * step
                y = y0 + ROW_HEIGHT * (10 + 4 * index)
                self.components.append((name, "sg13g2_sdfrbpq_1", "PLACED", x, y, "N", None))
                self.nets.append((previous, [previous_pin, (name, "SCD")]))
                previous = f"{name}_q"
                previous_pin = (name, "Q")
                if index == 0 and step == reg_step:
                    reg_clock.append((name, "CLK"))
                elif index == 1:
                    gated_clock.append((name, "CLK"))
                else:
                    core_clock.append((name, "CLK"))
                if index == 0 and step == reg_step and lockup:
                    latch = "scan_lockup_0_0"
                    reg_clock.append((latch, "GATE_N"))
                    self.components.append((latch, "sg13g2_dllrq_1", "PLACED", x + 20, y, "N", None))
                    self.nets.append((previous, [previous_pin, (latch, "D")]))
                    previous = f"{latch}_q"
                    previous_pin = (latch, "Q")
            buffer = f"scan_out_{index}_buf"
            self.components.append((buffer, "sg13g2_buf_4", "PLACED", x0 + 20, y0 + ROW_HEIGHT * 2, "N", None))
            self.nets.append((previous, [previous_pin, (buffer, "A")]))
            self.nets.append((f"scan_out[{index}]", [(buffer, "X"), ("PIN", f"scan_out[{index}]")]))
        self.add_spare_group(0, x0 + 50, y0 + ROW_HEIGHT * 20, [core_clock, reg_clock] if reg_pair else [core_clock])
        self.add_revision_row(x0 + 120, y0 + ROW_HEIGHT * 30)
        self.nets.append(("core_clk", core_clock))
        self.nets.append(("gated_clk", gated_clock))
        self.nets.append(("reg_clk", reg_clock))
        self.nets.append(("core_rst_n", [("PIN", "core_rst_n"), ("u_core_reset_sync.stage1", "D")]))
        for name, connections in self.nets:
            if ("u_core_reset_sync.stage1", "Q") in connections:
                connections.append(("u_core_reset_sync.stage2", "D"))

        # Supply taps over straps half a mesh pitch apart
        width = self.die[2] - self.die[0]
        half = self.n["PDN_MESH_PITCH_UM"] / 2
        self.supply = {"VDD": [], "VSS": []}
        for side, fraction in (("north", 1 / 6), ("north", 1 / 2), ("north", 5 / 6),
                               ("south", 1 / 4), ("south", 3 / 4)):
            y = self.die[3] - 8 if side == "north" else self.die[1] + 8
            for net, offset in (("VDD", half / 2), ("VSS", -half / 2)):
                self.supply[net].append(["TopMetal2", width * fraction + offset, y])

    def add_spare_group(self, group, x, y, clocks):
        """A spare group as the flow inserts it, in three rows from x, y, with
        a flop and gate on each of the clock nets' connection lists."""
        cells = []
        for index in range(len(clocks)):
            cells += [(f"sdfrbpq_{index}", "sg13g2_sdfrbpq_1", 16.8), (f"slgcp_{index}", "sg13g2_slgcp_1", 8.16)]
        for master, count in self.spare_cells:
            kind = re.sub(r"_\d+$", "", master[len("sg13g2_"):])
            cells += [(f"{kind}_{index}", master, 4.8) for index in range(count)]
        prefix = f"spare_{group:03d}_"
        self.spare_sites[group] = (x, y)
        low_loads = []
        for step, (suffix, master, width) in enumerate(cells):
            name = prefix + (suffix if "_" in suffix else f"{suffix}_0")
            self.components.append((name, master, "PLACED", x + 20 * (step // 3), y + ROW_HEIGHT * (step % 3),
                                    "N", None))
            low_loads += [(name, pin) for pin in SPARE_INPUTS.get(master, [])]
        high_loads = []
        for index, clock in enumerate(clocks):
            flop, gate = f"{prefix}sdfrbpq_{index}", f"{prefix}slgcp_{index}"
            low_loads += [(flop, "D"), (flop, "SCD"), (flop, "SCE"), (gate, "GATE"), (gate, "SCE")]
            high_loads.append((flop, "RESET_B"))
            clock.append((gate, "CLK"))
            self.nets.append((f"{gate}_gclk", [(gate, "GCLK"), (flop, "CLK")]))
        self.components.append((prefix + "tiehi_0", "sg13g2_tiehi", "PLACED", x, y - ROW_HEIGHT, "N", None))
        self.nets.append((prefix + "high", [(prefix + "tiehi_0", "L_HI")] + high_loads))
        for index in range(0, len(low_loads), 8):
            tie = f"{prefix}tielo_{index // 8}"
            self.components.append((tie, "sg13g2_tielo", "PLACED", x + 5 * (index // 8 + 1), y - ROW_HEIGHT, "N", None))
            self.nets.append((f"{prefix}low_{index // 8}", [(tie, "L_LO")] + low_loads[index:index + 8]))

    def add_revision_row(self, x, y):
        """Eight revision pairs abutting in one row, each bit's net read by a
        cell of the register file's read path."""
        self.revision_origin = (x, y)
        for bit in range(8):
            prefix = f"u_regs.u_revision_bit_{bit}."
            low, high = prefix + "u_tielo", prefix + "u_tiehi"
            self.components.append((low, "sg13g2_tielo", "FIXED", x + 3.84 * bit, y, "N", None))
            self.components.append((high, "sg13g2_tiehi", "FIXED", x + 3.84 * bit + 1.92, y, "N", None))
            reader = f"u_regs.read_revision_{bit}"
            self.components.append((reader, "sg13g2_nand2_1", "PLACED", x + 4 * bit, y + ROW_HEIGHT, "N", None))
            self.nets.append((f"u_regs.metal_revision\\[{bit}\\]", [(low, "L_LO"), (reader, "A")]))
            self.nets.append((prefix + "_1_", [(high, "L_HI")]))

    def spare_report(self):
        """The insertion report of the flow for the spares of the layout."""
        lines = []
        for group, (x, y) in sorted(self.spare_sites.items()):
            lines.append(f"group {group:03d} site {x:.2f} {y:.2f}")
            lines += [f"  {name} {master}" for name, master, *_ in self.components
                      if name.startswith(f"spare_{group:03d}_")]
        return "\n".join(lines) + "\n"

    def change_list(self, cells, replaced=None, extra=()):
        """A metal change's list of the spares it uses, with the net on each
        of their connected pins, and of the nets it changes. The replaced
        pins are given another net than the layout's."""
        replaced = replaced or {}
        masters = {name: master for name, master, *_ in self.components}
        lines = ["# Change list of a metal change on the test layout"]
        for name in cells:
            pins = sorted((pin, net) for net, connections in self.nets for component, pin in connections
                          if component == name)
            lines.append(f"cell {name} {masters[name]} "
                         + " ".join(f"{pin}={replaced.get((name, pin), net)}" for pin, net in pins))
        lines += [f"net {kind} {net}" for kind, net in self.changed_nets]
        return "\n".join(lines + list(extra)) + "\n"

    def net(self, name):
        return next(connections for net, connections in self.nets if net == name)

    def detach(self, component, pin):
        for _, connections in self.nets:
            if (component, pin) in connections:
                connections.remove((component, pin))

    def move_pin(self, component, pin, net):
        self.detach(component, pin)
        self.net(net).append((component, pin))

    def text(self):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN mikulov_ssc ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;",
                 "DIEAREA ( %d %d ) ( %d %d ) ;" % tuple(dbu(value) for value in self.die)]
        for index, (x, y, sites) in enumerate(self.rows):
            lines.append(f"ROW ROW_{index} CoreSite {dbu(x)} {dbu(y)} N DO {sites} BY 1 STEP 480 0 ;")
        halo = dbu(self.n["FLOOR_HALO_UM"])
        components = self.components + [
            (name, "RM_IHPSG13_2P_256x32_c2_bm_bist", "FIXED", x, y, orient, (halo, halo, halo, halo))
            for name, x, y, orient in self.macros]
        lines.append(f"COMPONENTS {len(components)} ;")
        for name, master, status, x, y, orient, halo in components:
            extra = " + HALO %d %d %d %d" % halo if halo else ""
            lines.append(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient}{extra} ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.pins) + 2} ;")
        for name, net, direction, layer, rect, x, y in self.pins:
            lines.append(f"    - {name} + NET {net} + DIRECTION {direction} + USE SIGNAL")
            lines.append("      + PORT + LAYER %s ( %d %d ) ( %d %d )" % (layer, *rect))
            lines.append(f"        + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            lines.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}")
            for layer, x, y in self.supply[net]:
                lines.append(f"      + PORT + LAYER {layer} ( -10000 -8000 ) ( 10000 8000 )")
                lines.append(f"        + FIXED ( {dbu(x)} {dbu(y)} ) N")
            lines[-1] += " ;"
        lines.append("END PINS")
        nets = list(self.nets)
        lines.append(f"NETS {len(nets)} ;")
        for name, connections in nets:
            text = " ".join(f"( {component} {pin} )" for component, pin in connections)
            wiring = self.wiring_for(name)
            use = "CLOCK" if name in self.clock_nets else "SIGNAL"
            lines.append(f"    - {name} {text} + USE {use}{wiring} ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"

    def add_routed_cells(self, tree_use="CLOCK", spare_on_leaf=True):
        """Fill, taps and a clock tree level beside the chains, as a routed
        layout has them."""
        x0, y0 = self.core[:2]
        core_clock = next(connections for name, connections in self.nets if name == "core_clk")
        for index in range(300):
            x, y = x0 + 50 + 20 * (index % 30), y0 + ROW_HEIGHT * (60 + index // 30)
            self.components.append((f"FILLER_{index}", "sg13g2_fill_8", "PLACED", x, y, "N", None))
            self.components.append((f"TAP_{index}", TAP_CELL, "PLACED", x + 5, y, "N", None))
        for index in range(100):
            name = f"clkbuf_0_{index}_core_clk"
            x, y = x0 + 20 + 5 * (index % 20), y0 + ROW_HEIGHT * (42 + index // 20)
            self.components.append((name, "sg13g2_buf_16", "PLACED", x, y, "N", None))
            core_clock.append((name, "A"))
            self.nets.append((f"{name}_out", [(name, "X")]))
            if tree_use == "CLOCK":
                self.clock_nets.add(f"{name}_out")
        if spare_on_leaf:
            self.move_pin("spare_000_slgcp_0", "CLK", "clkbuf_0_0_core_clk_out")

    def wiring_for(self, net):
        for name, layer in self.wiring:
            if name == net:
                return f"\n      + ROUTED {layer} ( 100000 100000 ) ( 200000 * )"
        if net in self.routes:
            return "\n      + ROUTED " + "\n      NEW ".join(self.routes[net])
        return ""

    def route_near_revision(self, net, bit, tie, layer, points, via=None):
        """Wiring of a net over one revision tie, at offsets in um from the
        tie's corner."""
        x, y = self.revision_origin
        x += 3.84 * bit + (1.92 if tie == "tiehi" else 0.0)
        text = " ".join(f"( {dbu(x + dx)} {dbu(y + dy)} )" for dx, dy in points)
        self.routes.setdefault(net, []).append(f"{layer} {text}" + (f" {via}" if via else ""))


def mutate(layout, mutation):
    """Break one rule."""
    def move_macro(index, dx=0.0, dy=0.0, orient=None):
        name, x, y, old = layout.macros[index]
        layout.macros[index] = (name, x + dx, y + dy, orient or old)

    def move_pin(name, side=None, layer=None):
        for index, pin in enumerate(layout.pins):
            if pin[0] == name:
                pin_name, net, direction, old_layer, rect, x, y = pin
                if side == "west":
                    x = layout.die[0] + 0.3
                layout.pins[index] = (pin_name, net, direction, layer or old_layer, rect, x, y)

    if mutation == "good":
        layout.build()
    elif mutation == "rotated_macro":
        layout.build()
        move_macro(0, orient="S")
    elif mutation == "macro_off_east_edge":
        layout.build()
        move_macro(1, dx=-5.0)
    elif mutation == "narrow_channel":
        layout.build()
        move_macro(2, dy=50.0)
    elif mutation == "symbol_pin_on_west_edge":
        layout.build()
        move_pin("sym_valid", side="west")
    elif mutation == "signal_pin_on_top_metal":
        layout.build()
        move_pin("smp_valid", layer="TopMetal1")
    elif mutation == "supply_pin_on_top_metal1":
        layout.build()
        layout.supply["VDD"][0][0] = "TopMetal1"
    elif mutation == "sixth_supply_tap":
        layout.build()
        layout.supply["VSS"].append(["TopMetal2", layout.die[2] / 3, layout.die[3] - 8])
    elif mutation == "unbalanced_chains":
        layout.build(chain_lengths=(4, 3, 3, 3, 3, 3, 3, 3))
    elif mutation == "chain_ends_on_first_stage":
        layout.build(sync_last=True)
    elif mutation == "chain_starts_on_reg_clk":
        layout.build(reg_first=True)
    elif mutation == "no_lockup_latch":
        layout.build(lockup=False)
    elif mutation == "square_die":
        layout.build()
        layout.die = (layout.die[0], layout.die[1], layout.die[2], layout.die[2])
    elif mutation == "row_in_halo":
        layout.build()
        name, x, y, orient = layout.macros[0]
        layout.rows.append((x - 5.0, y - 7.56, 10))
    elif mutation == "routed":
        layout.build()
        layout.add_routed_cells()
    elif mutation == "routed_logic_buffers":
        layout.build()
        layout.add_routed_cells(tree_use="SIGNAL")
    elif mutation == "signal_above_metal5":
        layout.build()
        layout.wiring.append(("scan_in[0]", "TopMetal1"))
    elif mutation == "region_without_group":
        layout.build()
        centre = sum(layout.band) / 2
        for index in range(5):
            layout.components.append((f"u_engine.band_{index}", "sg13g2_nand2_1", "PLACED",
                                      layout.west + 200 + 10 * index, centre, "N", None))
    elif mutation == "too_few_spares":
        layout.build()
        x0, y0 = layout.core[:2]
        for index in range(800):
            layout.components.append((f"u_engine.crowd_{index}", "sg13g2_nand2_1", "PLACED",
                                      x0 + 100 + 2 * (index % 100), y0 + ROW_HEIGHT * (12 + index // 100), "N", None))
    elif mutation == "spare_in_chain":
        layout.build()
        flop = "spare_000_sdfrbpq_0"
        layout.move_pin(flop, "SCD", "chain3_flop0_q")
        layout.detach("chain3_flop1", "SCD")
        layout.nets.append(("spare_000_q", [(flop, "Q"), ("chain3_flop1", "SCD")]))
    elif mutation == "untied_spare_input":
        layout.build()
        layout.move_pin("spare_000_nand2_1", "B", "chain2_flop1_q")
    elif mutation == "spare_flop_on_clock":
        layout.build()
        layout.move_pin("spare_000_sdfrbpq_0", "CLK", "core_clk")
    elif mutation == "spare_group_without_mux":
        layout.build()
        layout.components = [component for component in layout.components if component[0] != "spare_000_mux2_0"]
        for _, connections in layout.nets:
            connections[:] = [item for item in connections if item[0] != "spare_000_mux2_0"]
    elif mutation == "routed_spare_gate_off_tree":
        layout.build()
        layout.add_routed_cells(spare_on_leaf=False)
    elif mutation == "routed_buffer_out_of_reach":
        layout.build()
        layout.add_routed_cells()
        name, master, status, x, y, orient, halo = layout.components[-1]
        layout.components[-1] = (name, master, status, x + 400, y, orient, halo)
    elif mutation == "revision_tie_replaced":
        layout.build()
        x, y = layout.core[0] + 200, layout.core[1] + ROW_HEIGHT * 40
        layout.components.append(("tie_repair_3", "sg13g2_tielo", "PLACED", x, y, "N", None))
        layout.move_pin("u_regs.u_revision_bit_3.u_tielo", "L_LO", "u_regs.u_revision_bit_3._1_")
        layout.net("u_regs.metal_revision\\[3\\]").append(("tie_repair_3", "L_LO"))
    elif mutation == "revision_pair_apart":
        layout.build()
        index = next(i for i, component in enumerate(layout.components)
                     if component[0] == "u_regs.u_revision_bit_5.u_tiehi")
        name, master, status, x, y, orient, halo = layout.components[index]
        layout.components[index] = (name, master, status, x, y + ROW_HEIGHT, orient, halo)
    elif mutation == "revision_tie_duplicated":
        layout.build()
        layout.components.append(("u_regs.u_revision_bit_2.u_tielo_1", "sg13g2_tielo", "PLACED",
                                  layout.core[0] + 300, layout.core[1] + ROW_HEIGHT * 40, "N", None))
    elif mutation in ("revision_bit0_high", "revision_low_tie_drives"):
        layout.build()
        prefix = "u_regs.u_revision_bit_0."
        layout.move_pin(prefix + "u_tiehi", "L_HI", "u_regs.metal_revision\\[0\\]")
        layout.nets = [net for net in layout.nets if net[0] != prefix + "_1_"]
        layout.detach(prefix + "u_tielo", "L_LO")
        if mutation == "revision_low_tie_drives":
            layout.nets.append((prefix + "_0_", [(prefix + "u_tielo", "L_LO"), ("u_regs.read_revision_1", "B")]))
    elif mutation == "spare_used_in_logic":
        layout.build()
        spare = "spare_000_nand2_0"
        tied = next(net for net, connections in layout.nets if (spare, "A") in connections)
        layout.move_pin(spare, "A", "chain2_flop1_q")
        layout.move_pin(spare, "B", "chain4_flop0_q")
        layout.nets.append(("eco_spare_y", [(spare, "Y"), ("u_regs.read_revision_2", "B")]))
        layout.changed_nets = [("added", "eco_spare_y"), ("rewired", "chain2_flop1_q"),
                               ("rewired", "chain4_flop0_q"), ("rewired", tied)]
    elif mutation in ("revision_tie_high_covered", "revision_tie_low_covered", "revision_own_stub"):
        # Another net's Metal2 wire along the track over bit 0's tie-high
        # output, another's Metal3 wire across bit 3's tie-low output, or bit
        # 0's own net stacked up from its tie-low, which is allowed
        layout.build()
        if mutation == "revision_tie_high_covered":
            layout.nets.append(("u_regs.cover_0", [("u_regs.read_revision_5", "B")]))
            layout.route_near_revision("u_regs.cover_0", 0, "tiehi", "Metal2", [(1.44, -4.0), (1.44, 6.0)])
        elif mutation == "revision_tie_low_covered":
            layout.nets.append(("u_regs.cover_3", [("u_regs.read_revision_6", "B")]))
            layout.route_near_revision("u_regs.cover_3", 3, "tielo", "Metal3", [(0.6, 0.84), (2.4, 0.84)])
        else:
            net = "u_regs.metal_revision\\[0\\]"
            layout.route_near_revision(net, 0, "tielo", "Metal1", [(1.44, 0.84)], "Via1_XY")
            layout.route_near_revision(net, 0, "tielo", "Metal2", [(1.44, 0.84), (1.44, 3.4)], "Via2_YX")
            layout.route_near_revision(net, 0, "tielo", "Metal3", [(1.44, 3.4), (-4.0, 3.4)])
    elif mutation == "reg_clk_pair":
        layout.build(reg_pair=True)
    elif mutation == "reg_clk_pair_on_core_clk":
        layout.build(reg_pair=True)
        layout.move_pin("spare_000_slgcp_1", "CLK", "core_clk")
    else:
        raise ValueError(f"unknown mutation {mutation}")
    return layout


MUTATIONS = {
    "rotated_macro": "macros",
    "macro_off_east_edge": "macros",
    "narrow_channel": "macros",
    "symbol_pin_on_west_edge": "pins",
    "signal_pin_on_top_metal": "pins",
    "supply_pin_on_top_metal1": "supply",
    "sixth_supply_tap": "supply",
    "unbalanced_chains": "scan",
    "chain_ends_on_first_stage": "scan",
    "chain_starts_on_reg_clk": "scan",
    "no_lockup_latch": "scan",
    "square_die": "outline",
    "row_in_halo": "keepout",
    "signal_above_metal5": "layers",
    "region_without_group": "spares",
    "too_few_spares": "spares",
    "spare_in_chain": "scan",
    "untied_spare_input": "spares",
    "spare_flop_on_clock": "spares",
    "spare_group_without_mux": "spares",
    "routed_spare_gate_off_tree": "spares",
    "routed_buffer_out_of_reach": "spares",
    "reg_clk_pair_on_core_clk": "spares",
    "revision_tie_replaced": "revision",
    "revision_pair_apart": "revision",
    "revision_tie_duplicated": "revision",
    "revision_bit0_high": "revision",
    "revision_tie_high_covered": "revision",
    "revision_tie_low_covered": "revision",
    "spare_used_in_logic": "spares",
}

# Stored change lists: the layout, the spares named, pins given another net
# than the layout's, and lines added
CHANGE_LISTS = {
    "changes_spare_used.txt": ("spare_used_in_logic", ["spare_000_nand2_0"], {}, ()),
    "changes_other_net.txt": ("spare_used_in_logic", ["spare_000_nand2_0"],
                              {("spare_000_nand2_0", "B"): "chain5_flop0_q"}, ()),
    "changes_not_spare.txt": ("spare_used_in_logic", ["spare_000_nand2_0", "u_regs.read_revision_2"], {}, ()),
    "changes_unparsed.txt": ("spare_used_in_logic", ["spare_000_nand2_0"], {}, ("net renamed eco_spare_y",)),
}


def change_list(config_path, name):
    mutation, cells, replaced, extra = CHANGE_LISTS[name]
    return mutate(Layout(config_path), mutation).change_list(cells, replaced, extra)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "config.mk"))
    parser.add_argument("mutation", choices=["good", "routed", "routed_logic_buffers", "reg_clk_pair",
                                             "revision_low_tie_drives", "revision_own_stub", *MUTATIONS, *CHANGE_LISTS],
                        help="a layout, or the name of a stored change list")
    parser.add_argument("output")
    args = parser.parse_args()
    if args.mutation in CHANGE_LISTS:
        text = change_list(args.config, args.mutation)
    else:
        text = mutate(Layout(args.config), args.mutation).text()
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
