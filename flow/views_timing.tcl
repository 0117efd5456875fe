# Hand-off: timing model of the final layout in the functional mode, at the one
# corner loaded, from the hand-off func SDC without driving cells and derates
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final_$::env(CORNERS).spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNERS) \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).lib
