# Place and route: laypnr runs the ORFS stages and the flow's hooks
FLOW_OPENROAD_EXE ?= /usr/local/bin/laypnr
