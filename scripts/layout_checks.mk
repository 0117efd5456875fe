# Own checks of the final layout: current density of the supply grid at the
# functional and the memory BIST workloads, clock figures and trunk, and the
# floorplan, scan chains and spare groups
LAYOUT_DIR := $(BUILD)/layout_checks
LAYOUT_DEF = $(FLOW_RESULTS)/6_final.def
LAYOUT_MACRO_CLOCK_PINS := 40

# config.mk sets no TECH_LEF, so the flow takes the platform's
LAYOUT_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: layout-checks bist-ir

layout-checks: $(LAYOUT_DIR)/em_func.passed $(LAYOUT_DIR)/clock.passed $(LAYOUT_DIR)/floorplan.passed
bist-ir: $(LAYOUT_DIR)/em_bist.passed

# Supply wires and vias of the final database, read in the router
$(LAYOUT_DIR)/shapes.inputs: FORCE
	@$(call stamp,$(FLOW_RESULTS)/6_final.odb scripts/grid_shapes.tcl,)

$(LAYOUT_DIR)/grid_shapes.txt: $(LAYOUT_DIR)/shapes.inputs
	GRID_DB=$(abspath $(FLOW_RESULTS)/6_final.odb) GRID_SHAPES=$(abspath $@) \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(abspath scripts/grid_shapes.tcl) RUN_LOG_NAME_STEM=6_grid_shapes

# Power and static drop of the final layout at each workload, from the
# sign-off command's power and ir checks. The stamps stay outside the run
# folders, which every run empties.
LAYOUT_IR_CONFIG_func := signoff/mikulov_ssc.toml
LAYOUT_IR_CONFIG_bist := signoff/mikulov_ssc_bist.toml
LAYOUT_IR_CHECKS_func := power,ir
# The BIST run's power goal is judged with the figures that the locked goals
# also read (throughput and die area)
LAYOUT_IR_CHECKS_bist := power,ir,bench,placement,goals
LAYOUT_IR_INPUTS = $(LAYOUT_DEF) $(FLOW_RESULTS)/6_final.v design.json $(RTL) $(BENCH_FILES) \
  signoff/mikulov_ssc.toml signoff/mikulov_ssc_block.toml signoff/mikulov_ssc_modes.toml signoff/mikulov_ssc.limits.toml \
  $(sort $(wildcard constraints/*.sdc))

$(LAYOUT_DIR)/ir_%.inputs: FORCE
	@$(call stamp,$(LAYOUT_IR_INPUTS) $(LAYOUT_IR_CONFIG_$*),$(LAYOUT_IR_CHECKS_$*))

.SECONDARY: $(foreach workload,func bist,$(LAYOUT_DIR)/ir_$(workload).inputs $(BUILD)/signoff/$(workload)_ir/report.json)

$(BUILD)/signoff/%_ir/report.json: $(LAYOUT_DIR)/ir_%.inputs
	signoff run $(LAYOUT_IR_CONFIG_$*) -j $(THREADS) --only $(LAYOUT_IR_CHECKS_$*) --out $(@D)

# Current density against the technology LEF
$(LAYOUT_DIR)/em.inputs: FORCE
	@$(call stamp,$(LAYOUT_TECH_LEF) scripts/emcheck.py scripts/grid_shapes.py scripts/tech_lef.py,)

$(LAYOUT_DIR)/em_%.passed: $(LAYOUT_DIR)/grid_shapes.txt $(BUILD)/signoff/%_ir/report.json $(LAYOUT_DIR)/em.inputs
	rm -f $@
	$(PYTHON) scripts/emcheck.py --lef $(LAYOUT_TECH_LEF) --shapes $< --run $(BUILD)/signoff/$*_ir \
	  | tee $(LAYOUT_DIR)/em_$*.log
	touch $@

# Clock figures at the slow corner and the trunk's width and spacing. The
# skew with derates is held to the requirement's 0.6 ns, as the skew without
# them. The reg_clk spare flops must arrive within the hold uncertainty of
# that clock's registers (doc/specification.rst, Spare cells). A figure over
# its bound is open rather than failed while signoff/pending holds its row
# (clockcheck.ITEM), and a row with no failure under it fails the check.
LAYOUT_MAX_DERATED_SKEW_NS := 0.6
LAYOUT_SPARE_WINDOWS := reg_clk=0.05
$(LAYOUT_DIR)/clock.inputs: FORCE
	@$(call stamp,$(FLOW_REPORTS)/6_final_timing_slow.rpt $(LAYOUT_DEF) $(LAYOUT_TECH_LEF) \
	  scripts/clockcheck.py scripts/def_routing.py scripts/tech_lef.py signoff/pending,$(LAYOUT_MACRO_CLOCK_PINS) $(LAYOUT_MAX_DERATED_SKEW_NS) $(LAYOUT_SPARE_WINDOWS))

$(LAYOUT_DIR)/clock.passed: $(LAYOUT_DIR)/clock.inputs
	rm -f $@
	$(PYTHON) scripts/clockcheck.py --report $(FLOW_REPORTS)/6_final_timing_slow.rpt --def $(LAYOUT_DEF) \
	  --lef $(LAYOUT_TECH_LEF) --macro-pins $(LAYOUT_MACRO_CLOCK_PINS) \
	  --max-derated-skew $(LAYOUT_MAX_DERATED_SKEW_NS) $(addprefix --spare-window ,$(LAYOUT_SPARE_WINDOWS)) \
	  --pending signoff/pending | tee $(LAYOUT_DIR)/clock.log
	touch $@

# Utilization, outline, pins, keep-outs, scan chains and spare groups, the
# spares against those that the placement inserted. After a metal change,
# LAYOUT_REVISION gives the metal revision that the revision cells must hold
# and LAYOUT_USED_SPARES the change list, whose spares need not be tied.
LAYOUT_SPARES = $(FLOW_REPORTS)/spare_cells.txt
LAYOUT_REVISION ?= 0
LAYOUT_USED_SPARES ?=
LAYOUT_FLOORPLAN_INPUTS = $(LAYOUT_DEF) $(LAYOUT_SPARES) $(LAYOUT_USED_SPARES) flow/config.mk scripts/check_floorplan.py
$(LAYOUT_DIR)/floorplan.inputs: FORCE
	@$(call stamp,$(LAYOUT_FLOORPLAN_INPUTS),$(LAYOUT_REVISION) $(LAYOUT_USED_SPARES))

$(LAYOUT_DIR)/floorplan.passed: $(LAYOUT_DIR)/floorplan.inputs
	rm -f $@
	$(PYTHON) scripts/check_floorplan.py --def $(LAYOUT_DEF) --config flow/config.mk --spares $(LAYOUT_SPARES) \
	  --revision $(LAYOUT_REVISION) $(if $(LAYOUT_USED_SPARES),--used $(LAYOUT_USED_SPARES)) \
	  | tee $(LAYOUT_DIR)/floorplan.log
	touch $@

# Supply report of the hand-off: drop and current density of both workloads
# against their limits, from the runs and logs above
$(HANDOFF)_power.txt: $(foreach workload,func bist,$(LAYOUT_DIR)/em_$(workload).passed \
  $(BUILD)/signoff/$(workload)_ir/report.json) scripts/power_report.py scripts/emcheck.py signoff/mikulov_ssc.limits.toml
	mkdir -p $(@D)
	$(PYTHON) scripts/power_report.py --limits signoff/mikulov_ssc.limits.toml \
	  --func $(BUILD)/signoff/func_ir/report.json $(LAYOUT_DIR)/em_func.log \
	  --bist $(BUILD)/signoff/bist_ir/report.json $(LAYOUT_DIR)/em_bist.log --out $@

# Abstract and pin order against those of an earlier release, whose hand-off
# folder VIEWS_EARLIER names (release 1.5: build/handoff of a clean build of
# commit 655ae9a). The pin order, outline and pin shapes must be equal.
# Obstruction and antenna changes are listed and fail nothing.
.PHONY: compare-views
compare-views: $(HANDOFF).lef $(HANDOFF)_pins.txt
	$(if $(VIEWS_EARLIER),,$(error VIEWS_EARLIER names no folder))
	$(PYTHON) scripts/compare_views.py --lef $(VIEWS_EARLIER)/mikulov_ssc.lef $(HANDOFF).lef \
	  --pins $(VIEWS_EARLIER)/mikulov_ssc_pins.txt $(HANDOFF)_pins.txt
