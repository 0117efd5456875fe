# Place and route: laypnr runs the ORFS stages and the flow's hooks
FLOW_OPENROAD_EXE ?= /usr/local/bin/laypnr

# Tree builder: laypnr's skew bound, and its build of the latency set on the
# macros' clock pins as skew (without it the pins would stay ideal)
CLOCK_TREE_TOOL_ARGS = -max_skew $(CLOCK_SKEW_BOUND_NS) -latency_as_skew

# Global route: laypnr keeps the trunk nets to their layers
export ROUTE_TOOL_TCL = $(FLOW_DIR)/../tools/trunk_layers.tcl

# Repair after global route: laypnr's hold pass keeps nothing in hand at ends
# that already meet the margin, where ROUTE_HOLD_MISSED_ONLY is 1
export ROUTE_REPAIR_TOOL_ARGS = $(if $(filter 1,$(ROUTE_HOLD_MISSED_ONLY)),-hold_missed_only)
