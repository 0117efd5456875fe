# Ahead of detailed placement: the revision cells' row, then the spare groups
source $::env(FLOW_DIR)/revision_place.tcl
source $::env(FLOW_DIR)/spare_cells.tcl
