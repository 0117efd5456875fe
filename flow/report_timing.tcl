# Timing of a stage at the one corner loaded, against the flow constraints
# or a sign-off mode's, read on the built tree as sign-off reads them
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/clock_figures.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
set corner $::env(CORNERS)

source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(REPORT_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  default {
    read_spef $::env(REPORT_PARASITICS)
  }
}
set ::clock_tree_built 1
set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : ""}]
if {$mode eq ""} {
  set constraints $::env(REPAIR_SDC_FILE)
  read_sdc $constraints
  set name $::env(REPORT_STAGE)_timing_$corner
} else {
  # A mode's file sources its parts by paths from the repository root
  set constraints constraints/$mode.sdc
  set here [pwd]
  cd [file dirname $::env(FLOW_DIR)]
  read_sdc $constraints
  cd $here
  set name $::env(REPORT_STAGE)_${mode}_timing_$corner
}

# The spare gates' enables are tied low, so the timer stops their clocks at
# the gates. They are taken off their ties in this session alone, so that the
# clock figures count the spare flops as a change that enables a gate will
# clock them.
source $::env(FLOW_DIR)/spare_clocks.tcl
set spare_freed [spare_enables_free [spare_gates [ord::get_db_block]]]

set report [file join $::env(REPORTS_DIR) $name.rpt]
set file [open $report w]

# Endpoints that miss, by check
proc failing {side} {
  set count 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr count
  }
  return $count
}

with_output_to_variable wns {report_wns -digits 3}
with_output_to_variable tns {report_tns -digits 3}
with_output_to_variable worst_setup {report_worst_slack -max -digits 3}
with_output_to_variable worst_hold {report_worst_slack -min -digits 3}
with_output_to_variable tns_hold {report_tns -min -digits 3}
puts $file "$::env(REPORT_STAGE) at $corner, parasitics: $::env(REPORT_PARASITICS), constraints: $constraints"
puts $file "setup [string trim $worst_setup], [string trim $wns], [string trim $tns], [failing max] failing endpoints"
puts $file "hold [string trim $worst_hold], [string trim $tns_hold], [failing min] failing endpoints"
foreach check {max_slew max_capacitance max_fanout} {
  with_output_to_variable text {report_check_types -$check -violators}
  puts $file "$check violations: [regexp -all -line {VIOLATED} $text]"
}
clock_figures core_clk $corner $file
clock_figures reg_clk $corner $file
puts $file ""
close $file

report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
