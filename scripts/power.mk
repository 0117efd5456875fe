# Power breakdown of the last sign-off run: by unit, by group and by activity,
# then by cause (clock network parts, registers free-running and gated, macros
# by pin, repair and hold cells, logic by unit, SRAM reads), with the memory
# BIST run's power beside it. POWER_RUN and POWER_BIST_RUN name other run
# folders (those that 'signoff run CONFIG --only power' fills).
# POWER_EARLIER_RUN and POWER_EARLIER_DESIGN add an earlier release's run,
# scaled by the ratio of the core clock periods.
POWER_RUN ?= $(BUILD)/signoff/$(TOP)
POWER_BIST_RUN ?= $(BUILD)/signoff/bist_ir
POWER_EARLIER_RUN ?=
POWER_EARLIER_DESIGN ?=
POWER_DIR := $(BUILD)/power

.PHONY: power-breakdown

power-breakdown:
	mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/power_breakdown.py --run $(POWER_RUN) $(if $(POWER_BIST_RUN),--bist-run $(POWER_BIST_RUN)) \
	  --design design.json --causes --candidates $(POWER_DIR)/candidates.txt \
	  $(if $(POWER_EARLIER_RUN),--earlier-run $(POWER_EARLIER_RUN) --earlier-design $(POWER_EARLIER_DESIGN)) \
	  --out $(POWER_DIR)/breakdown.txt
