# The kit's whole DRC deck, main and extra rules, on release 1.4's layout
include = "signoff/mikulov_ssc_block.toml"

[vars]
design = "eco/design.json"
synth = "build/eco/synth/mikulov_ssc.v"
variant = "eco"

[decks]
extra_rules = true
