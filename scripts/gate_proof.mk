# Clock gates of release 2.1 against release 2.0, unit by unit
include tools/gate_proof.mk

.PHONY: gate-proof

# Each unit's netlist is proved equal, from reset and with scan_en low, to
# release 2.0's RTL of the unit and to its own. The two proofs together make
# the new RTL equal to the old one at every output. The SRAM macro is a box
# of the library, compared at its pins.
GATE_PROOF_DIR := $(BUILD)/gate_proof
GATE_PROOF_RTL := rtl
GATE_PROOF_RELEASE := e2486d4
GATE_PROOF_UNITS := tracking_pipeline sram_2p_256x32
GATE_PROOF_FILES_tracking_pipeline := tracking_pipeline.sv clock_gate.sv sincos_table.sv sine_rom.sv complex_mixer.sv
GATE_PROOF_FILES_sram_2p_256x32 := sram_2p_256x32.sv clock_gate.sv

gate-proof: $(foreach unit,$(GATE_PROOF_UNITS),$(GATE_PROOF_DIR)/$(unit)/passed)

.PRECIOUS: $(GATE_PROOF_DIR)/%/inputs

$(GATE_PROOF_DIR)/%/inputs: FORCE
	@$(call stamp,$(addprefix $(GATE_PROOF_RTL)/,$(GATE_PROOF_FILES_$*)) scripts/gate_proof.mk $(GATE_PROOF_TOOL_FILES),$(GATE_PROOF_VERSION) $(GATE_PROOF_RELEASE))

# Release 2.0's pipeline had no scan_en port. Its reference gets one that
# nothing reads, so that the ports of both designs pair up.
$(GATE_PROOF_DIR)/%/passed: $(GATE_PROOF_DIR)/%/inputs
	rm -f $@; rm -rf $(@D)/release_rtl; mkdir -p $(@D)/release_rtl
	for file in $(GATE_PROOF_FILES_$*); do git show $(GATE_PROOF_RELEASE):rtl/$$file > $(@D)/release_rtl/$$file; done
	grep -q '^ *input  *logic  *scan_en,' $(@D)/release_rtl/$*.sv \
	  || sed -i '/^ *input  *logic  *rst_n,$$/a\  input  logic scan_en,' $(@D)/release_rtl/$*.sv
	grep -q '^ *input  *logic  *scan_en,' $(@D)/release_rtl/$*.sv
	$(call GATE_PROOF_SYNTH,$(@D)/net,$*,$(addprefix $(GATE_PROOF_RTL)/,$(GATE_PROOF_FILES_$*)))
	$(call GATE_PROOF_CHECK,$(@D)/release,$*,$(addprefix $(@D)/release_rtl/,$(GATE_PROOF_FILES_$*)),$(@D)/net)
	$(call GATE_PROOF_CHECK,$(@D)/own,$*,$(addprefix $(GATE_PROOF_RTL)/,$(GATE_PROOF_FILES_$*)),$(@D)/net)
	grep -qx equal $(@D)/release/result.txt && grep -qx equal $(@D)/own/result.txt
	touch $@

# Gate openings and field changes in the testbench's runs and the tracking
# unit bench's sets, from builds of both with counters bound into every
# gated unit
.PHONY: gate-activity

GATE_ACTIVITY_DIR := $(BUILD)/gate_activity
GATE_ACTIVITY_MONITOR := tests/gate_proof/gate_activity.sv
GATE_ACTIVITY_SETS := workload tags hold readmit
TRACKING_UNIT_FILES := tests/unit/tracking/tracking_tb.sv tests/unit/tracking/tracking_cluster.sv \
	$(addprefix rtl/,sample_input.sv context_file.sv tracking_pipeline.sv sincos_table.sv sine_rom.sv \
	complex_mixer.sv loop_engine.sv snr_estimator.sv clock_gate.sv) tb/models/sg13g2_slgcp_1.v

gate-activity: BENCH_DIR = $(GATE_ACTIVITY_DIR)/bench
gate-activity:
	rm -rf $(GATE_ACTIVITY_DIR); mkdir -p $(GATE_ACTIVITY_DIR)/bench $(GATE_ACTIVITY_DIR)/runs
	$(BENCH_BUILD_COMMAND) $(BENCH_INPUTS) $(GATE_ACTIVITY_MONITOR) > $(GATE_ACTIVITY_DIR)/bench/build.log 2>&1 \
	  || { tail -n 20 $(GATE_ACTIVITY_DIR)/bench/build.log; exit 1; }
	verilator --binary --timing -j $(THREADS) --top-module tracking_tb -Mdir $(GATE_ACTIVITY_DIR)/tracking \
	  -o tracking_tb $(TRACKING_UNIT_FILES) $(GATE_ACTIVITY_MONITOR) > $(GATE_ACTIVITY_DIR)/tracking.log 2>&1 \
	  || { tail -n 20 $(GATE_ACTIVITY_DIR)/tracking.log; exit 1; }
	$(PYTHON) scripts/gate_activity.py --bench $(GATE_ACTIVITY_DIR)/bench/obj/bench --runs $(BENCH_RUNS) \
	  --period $(BENCH_PERIOD_NS) --unit $(GATE_ACTIVITY_DIR)/tracking/tracking_tb \
	  --check tests/unit/tracking/check.py --cases tests/cases --sets $(GATE_ACTIVITY_SETS) \
	  --out $(GATE_ACTIVITY_DIR)/runs | tee $(GATE_ACTIVITY_DIR)/activity.txt
