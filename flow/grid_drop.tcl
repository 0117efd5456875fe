# Early static drop of each rail, fed at its five taps, with a flat switching activity
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

estimate_parasitics -placement
set_power_activity -input -activity $::env(GRID_ACTIVITY)
set report $::env(REPORTS_DIR)/grid_drop.rpt
file delete $report
report_power -corner slow >> $report

foreach net_name {VDD VSS} {
  set sources $::env(OBJECTS_DIR)/$net_name.vsrc
  set voltage [expr {$net_name eq "VDD" ? 1.08 : 0.0}]
  set file [open $sources w]
  foreach pin [[$block findBTerm $net_name] getBPins] {
    set box [$pin getBBox]
    puts $file [format "%.2f, %.2f, %.2f, %.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {[$box dx] / double($dbu)}] $voltage]
  }
  close $file
  set_pdnsim_net_voltage -net $net_name -voltage $voltage -corner slow
  analyze_power_grid -net $net_name -corner slow -vsrc $sources -enable_em \
    -voltage_file $::env(REPORTS_DIR)/grid_$net_name.csv
}
