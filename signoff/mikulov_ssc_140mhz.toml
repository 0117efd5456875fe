# Release 2.0's layout timed at the 140 MHz grade
include = "signoff/mikulov_ssc_block.toml"

[vars]
design = "design.json"
synth = "build/synth/mikulov_ssc.v"
variant = "base"

# Modes
# The at-speed modes pass 7.142 ns and 14.284 ns to the release's own
# constraint files, which keep periods that are set before them. Shift stays
# at 50 ns, and the port budgets are absolute, as in the release.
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
