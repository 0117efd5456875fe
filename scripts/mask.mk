# Mask list of a metal-only change and the picture of its spare cells
MASK_DIR = $(or $(HANDOFF_DIR),$(BUILD)/handoff)
MASK_WORK := $(BUILD)/mask
MASK_OLD_GDS ?= $(BUILD)/flow/results/ihp-sg13g2/$(TOP)/base/6_final.gds
MASK_NEW_GDS ?= $(BUILD)/flow/results/ihp-sg13g2/$(TOP)/eco/6_final.gds
MASK_LAYER_MAP ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASK_THREADS := 4

.PHONY: mask-list spare-picture

# Layer-by-layer comparison. The list fails, and is not kept, when any layer
# below Metal1 differs; the table is then on the terminal.
mask-list: $(MASK_DIR)/$(TOP)_masks.txt

$(MASK_WORK)/list.inputs: FORCE
	@$(call stamp,$(MASK_OLD_GDS) $(MASK_NEW_GDS) $(MASK_LAYER_MAP) scripts/mask_diff.py,$(MASK_THREADS))

$(MASK_DIR)/$(TOP)_masks.txt: $(MASK_WORK)/list.inputs
	mkdir -p $(@D)
	$(PYTHON) scripts/mask_diff.py $(MASK_OLD_GDS) $(MASK_NEW_GDS) --layer-map $(MASK_LAYER_MAP) \
	  --threads $(MASK_THREADS) --out $@

# Picture of the layout with every spare group, the spares in use and the
# new nets. Either list may be absent. A DEF layout is read with the LEF views.
SPARE_PICTURE_LAYOUT ?= $(MASK_NEW_GDS)
SPARE_PICTURE_DEF ?= $(BUILD)/flow/results/ihp-sg13g2/$(TOP)/eco/6_final.def
SPARE_PICTURE_MAP ?= $(BUILD)/handoff/$(TOP)_spares.txt
SPARE_PICTURE_USED ?= $(BUILD)/eco/eco_used_cells.txt
SPARE_PICTURE_NETS ?= $(BUILD)/eco/eco_nets.txt
SPARE_PICTURE_LEFS ?= $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef) \
  $(KIT)/sg13g2_sram/lef/$(MACRO).lef

spare-picture:
	mkdir -p $(MASK_DIR)
	QT_QPA_PLATFORM=offscreen $(PYTHON) scripts/spare_picture.py --layout $(SPARE_PICTURE_LAYOUT) \
	  --spares $(SPARE_PICTURE_MAP) --out $(MASK_DIR)/$(TOP)_spares.png \
	  $(if $(SPARE_PICTURE_TITLE),--title "$(SPARE_PICTURE_TITLE)") \
	  $(if $(filter %.def,$(SPARE_PICTURE_LAYOUT)),$(addprefix --lef ,$(SPARE_PICTURE_LEFS))) \
	  $(if $(wildcard $(SPARE_PICTURE_USED)),--used $(SPARE_PICTURE_USED)) \
	  $(if $(wildcard $(SPARE_PICTURE_NETS)),--nets $(SPARE_PICTURE_NETS) --def $(SPARE_PICTURE_DEF))
