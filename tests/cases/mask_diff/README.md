Written by make_gds.py: a small block of inverter cells with a Metal2 wire on
top, and copies that add a Metal2 shape, move one inverter, move the inverter's
contact, draw one inverter in the top cell instead, add a layer that the kit
does not name, rename the top cell or are cut short, for tests/mask_diff.
