# Setup of a routed layout at the one corner loaded, with chosen parasitics,
# constraints and session settings
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/spare_clocks.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(COMPARE_DB)
set steps $::env(COMPARE_STEPS)
set out $::env(COMPARE_OUT)

proc read_parasitics {} {
  read_spef $::env(COMPARE_SPEF)
}

read_parasitics

# Constraints, read from the repository root for their sourced parts
set ::clock_tree_built 1
set here [pwd]
cd [file dirname $::env(FLOW_DIR)]
read_sdc $::env(COMPARE_SDC)
cd $here

# Session settings
# spares: the spare gates' enables are taken off their ties, as the flow's
# report does for its clock figures. propagate: every clock is propagated
# after the constraints, as sign-off sets them. reread: the SPEF is read
# again after the constraints, because a net that the SDC timed before its
# set_load keeps the model it had then.
if {"spares" in $steps} {
  spare_enables_free [spare_gates [ord::get_db_block]]
}
if {"propagate" in $steps} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}
if {"reread" in $steps} {
  read_parasitics
}

# Worst setup and every endpoint's
set file [open $out.txt w]
with_output_to_variable worst {report_worst_slack -max -digits 4}
puts $file "steps: $steps"
puts $file "spef: $::env(COMPARE_SPEF)"
puts $file "sdc: $::env(COMPARE_SDC)"
puts $file "analysis: [sta::operating_condition_analysis_type], crpr: [sta::crpr_enabled]"
foreach clock [all_clocks] {
  puts $file "clock [get_name $clock]: period [get_property $clock period], propagated [$clock is_propagated]"
}
puts $file [string trim $worst]
close $file

set file [open $out.tsv w]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  puts $file [join [list [get_full_name [get_property $path endpoint]] [format %.4f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]]] \t]
}
close $file

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 4 > $out.rpt
foreach pin [expr {[info exists ::env(COMPARE_PINS)] ? $::env(COMPARE_PINS) : ""}] {
  report_checks -path_delay max -to $pin -format full_clock_expanded -fields {slew cap fanout} \
    -digits 4 >> $out.rpt
}
