# Power breakdown of the last sign-off run: by unit, by group and by activity,
# with the memory BIST run's power beside it. POWER_RUN and POWER_BIST_RUN
# name other run folders (those that 'signoff run CONFIG --only power' fills).
POWER_RUN ?= $(BUILD)/signoff/$(TOP)
POWER_BIST_RUN ?= $(BUILD)/signoff/bist_ir
POWER_DIR := $(BUILD)/power

.PHONY: power-breakdown

power-breakdown:
	mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/power_breakdown.py --run $(POWER_RUN) $(if $(POWER_BIST_RUN),--bist-run $(POWER_BIST_RUN)) \
	  --design design.json \
	  --out $(POWER_DIR)/breakdown.txt
