# Power with the testbench's timeout run as the workload, in which one
# antenna's samples stop and it is dropped, so that the antennas' gap counts
# differ. It has no goal: it shows how much of the tracking pipeline's gated
# power the locked workload, whose antennas keep equal counts, credits
# (design review RV21-1).
include = ["signoff/mikulov_ssc_block.toml", "signoff/mikulov_ssc_modes.toml"]

[vars]
design = "design.json"
synth = "build/synth/mikulov_ssc.v"
variant = "base"

[decks]
extra_rules = false

[power]
workload = "test=timeout"
