# Power and static drop with the memory BIST run as the workload. At most 3%
# above release 1.2's 46.78 mW at the same activity.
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
max = 48.2
