# The kit's whole DRC deck, main and extra rules, on the routed layout. The
# routine configuration leaves the extra rules out, since they add about half
# an hour on this die. This one is run on each layout that is released.
include = ["signoff/mikulov_ssc_block.toml", "signoff/mikulov_ssc_modes.toml"]

# The RTL as committed and its routed layout
[vars]
design = "design.json"
synth = "build/synth/mikulov_ssc.v"
variant = "base"

[decks]
extra_rules = true
