# Power and static drop of release 1.4 with the memory BIST run as the
# workload, at most 48.2 mW as for release 1.3
include = "signoff/mikulov_ssc_block.toml"

[vars]
design = "eco/design.json"
synth = "build/eco/synth/mikulov_ssc.v"
variant = "eco"

[decks]
extra_rules = false

[power]
workload = "test=bist"

[[goal]]
figure = "power_mw"
max = 48.2
