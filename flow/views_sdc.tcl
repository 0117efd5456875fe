# Hand-off: constraints of one mode on the final layout, as the timer writes them
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}

# The port budgets count from the mean clock arrival of the built tree. The
# mode's file sources its parts by paths from the repository root, so it is
# read from there. write_sdc then spells out the reference pins, and the
# written file sources nothing.
set ::clock_tree_built 1
cd [file dirname $::env(FLOW_DIR)]
read_sdc constraints/$::env(VIEW_MODE).sdc
write_sdc $::env(VIEW_SDC)
