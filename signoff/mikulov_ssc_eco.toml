# Release 1.1: the reset value ECO on release 1.0's routed database, with the
# patched RTL and testbench (eco/eco.mk), and the kit's main DRC rules
include = "signoff/mikulov_ssc_block.toml"

[vars]
design = "eco/design.json"
synth = "build/eco/synth/mikulov_ssc.v"
variant = "eco"

[decks]
extra_rules = false

[frozen]
start = "build/flow/results/ihp-sg13g2/mikulov_ssc/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 changes thirteen reset values on release 1.0's layout and nothing else"

# The change's own size, derived in run record 015: two inverters for each of
# the thirteen registers, no cell removed, resized or moved, and the 60 nets
# that the change rewires or adds, plus the 8 that the router laid again, each
# named with its cause in the record
[[goal]]
figure = "cells_added"
max = 26

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 68
