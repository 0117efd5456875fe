# Power and static drop with the memory BIST run as the workload. Release
# 2.0 at core_clk 6.25 ns keeps the energy per cycle of the 1.3 to 1.5 goal
# (48.2 mW at 7.142 ns, times 7.142/6.25, to 0.1 mW).
include = ["signoff/mikulov_ssc_block.toml", "signoff/mikulov_ssc_modes.toml"]

[vars]
design = "design.json"
synth = "build/synth/mikulov_ssc.v"
variant = "base"

[decks]
extra_rules = false

[power]
workload = "test=bist"

[[goal]]
figure = "power_mw"
max = 55.1
