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
