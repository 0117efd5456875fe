# Release 1.4: WEIGHT_HOLD made on release 1.3's routed database by a
# metal-only change from 1.3's spare cells (eco/eco.mk), with the patched RTL
# and testbench, and the kit's main DRC rules
include = "signoff/mikulov_ssc_block.toml"

[vars]
design = "eco/design.json"
synth = "build/eco/synth/mikulov_ssc.v"
variant = "eco"

[decks]
extra_rules = false

[frozen]
start = "build/flow/results/ihp-sg13g2/mikulov_ssc/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.4 rewires spare cells and one revision strap on release 1.3's layout, on Metal1 to Metal5 alone"

[[goal]]
figure = "power_mw"
max = 40.3

[[goal]]
figure = "setup_slack_ns"
min = 0.357

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change's own nets, counted by eco/weight_hold_netlist.tcl at the head of
# its change list: the 6 nets it adds and the 17 it rewires, less revision
# bit 0's spare tie net, which carries no wire before or after the change
[[goal]]
figure = "nets_rerouted"
max = 22
