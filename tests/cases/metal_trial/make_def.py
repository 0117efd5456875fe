#!/usr/bin/env python3
"""Writes small DEFs of the eight revision pairs and their blockages for tests/metal_trial."""

import os

HERE = os.path.dirname(os.path.abspath(__file__))
BITS = 8
PAIR_X = 1920   # first pair's tie-low; each cell is 1920 wide, each pair 3840
ROW_Y = 3780    # the pairs' row, placed FS
# Output pin boxes of the two ties at the origin of their row place, FS
LOW_PIN = (1095, 2550, 1585, 3295)
HIGH_PIN = (1300, 870, 1585, 1615)


def pair(bit):
    low_x = PAIR_X + 2 * 1920 * bit
    return low_x, low_x + 1920


def pin_box(origin_x, pin):
    return (origin_x + pin[0], ROW_Y + pin[1], origin_x + pin[2], ROW_Y + pin[3])


def write(name, high_bits=(), missing=(), loaded_free=(), neighbours=()):
    """A DEF whose bits in high_bits are strapped to their tie-high. Each tie
    output gets the flow's blockages but those named in missing, as
    (bit, "low" or "high", layer). A bit in loaded_free has a load on its free
    tie's net. Each of neighbours is a wire of a net of its own, as (layer,
    (x0, y0), (x1, y1)) at the wire's centre line."""
    components = []
    nets = []
    blockages = []
    loads = 0
    for bit in range(BITS):
        low_x, high_x = pair(bit)
        low = f"u_regs.u_revision_bit_{bit}.u_tielo"
        high = f"u_regs.u_revision_bit_{bit}.u_tiehi"
        components += [f"    - {low} sg13g2_tielo + FIXED ( {low_x} {ROW_Y} ) FS ;",
                       f"    - {high} sg13g2_tiehi + FIXED ( {high_x} {ROW_Y} ) FS ;"]
        strap, free = ((high, "L_HI"), (low, "L_LO")) if bit in high_bits else ((low, "L_LO"), (high, "L_HI"))
        load = f"u_regs.read_{bit}"
        components.append(f"    - {load} sg13g2_inv_1 + PLACED ( {1920 + 1440 * bit} 0 ) N ;")
        nets.append(f"    - u_regs.metal_revision\\[{bit}\\] ( {strap[0]} {strap[1]} ) ( {load} A ) + USE SIGNAL ;")
        free_pins = f"( {free[0]} {free[1]} )"
        if bit in loaded_free:
            loads += 1
            extra = f"u_regs.stray_{bit}"
            components.append(f"    - {extra} sg13g2_inv_1 + PLACED ( {1920 + 1440 * (bit + BITS)} 0 ) N ;")
            free_pins += f" ( {extra} A )"
        nets.append(f"    - u_regs.u_revision_bit_{bit}._1_ {free_pins} + USE SIGNAL ;")
        for side, origin, pin, is_strap in (("low", low_x, LOW_PIN, strap[0] == low),
                                            ("high", high_x, HIGH_PIN, strap[0] == high)):
            for layer in (["Metal3"] if is_strap else ["Metal2", "Metal3"]):
                if (bit, side, layer) in missing:
                    continue
                x0, y0, x1, y1 = pin_box(origin, pin)
                blockages.append(f"    - LAYER {layer} RECT ( {x0} {y0} ) ( {x1} {y1} ) ;")
    for number, (layer, start, end) in enumerate(neighbours):
        load = f"u_regs.neighbour_{number}"
        components.append(f"    - {load} sg13g2_inv_1 + PLACED ( {1920 + 1440 * (number + 2 * BITS)} 0 ) N ;")
        nets.append(f"    - u_regs.neighbour_net_{number} ( {load} A ) + ROUTED {layer} ( {start[0]} {start[1]} )"
                    f" ( {end[0]} {end[1]} ) + USE SIGNAL ;")
    width = PAIR_X + 2 * 1920 * BITS + 1920
    sites = width // 480
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN mikulov_ssc ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} {2 * ROW_Y} ) ;",
             f"ROW ROW_0 CoreSite 0 0 N DO {sites} BY 1 STEP 480 0 ;",
             f"ROW ROW_1 CoreSite 0 {ROW_Y} FS DO {sites} BY 1 STEP 480 0 ;",
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             f"NETS {len(nets)} ;", *nets, "END NETS",
             f"BLOCKAGES {len(blockages)} ;", *blockages, "END BLOCKAGES", "END DESIGN"]
    with open(os.path.join(HERE, name), "w") as stream:
        stream.write(f"# Written by tests/cases/metal_trial/make_def.py\n" + "\n".join(lines) + "\n")


write("start.def")
write("bit0_high.def", high_bits=(0,))
write("blockage_missing.def", missing=((0, "high", "Metal2"),))
write("free_loaded.def", loaded_free=(0,))

# A Metal2 wire on the track left of bit 0's tie-low, 0.035 um from its pin's
# box, as u_regs._0227_ runs on release 2.0's database, and one across the pin
LOW_0 = pin_box(pair(0)[0], LOW_PIN)
BESIDE = ("Metal2", (LOW_0[0] - 35 - 100, LOW_0[1] - 300), (LOW_0[0] - 35 - 100, LOW_0[3] + 300))
ACROSS = ("Metal2", (3360, LOW_0[1] - 300), (3360, LOW_0[3] + 300))
write("neighbour.def", neighbours=(BESIDE,))
write("neighbour_untrimmed.def", high_bits=(0,), neighbours=(BESIDE,))
write("neighbour_across.def", neighbours=(ACROSS,))
