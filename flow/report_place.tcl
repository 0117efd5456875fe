# Placed design: slow-corner timing, global-route congestion and the DEF
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

set report $::env(REPORTS_DIR)/placement.rpt
file delete $report
estimate_parasitics -placement
report_wns >> $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} >> $report
report_checks -path_delay min -corner fast -group_path_count 1 >> $report
report_design_area >> $report

# Trial global route for the congestion figure; the result is not kept. The
# congestion report is written only where some edge is over its capacity.
set congestion $::env(REPORTS_DIR)/placement_congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion
set file [open $report a]
puts $file "global route finished"
close $file
