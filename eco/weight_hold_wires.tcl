# Release 1.4's layout: release 1.3's routed database with the netlist change
# and the changed nets' wires from the scratch route. No other net is touched
# in this session.
source $::env(ECO_DIR)/wire_steps.tcl
read_db $::env(ECO_DB_IN)
set_thread_count $::env(NUM_CORES)
set cells_before [llength [[ord::get_db_block] getInsts]]
source $::env(ECO_DIR)/weight_hold_edits.tcl

set stream [open $::env(ECO_WIRES) r]
set wired {}
while {[gets $stream line] >= 0} {
  lassign $line name steps
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 421 "The route's net $name is not in the design."
  }
  encode_steps $net $steps
  lappend wired $name
}
close $stream
if {[lsort $wired] ne [lsort [concat $created $rewired]]} {
  utl::error FLW 422 "The route's nets are not the change's."
}
if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 411 "The cell count went from $cells_before to [llength [$block getInsts]]."
}

# The whole layout is checked again, with the new wires in it
set report $::env(REPORTS_DIR)/eco_drc.rpt
detailed_route -check_only -output_drc $report
if {[file size $report] > 0} {
  utl::error FLW 423 "The layout has violations, see $report."
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
write_db $::env(ECO_DB_OUT)
