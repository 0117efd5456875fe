# Power and static drop of the release 1.1 ECO with the memory BIST run as the
# workload
include = "signoff/mikulov_ssc_eco.toml"

[power]
workload = "test=bist"
