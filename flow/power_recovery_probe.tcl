# Power recovery on the global route database in a session of the slow
# corner alone, where the stock helper stopped on several loaded corners.
# Measures only: the database is not written.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC_FILE)

puts "before: worst setup slack [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
report_power

repair_timing -recover_power $::env(RECOVER_POWER) -verbose -setup_margin $::env(PROBE_SETUP_MARGIN)
estimate_parasitics -global_routing

puts "after: worst setup slack [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
report_power
