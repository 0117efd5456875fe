# Trial metal revision: revision bit 0 moved from its tie-low to its tie-high
# (REVISION METAL 1) on a routed database, by metal alone, in a variant of its
# own. It is never released, make signoff does not run it, and the design's
# sources stay as they are.
#
# METAL_BASE names the results folder of the routed database, which is only
# read. METAL_BASE_REPORTS holds its spare report and METAL_BASE_SYNTH its
# synthesis (netlist and stages), and METAL_RTL_COMMIT is the commit that the
# database was built from. All of them are copied into build/metal_trial
# first, and every later step reads the copies.
METAL_DIR := $(BUILD)/metal_trial
METAL_BASE ?= $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/base
METAL_BASE_REPORTS ?= $(FLOW_WORK)/reports/ihp-sg13g2/$(TOP)/base
METAL_BASE_SYNTH ?= $(BUILD)/synth
METAL_RTL_COMMIT ?= HEAD
METAL_BIT := 0
METAL_REVISION := 1
METAL_VARIANT := metal1
METAL_THREADS := 4

METAL_START := $(METAL_DIR)/start
METAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/$(METAL_VARIANT)
METAL_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/$(TOP)/$(METAL_VARIANT)
METAL_SCRIPTS := $(FLOW_ROOT)/metal
METAL_FLOW_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(METAL_VARIANT) NUM_CORES=$(METAL_THREADS)
METAL_TOOL_TCL := $(FLOW_ROOT)/tools/metal_trial.tcl
METAL_ENV = METAL_SCRIPTS=$(METAL_SCRIPTS) METAL_TOOL_TCL=$(METAL_TOOL_TCL) METAL_BIT=$(METAL_BIT)
METAL_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)_metal_trial

.PHONY: metal-trial metal-start metal-route metal-final metal-checks metal-case

metal-trial: metal-checks

# Copy of the start
metal-start: $(METAL_START)/copied

METAL_BASE_FILES = $(addprefix $(METAL_BASE)/6_final.,odb def v sdc gds) $(METAL_BASE_REPORTS)/spare_cells.txt \
  $(METAL_BASE_SYNTH)/$(TOP).v

$(METAL_START)/inputs: FORCE
	@$(call stamp,$(METAL_BASE_FILES),$(abspath $(METAL_BASE)))

$(METAL_START)/copied: $(METAL_START)/inputs
	rm -rf $(METAL_START)/synth; mkdir -p $(METAL_START)/synth
	cp $(addprefix $(METAL_BASE)/6_final.,odb def v sdc gds) $(METAL_BASE_REPORTS)/spare_cells.txt $(METAL_START)/
	cp -r $(METAL_BASE_SYNTH)/$(TOP).v $(METAL_BASE_SYNTH)/stages $(METAL_START)/synth/
	{ echo "# Copied from $(abspath $(METAL_BASE))"; cd $(METAL_START) && sha256sum 6_final.* spare_cells.txt; } \
	  > $(METAL_START)/digests.txt
	touch $@

# The strap's route in a scratch session, then the start's database with the
# change and that wire alone
metal-route: $(METAL_RESULTS)/6_1_fill.odb

METAL_EDIT_SCRIPTS := $(addprefix metal/,strap_edit.tcl blockage_rule.tcl wire_steps.tcl) tools/metal_trial.tcl

# Scripts, checks and settings count by their contents (flow/flow.mk)
METAL_SUMS := $(METAL_DIR)/sums
$(eval $(call flow_sum_rule,$(METAL_SUMS),route,$(METAL_EDIT_SCRIPTS) metal/strap_route.tcl))
$(eval $(call flow_sum_rule,$(METAL_SUMS),wires,$(METAL_EDIT_SCRIPTS) metal/strap_wires.tcl))
$(eval $(call flow_sum_rule,$(METAL_SUMS),eco_wires,scripts/eco_wires.py))
$(eval $(call flow_sum_rule,$(METAL_SUMS),mask_diff,scripts/mask_diff.py))
$(eval $(call flow_sum_rule,$(METAL_SUMS),floorplan,flow/config.mk scripts/check_floorplan.py))
$(eval $(call flow_sum_rule,$(METAL_SUMS),blockages,metal/blockage_rule.tcl metal/blockage_check.tcl))
$(eval $(call flow_sum_rule,$(METAL_SUMS),signoff,signoff/$(TOP)_metal_trial.toml))

$(METAL_DIR)/wires.tcl $(METAL_DIR)/changes.txt &: $(METAL_START)/copied $(METAL_SUMS)/route.sum
	mkdir -p $(METAL_RESULTS) $(METAL_REPORTS)
	$(METAL_ENV) METAL_DB_IN=$(abspath $(METAL_START)/6_final.odb) METAL_WIRES=$(abspath $(METAL_DIR)/wires.tcl) \
	  METAL_CHANGES=$(abspath $(METAL_DIR)/changes.txt) \
	  $(METAL_FLOW_MAKE) run RUN_SCRIPT=$(METAL_SCRIPTS)/strap_route.tcl RUN_LOG_NAME_STEM=6_0_strap_route

$(METAL_RESULTS)/6_1_fill.odb: $(METAL_DIR)/wires.tcl $(METAL_SUMS)/wires.sum
	cp $(METAL_START)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	$(METAL_ENV) METAL_DB_IN=$(abspath $(METAL_START)/6_final.odb) METAL_DB_OUT=$@ \
	  METAL_WIRES=$(abspath $(METAL_DIR)/wires.tcl) \
	  $(METAL_FLOW_MAKE) run RUN_SCRIPT=$(METAL_SCRIPTS)/strap_wires.tcl RUN_LOG_NAME_STEM=6_0_strap_wires

# Final database, DEF, netlist and parasitics by the flow's own final step,
# which writes the DEF without the blockages, and the GDS with the kit's
# layouts merged in
METAL_FINAL = $(addprefix $(METAL_RESULTS)/6_final.,odb def v spef)

metal-final: $(METAL_RESULTS)/6_final.gds

$(METAL_FINAL) &: $(METAL_RESULTS)/6_1_fill.odb
	$(METAL_FLOW_MAKE) do-6_report
	cp $(METAL_START)/6_final.sdc $(METAL_RESULTS)/6_final.sdc

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.def
	$(METAL_FLOW_MAKE) do-gds

# Checks, one at a time. Each stops the stage where it fails, and a report
# is kept only if its check passed.
.NOTPARALLEL: metal-checks
metal-checks: $(addprefix $(METAL_DIR)/,wires.txt masks.txt floorplan.log blockages.passed equiv.passed \
  signoff.passed)

# Every net but the strap's keeps its connections and wiring word for word,
# and the cells, pins and supply wiring are the start's
$(METAL_DIR)/wires.txt: $(METAL_RESULTS)/6_final.def $(METAL_DIR)/changes.txt $(METAL_SUMS)/eco_wires.sum
	$(PYTHON) scripts/eco_wires.py $(METAL_START)/6_final.def $< $(METAL_DIR)/changes.txt $@.new
	mv $@.new $@

# Which GDS layers differ; any layer below Metal1 fails
$(METAL_DIR)/masks.txt: $(METAL_RESULTS)/6_final.gds $(METAL_SUMS)/mask_diff.sum
	$(PYTHON) scripts/mask_diff.py $(METAL_START)/6_final.gds $< --threads $(METAL_THREADS) --out $@.new
	mv $@.new $@

# The revision pairs of the routed DEF hold the trial's revision, and no
# other net covers a tie output. The start is checked first, at its own
# revision. A miss of the start's own (2.0's utilization) cannot be mended by
# metal, so it is carried over and listed, and any other miss fails.
METAL_START_REVISION := 0

$(METAL_DIR)/floorplan_start.log: $(METAL_START)/copied $(METAL_SUMS)/floorplan.sum
	status=0; $(PYTHON) scripts/check_floorplan.py --def $(METAL_START)/6_final.def --config flow/config.mk \
	  --spares $(METAL_START)/spare_cells.txt --revision $(METAL_START_REVISION) > $@.new || status=$$?; \
	[ $$status -le 1 ] || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

$(METAL_DIR)/floorplan.log: $(METAL_RESULTS)/6_final.def $(METAL_DIR)/floorplan_start.log $(METAL_SUMS)/floorplan.sum
	$(PYTHON) scripts/check_floorplan.py --def $< --config flow/config.mk --spares $(METAL_START)/spare_cells.txt \
	  --revision $(METAL_REVISION) --start-log $(METAL_DIR)/floorplan_start.log > $@.new || { tail -n 20 $@.new; exit 1; }
	grep -E '^(CARRIED|FAIL) |carried over' $@.new || true
	mv $@.new $@

# The final database keeps every pair's blockages for its straps, for a later
# change
$(METAL_DIR)/blockages.passed: $(METAL_RESULTS)/6_final.odb $(METAL_SUMS)/blockages.sum
	rm -f $@
	METAL_SCRIPTS=$(METAL_SCRIPTS) METAL_DB=$< \
	  $(METAL_FLOW_MAKE) run RUN_SCRIPT=$(METAL_SCRIPTS)/blockage_check.tcl RUN_LOG_NAME_STEM=6_strap_blockages
	touch $@

# The routed netlist proved equal to the start's RTL with METAL_STRAPS 8'h01,
# a patch applied to a copy
METAL_SOURCE := $(METAL_DIR)/source

$(METAL_SOURCE)/inputs: FORCE
	@$(call stamp,metal/rtl.patch,$(shell git rev-parse $(METAL_RTL_COMMIT)))

$(METAL_SOURCE)/applied: $(METAL_SOURCE)/inputs
	rm -rf $(METAL_SOURCE)/rtl
	git archive $(METAL_RTL_COMMIT) rtl | tar -x -C $(METAL_SOURCE)
	patch -p1 --no-backup-if-mismatch -d $(METAL_SOURCE) < metal/rtl.patch
	touch $@

$(METAL_DIR)/equiv.passed: $(METAL_SOURCE)/applied $(METAL_RESULTS)/6_final.v
	rm -f $@
	$(MAKE) --no-print-directory equiv NETLIST=$(METAL_RESULTS)/6_final.v RTL="$$(echo $(METAL_SOURCE)/rtl/*.sv)" \
	  SYNTH_NETLIST=$(METAL_START)/synth/$(TOP).v EQUIV_HINTS=$(METAL_START)/synth/stages EQUIV_DIR=$(METAL_DIR)/equiv
	touch $@

# Sign-off's frozen check against the start, with DRC and LVS of the GDS. A
# partial run exits 0 unless a check fails, and each of the three must be
# seen to pass.
$(METAL_DIR)/signoff.passed: $(METAL_RESULTS)/6_final.gds $(METAL_RESULTS)/6_final.def $(METAL_SUMS)/signoff.sum
	rm -f $@
	signoff run signoff/$(TOP)_metal_trial.toml -j $(METAL_THREADS) --only frozen,drc,lvs -v \
	  --out $(METAL_SIGNOFF_OUT) > $(METAL_DIR)/signoff.log 2>&1 || { tail -n 40 $(METAL_DIR)/signoff.log; exit 1; }
	for check in frozen drc lvs; do grep -q "^PASS  $$check " $(METAL_DIR)/signoff.log; done
	grep -E '^(PASS|FAIL|ERROR)  |^figures:|^SIGNOFF' $(METAL_DIR)/signoff.log
	touch $@

# The edit and the blockage rule on a small DEF of the eight pairs, for the
# tests in tests/metal_trial: METAL_CASE names the DEF, and METAL_CASE_EDIT=1
# moves the strap
METAL_CASE ?=
METAL_CASE_EDIT ?= 0

metal-case:
	$(METAL_ENV) METAL_CASE=$(abspath $(METAL_CASE)) METAL_CASE_EDIT=$(METAL_CASE_EDIT) \
	  $(FLOW_MAKE) run FLOW_VARIANT=metal_case NUM_CORES=1 RUN_SCRIPT=$(FLOW_ROOT)/tests/metal_trial/edit_case.tcl \
	  RUN_LOG_NAME_STEM=$(basename $(notdir $(METAL_CASE)))_$(METAL_CASE_EDIT)
