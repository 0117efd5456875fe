# Release 1.4: WEIGHT_HOLD as a metal-only change on release 1.3's routed
# database. The 1.3 RTL, testbench and layout scripts stay as they are; the
# patches here are applied to a copy, which is synthesized for the equivalence
# proof and simulated with the changed testbench.
ECO_DIR := build/eco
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

# The netlist change on 1.3's routed database, before routing. Its start is
# checked against the digest of the routed DEF that release 1.3 signed off
# (run 024), and the stage stops on a difference.
ECO_VARIANT := eco
ECO_FLOW_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT)
BASE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mikulov_ssc/base
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mikulov_ssc/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/mikulov_ssc/$(ECO_VARIANT)
ECO_START_DIGEST := fd3ee41763e56d966449316fca74d3b30715ba4d6e75a87d9d7a441cae3f5f47
ECO_NETLIST := $(ECO_DIR)/netlist/$(TOP).v

.PHONY: eco-start eco-netlist eco-netlist-equiv

eco-start: $(ECO_DIR)/start.checked

$(ECO_DIR)/start.checked: $(BASE_RESULTS)/6_final.def $(BASE_RESULTS)/6_final.odb
	mkdir -p $(@D)
	digest=$$(sha256sum < $< | cut -d' ' -f1); \
	if [ "$$digest" != "$(ECO_START_DIGEST)" ]; then \
	  echo "ECO start: $< has digest $$digest, not release 1.3's $(ECO_START_DIGEST)"; exit 1; fi
	echo "$(ECO_START_DIGEST)  $<" > $@

eco-netlist: $(ECO_NETLIST)

$(ECO_NETLIST) $(ECO_RESULTS)/6_0_edits.odb $(ECO_DIR)/changes.txt &: $(ECO_DIR)/start.checked \
  eco/weight_hold_netlist.tcl eco/weight_hold_edits.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(dir $(ECO_NETLIST)) $(ECO_DIR)
	ECO_DB_IN=$(BASE_RESULTS)/6_final.odb ECO_DB_OUT=$(ECO_RESULTS)/6_0_edits.odb ECO_DIR=$(FLOW_ROOT)/eco \
	  ECO_NETLIST=$(abspath $(ECO_NETLIST)) ECO_CHANGES=$(abspath $(ECO_DIR)/changes.txt) \
	  $(ECO_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/eco/weight_hold_netlist.tcl RUN_LOG_NAME_STEM=6_0_edits

# The change proved equal to the patched RTL before it is routed, in two
# steps: the resynthesis of the patched RTL against that RTL, and the changed
# netlist against the resynthesis. The prover finds no pairing of registers
# when it takes the changed netlist against the RTL directly (run 026).
.PHONY: eco-synth-equiv
ECO_EQUIV_VARIABLES = RTL="$(ECO_RTL)" SYNTH_NETLIST=$(ECO_DIR)/synth/$(TOP).v EQUIV_HINTS=$(ECO_DIR)/synth/stages

eco-synth-equiv: eco-synth
	$(MAKE) --no-print-directory equiv NETLIST=$(ECO_DIR)/synth/$(TOP).v $(ECO_EQUIV_VARIABLES)

eco-netlist-equiv: $(ECO_NETLIST) eco-synth-equiv
	$(MAKE) --no-print-directory equiv NETLIST=$(ECO_NETLIST) $(ECO_EQUIV_VARIABLES) \
	  EQUIV_GOLDEN=$(ECO_DIR)/synth/$(TOP).v EQUIV_RENAMES=eco/registers.txt

# The route, in a scratch session where every net that the change leaves
# alone is frozen; only the changed nets' wires come out of it
BASE_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/mikulov_ssc/base
BASE_SETTINGS = $(FLOW_WORK)/settings/base
ECO_SCRIPTS := eco/weight_hold_edits.tcl eco/wire_steps.tcl
ECO_WIRES := $(ECO_DIR)/wires.tcl

.PHONY: eco eco-route eco-final eco-paths eco-wires eco-handoff eco-checks

eco: eco-bench eco-final eco-wires

eco-route: $(ECO_WIRES)

$(ECO_WIRES): $(ECO_DIR)/start.checked $(ECO_SCRIPTS) eco/weight_hold_route.tcl $(FLOW_DIR)/route_setup.tcl \
  $(BASE_SETTINGS)/route.mk
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	ECO_DB_IN=$(BASE_RESULTS)/6_final.odb ECO_WIRES=$(abspath $@) ECO_DIR=$(FLOW_ROOT)/eco \
	  $(ECO_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/eco/weight_hold_route.tcl RUN_LOG_NAME_STEM=6_0_route

# 1.3's database with the change and those wires, checked for violations
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_WIRES) eco/weight_hold_wires.tcl
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	ECO_DB_IN=$(BASE_RESULTS)/6_final.odb ECO_DB_OUT=$@ ECO_WIRES=$(abspath $(ECO_WIRES)) ECO_DIR=$(FLOW_ROOT)/eco \
	  $(ECO_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/eco/weight_hold_wires.tcl RUN_LOG_NAME_STEM=6_0_wires

ECO_FINAL = $(addprefix $(ECO_RESULTS)/6_final.,odb def v sdc spef)
ECO_CORNER_SPEF = $(foreach corner,$(FLOW_CORNERS),$(ECO_RESULTS)/6_final_$(corner).spef)

eco-final: $(ECO_RESULTS)/6_final.gds $(ECO_CORNER_SPEF) $(ECO_REPORTS)/6_final_timing_slow.rpt eco-paths \
  $(ECO_REPORTS)/6_final_timing_fast.rpt $(ECO_REPORTS)/layout.png

$(ECO_FINAL) &: $(ECO_RESULTS)/6_1_fill.odb $(BASE_SETTINGS)/final.mk
	$(ECO_FLOW_MAKE) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW_MAKE) do-gds

$(ECO_CORNER_SPEF) &: $(ECO_RESULTS)/6_final.spef $(FLOW_DIR)/final_spef.tcl
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/final_spef.tcl RUN_LOG_NAME_STEM=6_spef

$(ECO_REPORTS)/6_final_timing_%.rpt: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final_%.spef $(FLOW_TIMING_SCRIPTS)
	$(call flow_timing,6_final,$(ECO_RESULTS)/6_final_$*.spef,$*) FLOW_VARIANT=$(ECO_VARIANT)

$(ECO_REPORTS)/layout.png: $(ECO_RESULTS)/6_final.def $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=900 \
	  $(ECO_FLOW_MAKE) run OPENROAD_EXE=$(FLOW_PICTURE_EXE) NUM_CORES=2 RUN_SCRIPT=$(FLOW_DIR)/picture.tcl \
	  RUN_LOG_NAME_STEM=6_picture
	convert $@ -colors 64 $@

# Every net but the change's keeps its wiring word for word, and the cells,
# pins and supply wiring are 1.3's
eco-wires: $(ECO_REPORTS)/eco_wires.txt

$(ECO_REPORTS)/eco_wires.txt: $(BASE_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def $(ECO_DIR)/changes.txt \
  scripts/eco_wires.py
	$(PYTHON) scripts/eco_wires.py $(BASE_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def $(ECO_DIR)/changes.txt $@.new
	mv $@.new $@

# Hand-off views of release 1.4 beside those of 1.3 (build/handoff), and the
# project's own checks of the ECO: each runs as for 1.3, on the ECO's layout
# and the patched RTL, in folders of its own. Scan chains and the spare
# insertion report are 1.3's, since the change keeps both.
ECO_SIGNOFF_OUT := build/signoff/$(TOP)_eco
ECO_HANDOFF_DIR := $(FLOW_ROOT)/build/handoff/1.4
ECO_CHECK_VARIABLES = FLOW_VARIANT=$(ECO_VARIANT) BUILD=$(ECO_DIR)/checks RTL="$(ECO_RTL)" \
  BENCH_FILES="$(sort $(wildcard $(ECO_SOURCE)/tb/*.sv))" NETLIST=$(ECO_RESULTS)/6_final.v \
  SYNTH_NETLIST=$(ECO_DIR)/synth/$(TOP).v EQUIV_HINTS=$(ECO_DIR)/synth/stages EQUIV_RENAMES=eco/registers.txt \
  EQUIV_GOLDEN=$(ECO_DIR)/synth/$(TOP).v MARGIN_RUN=$(ECO_SIGNOFF_OUT) \
  SCANSHIFT_REPORT=$(BASE_REPORTS)/scan_chains.txt LAYOUT_SPARES=$(BASE_REPORTS)/spare_cells.txt \
  LAYOUT_REVISION=1 LAYOUT_USED_SPARES=$(ECO_DIR)/changes.txt HANDOFF_USED_SPARES=$(ECO_DIR)/changes.txt \
  LAYOUT_IR_CONFIG_func=signoff/$(TOP)_eco.toml LAYOUT_IR_CONFIG_bist=signoff/$(TOP)_eco_bist.toml \
  HANDOFF_DIR=$(ECO_HANDOFF_DIR)

eco-handoff: eco-final eco-synth $(ECO_HANDOFF_DIR)/mikulov_ssc_changes.txt $(ECO_DIR)/eco_used_cells.txt \
  $(ECO_DIR)/eco_nets.txt
	$(MAKE) --no-print-directory handoff mask-list spare-picture $(ECO_CHECK_VARIABLES) \
	  MASK_OLD_GDS=$(BASE_RESULTS)/6_final.gds MASK_NEW_GDS=$(ECO_RESULTS)/6_final.gds \
	  SPARE_PICTURE_LAYOUT=$(ECO_RESULTS)/6_final.gds SPARE_PICTURE_DEF=$(ECO_RESULTS)/6_final.def \
	  SPARE_PICTURE_MAP=$(ECO_HANDOFF_DIR)/mikulov_ssc_spares.txt SPARE_PICTURE_USED=$(ECO_DIR)/eco_used_cells.txt \
	  SPARE_PICTURE_NETS=$(ECO_DIR)/eco_nets.txt \
	  SPARE_PICTURE_TITLE="Release 1.4: the spare groups of mikulov_ssc, with the spares and nets of the metal change"

# The spares in use and the nets that the change adds or rewires, for the picture
$(ECO_DIR)/eco_used_cells.txt: $(ECO_DIR)/changes.txt
	{ echo "# Generated from the change list by eco/eco.mk"; awk '$$1 == "cell" { print $$2 }' $<; } > $@

$(ECO_DIR)/eco_nets.txt: $(ECO_DIR)/changes.txt
	{ echo "# Generated from the change list by eco/eco.mk"; \
	  awk '$$1 == "net" && ($$2 == "added" || $$2 == "rewired") { print $$3 }' $<; } > $@

$(ECO_HANDOFF_DIR)/mikulov_ssc_changes.txt: $(ECO_DIR)/changes.txt
	mkdir -p $(@D)
	cp $< $@

eco-checks: eco-final eco-synth-equiv eco-wires
	$(MAKE) --no-print-directory -k xcheck scanshift layout-checks bist-ir equiv margins $(ECO_CHECK_VARIABLES)

# 'make handoff' gives both releases' views, unless ECO_HANDOFF is 0
ECO_HANDOFF ?= 1
ifeq ($(FLOW_VARIANT)-$(ECO_HANDOFF),base-1)
handoff: eco-handoff
endif

# Worst paths through each used spare at the slow and fast corners
eco-paths: $(ECO_REPORTS)/eco_paths_slow.rpt $(ECO_REPORTS)/eco_paths_fast.rpt

$(ECO_REPORTS)/eco_paths_%.rpt: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final_%.spef $(ECO_DIR)/changes.txt \
  eco/eco_paths.tcl
	ECO_CHANGES=$(abspath $(ECO_DIR)/changes.txt) ECO_PATHS=$@ $(ECO_FLOW_MAKE) run CORNERS=$* \
	  RUN_SCRIPT=$(FLOW_ROOT)/eco/eco_paths.tcl RUN_LOG_NAME_STEM=6_eco_paths_$*
