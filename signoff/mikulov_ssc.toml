# Routine sign-off of the block: every check, with the kit's main DRC rules.
include = ["signoff/mikulov_ssc_block.toml", "signoff/mikulov_ssc_modes.toml"]

# The RTL as committed and its routed layout
[vars]
design = "design.json"
synth = "build/synth/mikulov_ssc.v"
variant = "base"

# Left out here: the kit's extra DRC rules, its maximal rule set beyond the
# main deck (the latch-up rules LU.*, the well rules NW.* and the other rules
# that only that set holds). They add about half an hour on this die, and a
# release run of over 10,000 cells leaves them out as well.
# mikulov_ssc_fulldeck.toml runs them, and runs.csv in runs/ names each run of
# it on a released layout.
# The density rules are a chip-level check after the chip's fill (integration
# notes) and are not run at block level.
[decks]
extra_rules = false

# Release 2.0's goals at core_clk 6.25 ns. Power at the sustained workload
# keeps the energy per symbol of the 1.3 to 1.5 goal (40.3 mW at 7.142 ns,
# times 7.142/6.25, to 0.1 mW), and setup slack keeps 5% of the core
# period in every mode.
[[goal]]
figure = "power_mw"
max = 46.1

[[goal]]
figure = "setup_slack_ns"
min = 0.313
