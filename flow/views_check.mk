# Hand-off timing models against the flat timing of the routed layout. Each
# corner is timed twice, the layout in one session and its model in a wrapper
# in another, under the same constraints. A side is redone only when the
# content of its inputs changes, so the layout and its views are read here,
# never remade.
COMPARE_DIR = $(FLOW_WORK)/compare/$(FLOW_VARIANT)
COMPARE_TABLE = $(HANDOFF_DIR)/mikulov_ssc_model_vs_flat.txt
COMPARE_SCRIPT = $(FLOW_DIR)/views_compare.tcl
COMPARE_TOOL = $(FLOW_ROOT)/scripts/model_flat.py
COMPARE_WRAPPER = $(COMPARE_DIR)/mikulov_ssc_model.v
COMPARE_THREADS := 4
COMPARE_FIGURES = $(foreach corner,$(FLOW_CORNERS),$(COMPARE_DIR)/flat_$(corner).txt $(COMPARE_DIR)/model_$(corner).txt)

.PHONY: handoff-compare
handoff-compare: $(COMPARE_TABLE)

.SECONDARY: $(foreach corner,$(FLOW_CORNERS),$(COMPARE_DIR)/flat_$(corner).inputs $(COMPARE_DIR)/model_$(corner).inputs)

# Wrapper with the ports of the routed netlist
$(COMPARE_DIR)/wrapper.inputs: FORCE
	@$(call stamp,$(FLOW_RESULTS)/6_final.v $(COMPARE_TOOL),)

$(COMPARE_WRAPPER): $(COMPARE_DIR)/wrapper.inputs
	$(PYTHON) $(COMPARE_TOOL) wrapper --netlist $(FLOW_RESULTS)/6_final.v --top mikulov_ssc --out $@

# Flat side: the final database with the corner's parasitics
$(COMPARE_DIR)/flat_%.inputs: FORCE
	@$(call stamp,$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final_$*.spef $(COMPARE_SCRIPT),)

$(COMPARE_DIR)/flat_%.txt: $(COMPARE_DIR)/flat_%.inputs
	rm -f $@
	COMPARE_SIDE=flat COMPARE_OUT=$@ $(FLOW_MAKE) run CORNERS=$* NUM_CORES=$(COMPARE_THREADS) \
	  RUN_SCRIPT=$(COMPARE_SCRIPT) RUN_LOG_NAME_STEM=7_compare_flat_$*

# Model side: the corner's Liberty model in the wrapper
$(COMPARE_DIR)/model_%.inputs: FORCE
	@$(call stamp,$(HANDOFF)_$*.lib $(COMPARE_SCRIPT),)

$(COMPARE_DIR)/model_%.txt: $(COMPARE_DIR)/model_%.inputs $(COMPARE_WRAPPER)
	rm -f $@
	COMPARE_SIDE=model COMPARE_OUT=$@ COMPARE_LIBERTY=$(HANDOFF)_$*.lib COMPARE_WRAPPER=$(COMPARE_WRAPPER) \
	  COMPARE_WRAPPER_TOP=mikulov_ssc_model $(FLOW_MAKE) run CORNERS=$* NUM_CORES=$(COMPARE_THREADS) \
	  RUN_SCRIPT=$(COMPARE_SCRIPT) RUN_LOG_NAME_STEM=7_compare_model_$*

$(COMPARE_TABLE): $(COMPARE_FIGURES) $(COMPARE_TOOL)
	$(PYTHON) $(COMPARE_TOOL) table \
	  $(foreach corner,$(FLOW_CORNERS),--corner $(corner) $(COMPARE_DIR)/flat_$(corner).txt $(COMPARE_DIR)/model_$(corner).txt) \
	  --out $@
