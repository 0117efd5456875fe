# Power and static drop with the memory BIST run as the workload. No higher
# than release 1.1's 67.3 mW at the same activity.
include = "signoff/mikulov_ssc_block.toml"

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
max = 67.3
