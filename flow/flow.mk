# Place and route stages, from the synthesized netlist to detailed placement.
# Each stage keeps its database in $(FLOW_RESULTS), so a change reruns only
# the stages from the one it touches.
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
include $(FLOW_ROOT)/tools/flow_tools.mk

FLOW_HOME ?= /opt/orfs/flow
FLOW_NETLIST ?= $(FLOW_ROOT)/build/synth/mikulov_ssc.v
FLOW_SDC ?= $(FLOW_ROOT)/build/synth/mikulov_ssc.sdc
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_THREADS ?= 8
FLOW_PICTURE_EXE ?= $(shell command -v openroad)
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mikulov_ssc/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/mikulov_ssc/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/mikulov_ssc/$(FLOW_VARIANT)

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(FLOW_OPENROAD_EXE) \
  FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) FLOW_SDC=$(abspath $(FLOW_SDC))

FLOW_FLOORPLAN_SCRIPTS = $(addprefix $(FLOW_DIR)/,config.mk outline.py geometry.tcl tracks.tcl \
  route_layers.tcl pins.tcl scan_swap.tcl macros.tcl blockages.tcl rows.tcl pdn.tcl supply_pins.tcl)
FLOW_PLACE_SCRIPTS = $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/scan_release.tcl

.PHONY: pnr-floorplan pnr-place pnr-report pnr-grid pnr-check pnr-clean

pnr-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
pnr-place: $(FLOW_RESULTS)/3_place.odb
pnr-report: $(FLOW_REPORTS)/placement.rpt $(FLOW_REPORTS)/placement.png

# Synthesis hands over the netlist and the constraints
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_NETLIST) $(FLOW_SDC)
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_FLOORPLAN_SCRIPTS)
	$(FLOW_MAKE) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_PLACE_SCRIPTS)
	$(FLOW_MAKE) do-place

# Timing, congestion and the DEF of the placed design
$(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/3_place.v $(FLOW_REPORTS)/placement.rpt &: $(FLOW_RESULTS)/3_place.odb $(FLOW_DIR)/report_place.tcl
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/report_place.tcl RUN_LOG_NAME_STEM=3_report

$(FLOW_REPORTS)/placement.png: $(FLOW_RESULTS)/3_place.def $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=900 \
	  $(FLOW_MAKE) run OPENROAD_EXE=$(FLOW_PICTURE_EXE) NUM_CORES=2 RUN_SCRIPT=$(FLOW_DIR)/picture.tcl \
	  RUN_LOG_NAME_STEM=3_picture
	convert $@ -colors 64 $@

# Static drop of each rail fed at its taps
pnr-grid: $(FLOW_REPORTS)/grid_drop.rpt

$(FLOW_REPORTS)/grid_drop.rpt: $(FLOW_RESULTS)/3_place.odb $(FLOW_DIR)/grid_drop.tcl
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/grid_drop.tcl RUN_LOG_NAME_STEM=3_grid
	grep -E 'Percentage drop|Maximum current' $(FLOW_LOGS)/3_grid.log

pnr-check: $(FLOW_RESULTS)/3_place.def
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $< --config $(FLOW_DIR)/config.mk

pnr-clean:
	rm -rf $(FLOW_WORK)/results/ihp-sg13g2/mikulov_ssc/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/logs/ihp-sg13g2/mikulov_ssc/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/reports/ihp-sg13g2/mikulov_ssc/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/objects/ihp-sg13g2/mikulov_ssc/$(FLOW_VARIANT)

# Gate for continuous integration: constraints that match nothing,
# unconstrained endpoints, illegal macros and unconnected supplies fail it
pnr-gate: $(FLOW_REPORTS)/gate.passed

$(FLOW_REPORTS)/gate.passed: $(FLOW_RESULTS)/3_place.odb $(FLOW_DIR)/place_gate.tcl $(FLOW_SDC)
	rm -f $@
	FLOW_GATE_SDC=$(abspath $(FLOW_SDC)) $(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/place_gate.tcl RUN_LOG_NAME_STEM=3_gate
	touch $@
