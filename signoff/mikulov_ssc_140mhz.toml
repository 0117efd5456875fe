# Timing of release 2.0's layout at the 140 MHz grade (core_clk 7.142 ns,
# reg_clk 14.284 ns, scan shift at 20 MHz as in every release). The at-speed
# modes read the release's own constraint files, which keep these periods when
# they are set first. The port budgets are absolute and stay as they are.
include = "signoff/mikulov_ssc_block.toml"

[vars]
design = "design.json"
synth = "build/synth/mikulov_ssc.v"
variant = "base"

[decks]
extra_rules = false

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { core_period = "7.142", reg_period = "14.284" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { core_period = "7.142", reg_period = "14.284" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { core_period = "7.142", reg_period = "14.284" }
