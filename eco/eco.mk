# Release 1.4: WEIGHT_HOLD as a metal-only change on release 1.3's routed
# database. The 1.3 RTL, testbench and layout scripts stay as they are; the
# patches here are applied to a copy, which is synthesized for the equivalence
# proof and simulated with the changed testbench.
ECO_DIR := $(BUILD)/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(wildcard eco/rtl.patch eco/testbench.patch)
ECO_RTL = $(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv))

.PHONY: eco-source eco-synth eco-bench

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

# Synthesis of the patched RTL, the reference for the equivalence proofs
eco-synth: $(ECO_DIR)/synth/$(TOP).v

ifneq ($(SYNTH_DIR),$(ECO_DIR)/synth)
$(ECO_DIR)/synth/$(TOP).v: $(ECO_SOURCE)/applied FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth RTL="$(ECO_RTL)"
endif

# The changed testbench on the patched RTL
eco-bench: $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_DIR)/bench RTL="$(ECO_RTL)" \
	  BENCH_FILES="$(sort $(wildcard $(ECO_SOURCE)/tb/*.sv))" BENCH_RUNS=$(ECO_SOURCE)/tb/runs.txt
