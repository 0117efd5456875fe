# The trial's layout: the routed database with the strap moved and its new
# wire from the scratch route. No other net is touched in this session.
source $::env(METAL_SCRIPTS)/wire_steps.tcl
source $::env(METAL_TOOL_TCL)
read_db $::env(METAL_DB_IN)
set_thread_count $::env(NUM_CORES)
source $::env(METAL_SCRIPTS)/strap_edit.tcl

set stream [open $::env(METAL_WIRES) r]
set wired {}
while {[gets $stream line] >= 0} {
  lassign $line name steps
  if {$name ne [$strap_net getName]} {
    utl::error FLW 470 "The route's net $name is not the strap's."
  }
  encode_steps $strap_net $steps
  lappend wired $name
}
close $stream
if {[llength $wired] != 1} {
  utl::error FLW 471 "The route gave [llength $wired] wires, not the strap's alone."
}

# The whole layout checked again, with the new wire and blockages in it
set drc_report $::env(REPORTS_DIR)/strap_drc.rpt
file delete -force $drc_report
drt::check_drc -output_file $drc_report
if {![file exists $drc_report] || [file size $drc_report] > 0} {
  utl::error FLW 472 "The layout has violations or no report, see $drc_report."
}
set faults [wiring_faults]
if {$faults != 0} {
  utl::error FLW 473 "The wiring has $faults opens, dead ends or rings."
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/strap_antennas.log]
if {$antennas != 0} {
  utl::error FLW 474 "$antennas antenna violations, see $::env(REPORTS_DIR)/strap_antennas.log."
}
write_db $::env(METAL_DB_OUT)
