# Worst path of each class in every mode, setup at the slow corner and hold
# at the fast one, on the final database with the parasitics of a sign-off run
MARGIN_RUN ?= $(SIGNOFF_OUT)
MARGIN_DIR = $(BUILD)/margins
MARGIN_MODES = func shift capture mbist
MARGIN_SPEF_slow = slow_1p08V_125C
MARGIN_SPEF_fast = fast_1p32V_m40C
MARGIN_TABLES = $(foreach mode,$(MARGIN_MODES),$(foreach corner,slow fast,$(MARGIN_DIR)/$(mode)_$(corner).tsv))

.PHONY: margins
margins: $(MARGIN_DIR)/margins.rst

$(MARGIN_DIR)/margins.rst: $(MARGIN_TABLES) scripts/margins.py
	$(PYTHON) scripts/margins.py --out $@ $(MARGIN_TABLES)

$(MARGIN_TABLES): $(MARGIN_DIR)/%.tsv: $(MARGIN_RUN)/report.json $(FLOW_RESULTS)/6_final.odb flow/margins.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(@D)
	MARGIN_ODB=$(abspath $(FLOW_RESULTS))/6_final.odb \
	  MARGIN_SPEF=$(abspath $(MARGIN_RUN))/parasitics/$(MARGIN_SPEF_$(lastword $(subst _, ,$*))).spef \
	  MARGIN_MODE=$(firstword $(subst _, ,$*)) MARGIN_ROOT=$(CURDIR) MARGIN_OUT=$(abspath $(basename $@)) \
	  $(FLOW_MAKE) run NUM_CORES=1 CORNERS=$(lastword $(subst _, ,$*)) RUN_SCRIPT=$(abspath flow/margins.tcl) \
	  RUN_LOG_NAME_STEM=margins_$*
