# Placed-timing survey at the block's clocks (core_clk 6.25 ns, reg_clk
# 12.5 ns): synthesis into its own folder, three placement draws taken
# through the clock tree and global route, then the path tables. It reads the
# design files, the constraints and the flow settings as they stand.
SURVEY_DIR := $(BUILD)/survey
SURVEY_SYNTH := $(SURVEY_DIR)/synth
SURVEY_DRAWS := 1 2 3
# Variants SURVEY_NAME1 to 3; another name keeps a trial's draws beside the
# survey's own
SURVEY_NAME ?= survey
SURVEY_CLASSES := $(SURVEY_DIR)/$(if $(filter survey,$(SURVEY_NAME)),classes.txt,$(SURVEY_NAME)-classes.txt)
SURVEY_MODES := func capture mbist shift
SURVEY_THREADS := 4
SURVEY_MARGIN_NS := 0.313

# Every call into the flow names the survey's netlist, or the flow would
# synthesize the default one
SURVEY_FLOW_ARGS = FLOW_NETLIST=$(SURVEY_SYNTH)/$(TOP).v FLOW_SDC=$(SURVEY_SYNTH)/$(TOP).sdc \
  FLOW_THREADS=$(SURVEY_THREADS)

.PHONY: survey survey-synth survey-paths $(addprefix survey-draw,$(SURVEY_DRAWS))

survey: $(SURVEY_CLASSES)

survey-synth:
	$(MAKE) synth SYNTH_DIR=$(SURVEY_SYNTH)

# Draw N is the global placer's seed N (seed 1 is the placer's default, as in
# the release builds)
$(addprefix survey-draw,$(SURVEY_DRAWS)): survey-draw%: survey-synth
	$(MAKE) pnr-grt survey-paths FLOW_VARIANT=$(SURVEY_NAME)$* $(SURVEY_FLOW_ARGS) \
	  GLOBAL_PLACEMENT_ARGS="-random_seed $*"

# Paths of one draw in each mode at the slow corner, on global-route parasitics
SURVEY_TABLES = $(foreach mode,$(SURVEY_MODES),$(FLOW_REPORTS)/survey_$(mode).tsv)

survey-paths: $(SURVEY_TABLES)

$(SURVEY_TABLES): $(FLOW_REPORTS)/survey_%.tsv: $(FLOW_RESULTS)/5_1_grt.odb flow/survey/paths.tcl \
  $(wildcard constraints/*.sdc)
	SURVEY_MODE=$* SURVEY_ROOT=$(CURDIR) SURVEY_OUT=$(abspath $(basename $@)) SURVEY_MARGIN_NS=$(SURVEY_MARGIN_NS) \
	  $(FLOW_MAKE) run NUM_CORES=1 CORNERS=slow RUN_SCRIPT=$(abspath flow/survey/paths.tcl) \
	  RUN_LOG_NAME_STEM=survey_$*

# Table of the path classes over all draws
.PHONY: survey-draws
survey-draws: $(addprefix survey-draw,$(SURVEY_DRAWS))

SURVEY_DRAW_REPORTS = $(foreach draw,$(SURVEY_DRAWS),$(FLOW_WORK)/reports/ihp-sg13g2/mikulov_ssc/$(SURVEY_NAME)$(draw))

$(SURVEY_CLASSES): survey-draws flow/survey/classes.py
	mkdir -p $(@D)
	$(PYTHON) flow/survey/classes.py --margin $(SURVEY_MARGIN_NS) --modes $(SURVEY_MODES) --out $@ \
	  $(foreach dir,$(SURVEY_DRAW_REPORTS),--draw $(notdir $(dir))=$(dir))

# The same tables on a routed draw, with the layout and extracted parasitics
# of a sign-off run of it: make survey-extracted FLOW_VARIANT=NAME
# SURVEY_RUN=FOLDER, then the class table of one draw in FOLDER/classes.txt
SURVEY_RUN ?= $(BUILD)/signoff/$(FLOW_VARIANT)
SURVEY_EXTRACTED = $(foreach mode,$(SURVEY_MODES),$(FLOW_REPORTS)/extracted_$(mode).tsv)

.PHONY: survey-extracted
survey-extracted: $(SURVEY_RUN)/classes.txt

# The layout is taken as it stands: its stages are not remade here
$(SURVEY_EXTRACTED): $(FLOW_REPORTS)/extracted_%.tsv: $(SURVEY_RUN)/parasitics/slow_1p08V_125C.spef \
  flow/survey/paths.tcl $(wildcard constraints/*.sdc)
	SURVEY_MODE=$* SURVEY_ROOT=$(CURDIR) SURVEY_OUT=$(abspath $(basename $@)) SURVEY_MARGIN_NS=$(SURVEY_MARGIN_NS) \
	  SURVEY_SPEF=$(abspath $(SURVEY_RUN))/parasitics/slow_1p08V_125C.spef SURVEY_DEF=$(abspath $(SURVEY_RUN))/layout/final.def \
	  $(FLOW_MAKE) run NUM_CORES=1 CORNERS=slow RUN_SCRIPT=$(abspath flow/survey/paths.tcl) \
	  RUN_LOG_NAME_STEM=extracted_$*

$(SURVEY_RUN)/classes.txt: $(SURVEY_EXTRACTED) flow/survey/classes.py
	$(PYTHON) flow/survey/classes.py --margin $(SURVEY_MARGIN_NS) --modes $(SURVEY_MODES) --stem extracted --out $@ \
	  --draw $(FLOW_VARIANT)=$(FLOW_REPORTS)
