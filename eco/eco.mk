# Release 1.1: the reset value ECO on release 1.0's routed database. The
# 1.0 RTL, testbench and layout scripts stay as they are; the patches here
# are applied to a copy, which is synthesized for the equivalence proof and
# simulated with the changed testbench.
ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := eco/rtl.patch eco/testbench.patch
ECO_VARIANT := $(FLOW_ECO_VARIANTS)
ECO_RTL = $(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv))
ECO_FLOW_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT)
BASE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mikulov_ssc/base
BASE_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/mikulov_ssc/base
BASE_SETTINGS = $(FLOW_WORK)/settings/base
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mikulov_ssc/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/mikulov_ssc/$(ECO_VARIANT)

.PHONY: eco eco-source eco-synth eco-bench eco-route eco-final eco-handoff eco-checks

eco: eco-bench eco-final

# Patched copy of the RTL and the testbench
eco-source: $(ECO_SOURCE)/applied

ECO_ORIGINALS := $(sort $(shell find rtl tb -type f))

$(ECO_SOURCE)/inputs: FORCE
	@$(call stamp,$(ECO_ORIGINALS) $(ECO_PATCHES),eco source)

$(ECO_SOURCE)/applied: $(ECO_SOURCE)/inputs
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch; done
	touch $@

# Synthesis of the patched RTL, the reference for the equivalence proof. Its
# own rule decides from the hash of its inputs whether to run.
eco-synth: $(ECO_DIR)/synth/$(TOP).v

ifneq ($(SYNTH_DIR),$(ECO_DIR)/synth)
$(ECO_DIR)/synth/$(TOP).v: $(ECO_SOURCE)/applied FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth RTL="$(ECO_RTL)"
endif

# The changed testbench on the patched RTL
eco-bench: $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_DIR)/bench RTL="$(ECO_RTL)" \
	  BENCH_FILES="$(sort $(wildcard $(ECO_SOURCE)/tb/*.sv))" BENCH_RUNS=$(ECO_SOURCE)/tb/runs.txt

# Registers whose reset value changes, by their names in the released layout
# and the patched synthesis
$(ECO_DIR)/changes.txt: $(BASE_RESULTS)/6_final.v $(ECO_DIR)/synth/$(TOP).v eco/reset_changes.py
	$(PYTHON) eco/reset_changes.py $< $(ECO_DIR)/synth/$(TOP).v $@

# The ECO on the released database, the trunk's wires at full width again
# where the router has narrowed them, then the flow's own final stages
eco-route: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_1_fill.odb: $(BASE_RESULTS)/6_final.odb $(ECO_DIR)/changes.txt eco/reset_values.tcl \
  $(FLOW_DIR)/route_setup.tcl $(FLOW_DIR)/trunk_width.tcl $(BASE_SETTINGS)/route.mk
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	ECO_DB_IN=$< ECO_DB_OUT=$(ECO_RESULTS)/6_0_eco.odb ECO_CHANGES=$(ECO_DIR)/changes.txt \
	  ECO_REPORT=$(ECO_REPORTS)/eco_changes.txt \
	  $(ECO_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/eco/reset_values.tcl RUN_LOG_NAME_STEM=6_0_eco
	TRUNK_DB_IN=$(ECO_RESULTS)/6_0_eco.odb TRUNK_DB_OUT=$@ \
	  $(ECO_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/trunk_width.tcl RUN_LOG_NAME_STEM=6_0_trunk

ECO_FINAL = $(addprefix $(ECO_RESULTS)/6_final.,odb def v spef)
ECO_CORNER_SPEF = $(foreach corner,$(FLOW_CORNERS),$(ECO_RESULTS)/6_final_$(corner).spef)

eco-final: $(ECO_RESULTS)/6_final.gds $(ECO_CORNER_SPEF) $(ECO_REPORTS)/6_final_timing_slow.rpt \
  $(ECO_REPORTS)/6_final_timing_fast.rpt $(ECO_REPORTS)/layout.png

$(ECO_FINAL) &: $(ECO_RESULTS)/6_1_fill.odb $(BASE_SETTINGS)/final.mk
	$(ECO_FLOW_MAKE) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW_MAKE) do-gds

$(ECO_CORNER_SPEF) &: $(ECO_RESULTS)/6_final.spef $(FLOW_DIR)/final_spef.tcl
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/final_spef.tcl RUN_LOG_NAME_STEM=6_spef

$(ECO_REPORTS)/6_final_timing_%.rpt: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final_%.spef $(FLOW_TIMING_SCRIPTS)
	$(call flow_timing,6_final,$(ECO_RESULTS)/6_final_$*.spef,$*) FLOW_VARIANT=$(ECO_VARIANT)

$(ECO_REPORTS)/layout.png: $(ECO_RESULTS)/6_final.def $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=900 \
	  $(ECO_FLOW_MAKE) run OPENROAD_EXE=$(FLOW_PICTURE_EXE) NUM_CORES=2 RUN_SCRIPT=$(FLOW_DIR)/picture.tcl \
	  RUN_LOG_NAME_STEM=6_picture
	convert $@ -colors 64 $@

# Hand-off views of release 1.1, beside those of 1.0, and the project's own
# checks of the ECO: each runs as for 1.0, on the ECO's layout and the patched
# RTL, in folders of its own. The scan chains are 1.0's, since the ECO keeps
# the scan path.
ECO_SIGNOFF_OUT := build/signoff/$(TOP)_eco
ECO_HANDOFF_DIR := $(FLOW_ROOT)/build/handoff/1.1
ECO_CHECK_VARIABLES = FLOW_VARIANT=$(ECO_VARIANT) BUILD=$(ECO_DIR)/checks RTL="$(ECO_RTL)" \
  BENCH_FILES="$(sort $(wildcard $(ECO_SOURCE)/tb/*.sv))" NETLIST=$(ECO_RESULTS)/6_final.v \
  SYNTH_NETLIST=$(ECO_DIR)/synth/$(TOP).v EQUIV_HINTS=$(ECO_DIR)/synth/stages MARGIN_RUN=$(ECO_SIGNOFF_OUT) \
  SCANSHIFT_REPORT=$(BASE_REPORTS)/scan_chains.txt LAYOUT_IR_CONFIG_func=signoff/$(TOP)_eco.toml \
  LAYOUT_IR_CONFIG_bist=signoff/$(TOP)_eco_bist.toml HANDOFF_DIR=$(ECO_HANDOFF_DIR)

eco-handoff: eco-final eco-synth
	$(MAKE) --no-print-directory handoff $(ECO_CHECK_VARIABLES)

eco-checks: eco-final eco-synth
	$(MAKE) --no-print-directory -k xcheck scanshift layout-checks bist-ir equiv margins $(ECO_CHECK_VARIABLES)
