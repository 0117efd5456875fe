# Placed-timing survey at the block's clocks (core_clk 6.25 ns, reg_clk
# 12.5 ns): synthesis into its own folder, three placement draws taken
# through the clock tree and global route, then the path tables. It reads the
# design files, the constraints and the flow settings as they stand.
SURVEY_DIR := $(BUILD)/survey
SURVEY_SYNTH := $(SURVEY_DIR)/synth
SURVEY_DRAWS := 1 2 3
SURVEY_MODES := func capture mbist shift
SURVEY_THREADS := 4
SURVEY_MARGIN_NS := 0.313

# Every call into the flow names the survey's netlist, or the flow would
# synthesize the default one
SURVEY_FLOW_ARGS = FLOW_NETLIST=$(SURVEY_SYNTH)/$(TOP).v FLOW_SDC=$(SURVEY_SYNTH)/$(TOP).sdc \
  FLOW_THREADS=$(SURVEY_THREADS)

.PHONY: survey survey-synth survey-paths $(addprefix survey-draw,$(SURVEY_DRAWS))

survey: $(SURVEY_DIR)/classes.txt

survey-synth:
	$(MAKE) synth SYNTH_DIR=$(SURVEY_SYNTH)

# Draw N is the global placer's seed N (seed 1 is the placer's default, as in
# the release builds)
$(addprefix survey-draw,$(SURVEY_DRAWS)): survey-draw%: survey-synth
	$(MAKE) pnr-grt survey-paths FLOW_VARIANT=survey$* $(SURVEY_FLOW_ARGS) \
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

SURVEY_DRAW_REPORTS = $(foreach draw,$(SURVEY_DRAWS),$(FLOW_WORK)/reports/ihp-sg13g2/mikulov_ssc/survey$(draw))

$(SURVEY_DIR)/classes.txt: survey-draws flow/survey/classes.py
	mkdir -p $(@D)
	$(PYTHON) flow/survey/classes.py --margin $(SURVEY_MARGIN_NS) --modes $(SURVEY_MODES) --out $@ \
	  $(foreach dir,$(SURVEY_DRAW_REPORTS),--draw $(notdir $(dir))=$(dir))
