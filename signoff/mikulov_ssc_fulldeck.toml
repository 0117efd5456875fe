# The kit's whole DRC deck, main and extra rules, on the routed layout.
# The routine configuration leaves the extra rules out, since they take over
# an hour on this die; this one is run once on each layout that is released
# (run records in runs/ name the runs).
include = "signoff/mikulov_ssc_block.toml"

[decks]
extra_rules = true
