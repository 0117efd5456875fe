# Place and route stages, from the synthesized netlist to the routed layout
# and its hand-off views. Each stage keeps its database in $(FLOW_RESULTS), so
# a change reruns only the stages from the one it touches.
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
include $(FLOW_ROOT)/tools/flow_tools.mk

FLOW_HOME ?= /opt/orfs/flow
FLOW_NETLIST ?= $(FLOW_ROOT)/build/synth/mikulov_ssc.v
FLOW_SDC ?= $(FLOW_ROOT)/build/synth/mikulov_ssc.sdc
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
# Resizes on the routed layout that hold for the release's netlist and draw;
# another draw takes an empty list (/dev/null)
ECO_RESIZE_LIST ?= $(FLOW_DIR)/eco_resize.txt
FLOW_THREADS ?= 8
FLOW_PICTURE_EXE ?= $(shell command -v openroad)
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mikulov_ssc/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/mikulov_ssc/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/mikulov_ssc/$(FLOW_VARIANT)

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(FLOW_OPENROAD_EXE) \
  FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) FLOW_SDC=$(abspath $(FLOW_SDC))

# The settings of a stage are config.mk up to the section of the next stage,
# and the tool include. Each is kept in a file that is rewritten only when its
# text changes, so that a later stage's setting reruns that stage alone.
# Settings that a variant may set on the command line are written in with
# their values, because the text of config.mk does not show them.
# $(call flow_settings,NEXT SECTION,VARIABLES)
FLOW_SETTINGS = $(FLOW_WORK)/settings/$(FLOW_VARIANT)
flow_settings = mkdir -p $(@D); \
	{ awk '$$0 == "\# $(1)" { exit } { print }' $(FLOW_DIR)/config.mk; cat $(FLOW_ROOT)/tools/flow_tools.mk; \
	  $(foreach name,$(2),echo '$(name) = $($(name))';) } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_SETTINGS)/place.mk: FORCE
	@$(call flow_settings,Clock tree)
$(FLOW_SETTINGS)/cts.mk: FORCE
	@$(call flow_settings,Global route)
$(FLOW_SETTINGS)/route.mk: FORCE
	@$(call flow_settings,Final layout,ROUTE_HOLD_MISSED_ONLY)
$(FLOW_SETTINGS)/final.mk: FORCE
	@$(call flow_settings,Hand-off views)
$(FLOW_SETTINGS)/handoff.mk: FORCE
	@$(call flow_settings,-)

# A stage stands on the contents of the scripts and settings it reads, not on
# their dates: it depends on a file of their checksums (paths from the
# repository root), which is rewritten only when one of them changes. Results
# that one stage hands the next are compared by date, as only the flow writes
# them.
# $(eval $(call flow_sum_rule,FOLDER,NAME,FILES))
flow_sums = mkdir -p $(@D); \
	(cd $(FLOW_ROOT) && sha256sum $(patsubst $(FLOW_ROOT)/%,%,$(abspath $(filter-out FORCE,$^)))) > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
define flow_sum_rule
$(1)/$(2).sum: $(3) FORCE
	@$$(flow_sums)
endef
FLOW_SUMS = $(FLOW_WORK)/sums/$(FLOW_VARIANT)
flow_sum = $(FLOW_SUMS)/$(1).sum

FLOW_FLOORPLAN_SCRIPTS = $(FLOW_SETTINGS)/place.mk $(addprefix $(FLOW_DIR)/,outline.py geometry.tcl tracks.tcl \
  route_layers.tcl pins.tcl pin_places.txt scan_swap.tcl macros.tcl blockages.tcl rows.tcl pdn.tcl supply_pins.tcl \
  revision_keep.tcl)
FLOW_PLACE_SCRIPTS = $(addprefix $(FLOW_DIR)/,scan_stitch.tcl scan_release.tcl detail_place_setup.tcl \
  revision_place.tcl spare_cells.tcl)
FLOW_CTS_SCRIPTS = $(FLOW_SETTINGS)/cts.mk $(FLOW_SDC) \
  $(addprefix $(FLOW_DIR)/,clock_trunk.tcl clock_repair.tcl clock_figures.tcl spare_clocks.tcl crossing_hold.tcl)
FLOW_ROUTE_SCRIPTS = $(FLOW_SETTINGS)/route.mk $(FLOW_DIR)/route_setup.tcl $(FLOW_DIR)/tech_vias.tcl $(ROUTE_TOOL_TCL)
FLOW_TIMING_SCRIPTS = $(addprefix $(FLOW_DIR)/,report_timing.tcl clock_figures.tcl spare_clocks.tcl) $(FLOW_SDC)

$(eval $(call flow_sum_rule,$(FLOW_SUMS),synth,$(FLOW_NETLIST) $(FLOW_SDC)))
$(eval $(call flow_sum_rule,$(FLOW_SUMS),floorplan,$(FLOW_FLOORPLAN_SCRIPTS)))
$(eval $(call flow_sum_rule,$(FLOW_SUMS),place,$(FLOW_PLACE_SCRIPTS)))
$(eval $(call flow_sum_rule,$(FLOW_SUMS),cts,$(FLOW_CTS_SCRIPTS)))
$(eval $(call flow_sum_rule,$(FLOW_SUMS),route,$(FLOW_ROUTE_SCRIPTS)))
$(eval $(call flow_sum_rule,$(FLOW_SUMS),timing,$(FLOW_TIMING_SCRIPTS)))
$(eval $(call flow_sum_rule,$(FLOW_SUMS),trunk,$(FLOW_DIR)/trunk_width.tcl $(FLOW_DIR)/eco_resize.tcl $(ECO_RESIZE_LIST)))
$(eval $(call flow_sum_rule,$(FLOW_SUMS),final,$(FLOW_SETTINGS)/final.mk $(FLOW_DIR)/final_vias.tcl $(FLOW_DIR)/tech_vias.tcl))
$(eval $(call flow_sum_rule,$(FLOW_SUMS),spef,$(FLOW_DIR)/final_spef.tcl))
$(eval $(call flow_sum_rule,$(FLOW_SUMS),picture,$(FLOW_DIR)/picture.tcl))
$(eval $(call flow_sum_rule,$(FLOW_SUMS),report_place,$(FLOW_DIR)/report_place.tcl))
$(eval $(call flow_sum_rule,$(FLOW_SUMS),grid,$(FLOW_DIR)/grid_drop.tcl))
$(eval $(call flow_sum_rule,$(FLOW_SUMS),gate,$(FLOW_DIR)/place_gate.tcl $(FLOW_SDC)))

# Timing of a stage at one corner, in a session with that corner alone,
# against the flow constraints or a sign-off mode's
# $(call flow_timing,STAGE,PARASITICS,CORNER[,MODE])
flow_timing = REPORT_STAGE=$(1) REPORT_PARASITICS=$(2) REPORT_MODE=$(4) $(FLOW_MAKE) run CORNERS=$(3) \
  RUN_SCRIPT=$(FLOW_DIR)/report_timing.tcl RUN_LOG_NAME_STEM=$(1)$(if $(4),_$(4))_timing_$(3)

.PHONY: pnr-floorplan pnr-place pnr-report pnr-grid pnr-check pnr-clean pnr-cts pnr-grt pnr-route \
  pnr-final handoff

pnr-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
pnr-place: $(FLOW_RESULTS)/3_place.odb
pnr-report: $(FLOW_REPORTS)/placement.rpt $(FLOW_REPORTS)/placement.png

# Synthesis hands over the netlist and the constraints
$(FLOW_RESULTS)/1_synth.odb: $(call flow_sum,synth)
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth

# The default netlist comes from the synthesis rule of the Makefile, which
# runs when the netlist is missing or the hash of its inputs has changed. The
# rule names the file by its relative path, hence the second name here.
ifeq ($(abspath $(FLOW_NETLIST)),$(abspath $(SYNTH_NETLIST)))
$(FLOW_NETLIST) $(FLOW_SDC): $(SYNTH_NETLIST) ;
endif

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(call flow_sum,floorplan)
	$(FLOW_MAKE) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(call flow_sum,place)
	$(FLOW_MAKE) do-place

# Clock trees and the timing repair after them
pnr-cts: $(FLOW_RESULTS)/4_cts.odb $(FLOW_REPORTS)/4_cts_timing_slow.rpt $(FLOW_REPORTS)/4_cts_timing_fast.rpt

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(call flow_sum,cts)
	$(FLOW_MAKE) do-cts

$(FLOW_REPORTS)/4_cts_timing_%.rpt: $(FLOW_RESULTS)/4_cts.odb $(call flow_sum,timing)
	$(call flow_timing,4_cts,placement,$*)

# Global route, repair on its wires and antenna diodes; then detailed route,
# fill, the resizes and the trunk's wires at full width. The resizes come
# before the trunk, because their route narrows the trunk's wires again
# near its pins.
pnr-grt: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_REPORTS)/5_1_grt_timing_slow.rpt $(FLOW_REPORTS)/5_1_grt_timing_fast.rpt
pnr-route: $(FLOW_RESULTS)/5_route.odb

# The router writes a congestion report only where some edge is over its
# capacity, so old ones are cleared first
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(call flow_sum,route)
	rm -f $(FLOW_REPORTS)/congestion*.rpt
	$(FLOW_MAKE) do-5_1_grt

$(FLOW_REPORTS)/5_1_grt_timing_%.rpt: $(FLOW_RESULTS)/5_1_grt.odb $(call flow_sum,timing)
	$(call flow_timing,5_1_grt,global_routing,$*)

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(call flow_sum,trunk)
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	ECO_DB_IN=$(FLOW_RESULTS)/5_3_fillcell.odb ECO_DB_OUT=$(FLOW_RESULTS)/5_3_eco.odb ECO_RESIZE_LIST=$(ECO_RESIZE_LIST) \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/eco_resize.tcl RUN_LOG_NAME_STEM=5_3_eco
	TRUNK_DB_IN=$(FLOW_RESULTS)/5_3_eco.odb TRUNK_DB_OUT=$(FLOW_RESULTS)/5_route.odb \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/trunk_width.tcl RUN_LOG_NAME_STEM=5_4_trunk

# Final database, DEF, netlist and extracted parasitics, then the GDS with the
# kit's cell and SRAM layouts merged in, the parasitics of each corner, the
# timing at the slow and fast corners and a picture. The final layout is also
# timed in each sign-off mode, whose constraints hold scan_en and the test
# inputs where the flow constraints leave them free (run 049).
FLOW_FINAL = $(addprefix $(FLOW_RESULTS)/6_final.,odb def v sdc spef)
FLOW_CORNERS = slow typ fast
FLOW_CORNER_SPEF = $(foreach corner,$(FLOW_CORNERS),$(FLOW_RESULTS)/6_final_$(corner).spef)
FLOW_MODES = func shift capture mbist
FLOW_MODE_TIMING = $(foreach mode,$(FLOW_MODES),$(foreach corner,slow fast,$(FLOW_REPORTS)/6_final_$(mode)_timing_$(corner).rpt))

pnr-final: $(FLOW_RESULTS)/6_final.gds $(FLOW_CORNER_SPEF) $(FLOW_REPORTS)/6_final_timing_slow.rpt \
  $(FLOW_REPORTS)/6_final_timing_fast.rpt $(FLOW_MODE_TIMING) $(FLOW_REPORTS)/layout.png

$(FLOW_FINAL) &: $(FLOW_RESULTS)/5_route.odb $(call flow_sum,final)
	$(FLOW_MAKE) do-finish

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(FLOW_MAKE) do-gds

$(FLOW_CORNER_SPEF) &: $(FLOW_RESULTS)/6_final.spef $(call flow_sum,spef)
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/final_spef.tcl RUN_LOG_NAME_STEM=6_spef

$(FLOW_REPORTS)/6_final_timing_%.rpt: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final_%.spef $(call flow_sum,timing)
	$(call flow_timing,6_final,$(FLOW_RESULTS)/6_final_$*.spef,$*)

FLOW_MODE_PARTS = $(addprefix $(FLOW_ROOT)/constraints/,clocks.sdc ports.sdc resets.sdc)
define flow_mode_timing
$$(eval $$(call flow_sum_rule,$$(FLOW_SUMS),timing_$(1),$$(FLOW_TIMING_SCRIPTS) $$(FLOW_ROOT)/constraints/$(1).sdc \
  $$(FLOW_MODE_PARTS)))
$$(FLOW_REPORTS)/6_final_$(1)_timing_%.rpt: $$(FLOW_RESULTS)/6_final.odb $$(FLOW_RESULTS)/6_final_%.spef \
  $$(call flow_sum,timing_$(1))
	$$(call flow_timing,6_final,$$(FLOW_RESULTS)/6_final_$$*.spef,$$*,$(1))
endef
$(foreach mode,$(FLOW_MODES),$(eval $(call flow_mode_timing,$(mode))))

$(FLOW_REPORTS)/layout.png: $(FLOW_RESULTS)/6_final.def $(call flow_sum,picture)
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=900 \
	  $(FLOW_MAKE) run OPENROAD_EXE=$(FLOW_PICTURE_EXE) NUM_CORES=2 RUN_SCRIPT=$(FLOW_DIR)/picture.tcl \
	  RUN_LOG_NAME_STEM=6_picture
	convert $@ -colors 64 $@

# Hand-off: GDS, netlist, abstract and pin order, spare-cell map, the
# constraints of each mode, a functional timing model and parasitics for each
# corner, and the supply report (its rule is in scripts/layout_checks.mk)
HANDOFF_DIR = $(FLOW_ROOT)/build/handoff
HANDOFF = $(HANDOFF_DIR)/mikulov_ssc
HANDOFF_MODES = func shift capture mbist
HANDOFF_COPIES = $(addprefix $(HANDOFF).,gds v)
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)_$(mode).sdc)
HANDOFF_SPEF = $(foreach corner,$(FLOW_CORNERS),$(HANDOFF)_$(corner).spef)
HANDOFF_LIB = $(foreach corner,$(FLOW_CORNERS),$(HANDOFF)_$(corner).lib)

handoff: $(HANDOFF_COPIES) $(HANDOFF).lef $(HANDOFF)_pins.txt $(HANDOFF)_spares.txt $(HANDOFF)_spares.png \
  $(HANDOFF_SDC) $(HANDOFF_LIB) \
  $(HANDOFF_SPEF) $(HANDOFF)_power.txt handoff-compare

$(HANDOFF).gds: $(FLOW_RESULTS)/6_final.gds
$(HANDOFF).v: $(FLOW_RESULTS)/6_final.v
$(HANDOFF_COPIES):
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SPEF): $(HANDOFF)_%.spef: $(FLOW_RESULTS)/6_final_%.spef
	mkdir -p $(@D)
	cp $< $@

$(eval $(call flow_sum_rule,$(FLOW_SUMS),views_layout,$(FLOW_DIR)/views_layout.tcl $(FLOW_SETTINGS)/handoff.mk))
$(HANDOFF).lef $(HANDOFF)_pins.txt &: $(FLOW_RESULTS)/6_final.odb $(call flow_sum,views_layout)
	mkdir -p $(HANDOFF_DIR)
	VIEW_DIR=$(HANDOFF_DIR) $(FLOW_MAKE) run CORNERS=slow RUN_SCRIPT=$(FLOW_DIR)/views_layout.tcl \
	  RUN_LOG_NAME_STEM=7_views_layout

# Spare-cell map: every spare with its group, cell, place and the net on each
# pin. After a metal change, HANDOFF_USED_SPARES names its change list, and the
# map marks the spares that the change used.
HANDOFF_USED_SPARES ?=
$(eval $(call flow_sum_rule,$(FLOW_SUMS),views_spares,$(FLOW_DIR)/views_spares.tcl $(HANDOFF_USED_SPARES)))
$(HANDOFF)_spares.txt: $(FLOW_RESULTS)/6_final.odb $(call flow_sum,views_spares)
	mkdir -p $(HANDOFF_DIR)
	VIEW_SPARES=$@ $(if $(HANDOFF_USED_SPARES),VIEW_SPARES_USED=$(abspath $(HANDOFF_USED_SPARES))) \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/views_spares.tcl RUN_LOG_NAME_STEM=7_views_spares

# Picture of the spare groups on the routed layout
$(eval $(call flow_sum_rule,$(FLOW_SUMS),spare_picture,$(FLOW_ROOT)/scripts/spare_picture.py))
$(HANDOFF)_spares.png: $(FLOW_RESULTS)/6_final.gds $(HANDOFF)_spares.txt $(call flow_sum,spare_picture)
	QT_QPA_PLATFORM=offscreen python3 $(FLOW_ROOT)/scripts/spare_picture.py --layout $< \
	  --spares $(HANDOFF)_spares.txt --title "Mikulov-SSC spare groups" --out $@

# Constraints of each mode, read from the repository root at the flow's
# corners and written out by the timer. A file that sources anything or names
# a path would tie the view to this machine, and fails.
HANDOFF_SDC_PARTS = $(addprefix $(FLOW_ROOT)/constraints/,clocks.sdc ports.sdc resets.sdc)
handoff_portable = ! grep -nE '^[[:space:]]*source[[:space:]]|(^|[[:space:]{"[])(~|\.{1,2})?/|\.(sdc|tcl)([[:space:]]|$$)' $(1)

$(foreach mode,$(HANDOFF_MODES),$(eval $(call flow_sum_rule,$(FLOW_SUMS),views_sdc_$(mode),$(FLOW_ROOT)/constraints/$(mode).sdc \
  $(HANDOFF_SDC_PARTS) $(FLOW_DIR)/views_sdc.tcl)))
$(HANDOFF_SDC): $(HANDOFF)_%.sdc: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final_slow.spef \
  $(FLOW_RESULTS)/6_final_fast.spef $(call flow_sum,views_sdc_%)
	mkdir -p $(HANDOFF_DIR)
	VIEW_MODE=$* VIEW_SDC=$@ $(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/views_sdc.tcl RUN_LOG_NAME_STEM=7_sdc_$*
	$(call handoff_portable,$@)

# Timing models of the functional mode, one corner to a session. The model
# would count a driving cell into every arc, and derates into its checks but
# not its clock arcs, and the top applies its own, so both are left out.
$(FLOW_RESULTS)/6_final_model.sdc: $(HANDOFF)_func.sdc FORCE
	grep -v -E '^set_(driving_cell|timing_derate)' $< > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call flow_sum_rule,$(FLOW_SUMS),views_timing,$(FLOW_DIR)/views_timing.tcl))
$(HANDOFF_LIB): $(HANDOFF)_%.lib: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final_model.sdc \
  $(FLOW_RESULTS)/6_final_%.spef $(call flow_sum,views_timing)
	mkdir -p $(HANDOFF_DIR)
	VIEW_DIR=$(HANDOFF_DIR) VIEW_SDC=$(FLOW_RESULTS)/6_final_model.sdc $(FLOW_MAKE) run CORNERS=$* \
	  RUN_SCRIPT=$(FLOW_DIR)/views_timing.tcl RUN_LOG_NAME_STEM=7_views_$*

# Timing, congestion and the DEF of the placed design
$(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/3_place.v $(FLOW_REPORTS)/placement.rpt &: $(FLOW_RESULTS)/3_place.odb \
  $(call flow_sum,report_place)
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/report_place.tcl RUN_LOG_NAME_STEM=3_report

$(FLOW_REPORTS)/placement.png: $(FLOW_RESULTS)/3_place.def $(call flow_sum,picture)
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=900 \
	  $(FLOW_MAKE) run OPENROAD_EXE=$(FLOW_PICTURE_EXE) NUM_CORES=2 RUN_SCRIPT=$(FLOW_DIR)/picture.tcl \
	  RUN_LOG_NAME_STEM=3_picture
	convert $@ -colors 64 $@

# Static drop of each rail fed at its taps
pnr-grid: $(FLOW_REPORTS)/grid_drop.rpt

$(FLOW_REPORTS)/grid_drop.rpt: $(FLOW_RESULTS)/3_place.odb $(call flow_sum,grid)
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/grid_drop.tcl RUN_LOG_NAME_STEM=3_grid
	grep -E 'Percentage drop|Maximum current' $(FLOW_LOGS)/3_grid.log

pnr-check: $(FLOW_RESULTS)/3_place.def
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $< --config $(FLOW_DIR)/config.mk \
	  --spares $(FLOW_REPORTS)/spare_cells.txt

pnr-clean:
	rm -rf $(FLOW_WORK)/results/ihp-sg13g2/mikulov_ssc/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/logs/ihp-sg13g2/mikulov_ssc/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/reports/ihp-sg13g2/mikulov_ssc/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/objects/ihp-sg13g2/mikulov_ssc/$(FLOW_VARIANT) $(FLOW_SETTINGS)

# Gate for continuous integration: constraints that match nothing,
# unconstrained endpoints, illegal macros and unconnected supplies fail it
pnr-gate: $(FLOW_REPORTS)/gate.passed

$(FLOW_REPORTS)/gate.passed: $(FLOW_RESULTS)/3_place.odb $(call flow_sum,gate)
	rm -f $@
	FLOW_GATE_SDC=$(abspath $(FLOW_SDC)) $(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/place_gate.tcl RUN_LOG_NAME_STEM=3_gate
	touch $@

# Hold padding of a layout by the endpoints it serves, at the fast corner in
# one mode. HOLD_LAYOUT may name another build's results folder, which is
# only read, and the session's own folders and log go under HOLD_DIR. A
# stage before the final one is timed on the estimate that its repair saw.
HOLD_LAYOUT ?= $(FLOW_RESULTS)
HOLD_STAGE ?= 6_final
HOLD_MODE ?= func
HOLD_DIR ?= $(FLOW_ROOT)/build/hold_cells/$(HOLD_STAGE)_$(HOLD_MODE)
HOLD_TABLES = $(addprefix $(HOLD_DIR)/,cells.tsv endpoints.tsv classes.tsv paths.rpt)

.PHONY: hold-cells
hold-cells: $(HOLD_TABLES)

$(eval $(call flow_sum_rule,$(HOLD_DIR),inputs,$(FLOW_DIR)/hold_cells.tcl $(wildcard $(FLOW_ROOT)/constraints/*.sdc)))
$(HOLD_TABLES) &: $(HOLD_LAYOUT)/$(HOLD_STAGE).odb $(if $(filter 6_final,$(HOLD_STAGE)),$(HOLD_LAYOUT)/6_final_fast.spef) \
  $(HOLD_DIR)/inputs.sum
	mkdir -p $(HOLD_DIR)
	HOLD_LAYOUT=$(abspath $(HOLD_LAYOUT)) HOLD_STAGE=$(HOLD_STAGE) HOLD_MODE=$(HOLD_MODE) HOLD_OUT=$(abspath $(HOLD_DIR)) \
	  $(FLOW_MAKE) run WORK_HOME=$(abspath $(HOLD_DIR))/work CORNERS=fast NUM_CORES=1 \
	  RUN_SCRIPT=$(FLOW_DIR)/hold_cells.tcl RUN_LOG_NAME_STEM=hold_cells

# Hold at the register file's padded pins, timed with the fast corner alone,
# the slow corner alone and both: on the global route database after its
# repair, on that stage rebuilt up to its repair (in both corners, as the flow
# runs it), and after the repair's setup pass. Each session also runs the
# repair passes named in its call. TRACE_LAYOUT may name another build's
# results folder, which is only read.
TRACE_LAYOUT ?= $(FLOW_RESULTS)
TRACE_DIR ?= $(FLOW_ROOT)/build/hold_trace
trace_layout = $(abspath $(TRACE_LAYOUT))
trace_dir = $(abspath $(TRACE_DIR))
# $(call trace_run,STEP,DATABASE,SDC,PASSES,CORNERS)
trace_run = TRACE_OUT=$(trace_dir) TRACE_CELLS=$(trace_dir)/cells.tsv TRACE_STEP=$(1) TRACE_DB=$(2) \
  TRACE_SDC=$(3) TRACE_REPAIR="$(4)" $(FLOW_MAKE) run WORK_HOME=$(trace_dir)/work CORNERS="$(5)" \
  NUM_CORES=$(FLOW_THREADS) RUN_SCRIPT=$(FLOW_DIR)/hold_trace.tcl RUN_LOG_NAME_STEM=hold_trace_$(1)_$(subst $() ,_,$(5))

.PHONY: hold-trace
hold-trace: $(TRACE_LAYOUT)/4_cts.odb $(TRACE_LAYOUT)/5_1_grt.odb $(FLOW_DIR)/hold_trace.tcl
	mkdir -p $(TRACE_DIR)
	$(call trace_run,route,$(trace_layout)/4_cts.odb,$(trace_layout)/4_cts.sdc,,slow fast)
	$(call trace_run,padded,$(trace_layout)/5_1_grt.odb,$(trace_layout)/5_1_grt.sdc,,fast)
	$(call trace_run,padded,$(trace_layout)/5_1_grt.odb,$(trace_layout)/5_1_grt.sdc,,slow)
	$(call trace_run,padded,$(trace_layout)/5_1_grt.odb,$(trace_layout)/5_1_grt.sdc,,slow fast)
	$(call trace_run,before,$(trace_dir)/5_1_grt_before_repair.odb,$(trace_layout)/4_cts.sdc,hold,fast)
	$(call trace_run,before,$(trace_dir)/5_1_grt_before_repair.odb,$(trace_layout)/4_cts.sdc,hold,slow)
	$(call trace_run,before,$(trace_dir)/5_1_grt_before_repair.odb,$(trace_layout)/4_cts.sdc,setup hold,slow fast)
	$(call trace_run,flow,$(trace_dir)/5_1_grt_before_repair.odb,$(trace_layout)/4_cts.sdc,flow,slow fast)
	$(call trace_run,after_setup,$(trace_dir)/5_1_grt_after_setup.odb,$(trace_layout)/4_cts.sdc,hold,fast)
	$(call trace_run,after_setup,$(trace_dir)/5_1_grt_after_setup.odb,$(trace_layout)/4_cts.sdc,hold,slow fast)

# The hold pass alone on the global route stage rebuilt up to its repair, in
# the fast corner: as the stage runs it, at half the margin, with nothing kept
# in hand at endpoints that meet the margin, and one fix at a time. Then the
# stage's whole repair in both corners, as it runs and with nothing kept in
# hand. It reads the database and cell list that hold-trace leaves in
# TRACE_DIR. Paths are reported through three register file pins that meet
# the margin before the repair and are padded by it.
TRACE_PATH_PINS ?= u_regs.cfg_soft_shift[3]$$_DFFE_PP0P_/D u_regs.cfg_carrier_nominal[6]$$_DFFE_PP0P_/D \
  u_regs.dropped[3]$$_DFF_PP0_/D
trace_before = $(trace_dir)/5_1_grt_before_repair.odb
-include $(FLOW_ROOT)/tools/hold_trace.mk

trace_env = TRACE_PATH_PINS='$(TRACE_PATH_PINS)' TRACE_MISSED_ARGS='$(TRACE_MISSED_ARGS)'

.PHONY: hold-cascade
hold-cascade: $(TRACE_DIR)/5_1_grt_before_repair.odb $(TRACE_DIR)/cells.tsv $(FLOW_DIR)/hold_trace.tcl
	$(trace_env) $(call trace_run,before,$(trace_before),$(trace_layout)/4_cts.sdc,hold,fast)
	$(trace_env) $(call trace_run,missed,$(trace_before),$(trace_layout)/4_cts.sdc,missed,fast)
	$(trace_env) $(call trace_run,half,$(trace_before),$(trace_layout)/4_cts.sdc,hold,fast) HOLD_SLACK_MARGIN=0.05
	$(trace_env) $(call trace_run,single,$(trace_before),$(trace_layout)/4_cts.sdc,fixes,fast)
	$(trace_env) $(call trace_run,stage,$(trace_before),$(trace_layout)/4_cts.sdc,stage,slow fast)
	$(trace_env) $(call trace_run,stage_missed,$(trace_before),$(trace_layout)/4_cts.sdc,stage_missed,slow fast)

# Setup at the slow corner of a routed layout, from the flow's own reading
# to sign-off's, one difference at a time: sign-off's extraction, the spare
# gates' enables left tied, the functional mode's constraints, and clocks set
# propagated with the SPEF read again after them. COMPARE_LAYOUT and
# COMPARE_SIGNOFF may name another build's results and sign-off folders,
# which are only read.
COMPARE_LAYOUT ?= $(FLOW_RESULTS)
COMPARE_SIGNOFF ?= $(FLOW_ROOT)/build/signoff/mikulov_ssc
COMPARE_DIR ?= $(FLOW_ROOT)/build/timing_compare
COMPARE_PINS ?=
compare_layout = $(abspath $(COMPARE_LAYOUT))
compare_signoff_spef = $(abspath $(COMPARE_SIGNOFF))/parasitics/slow_1p08V_125C.spef
# $(call compare_step,NAME,SPEF,SDC,STEPS)
compare_step = COMPARE_DB=$(compare_layout)/6_final.odb COMPARE_SPEF=$(2) COMPARE_SDC=$(3) COMPARE_STEPS='$(4)' \
  COMPARE_OUT=$(abspath $(COMPARE_DIR))/$(1) COMPARE_PINS='$(COMPARE_PINS)' $(FLOW_MAKE) run \
  WORK_HOME=$(abspath $(COMPARE_DIR))/work CORNERS=slow NUM_CORES=4 RUN_SCRIPT=$(FLOW_DIR)/timing_compare.tcl \
  RUN_LOG_NAME_STEM=$(1) > $(COMPARE_DIR)/$(1).log 2>&1 || { tail -n 20 $(COMPARE_DIR)/$(1).log; exit 1; }
COMPARE_STEPS = flow spef tied sdc session

.PHONY: timing-compare
timing-compare: $(COMPARE_LAYOUT)/6_final.odb $(COMPARE_LAYOUT)/6_final_slow.spef $(FLOW_DIR)/timing_compare.tcl
	mkdir -p $(COMPARE_DIR)
	$(call compare_step,flow,$(compare_layout)/6_final_slow.spef,$(compare_layout)/1_2_yosys.sdc,spares)
	$(call compare_step,spef,$(compare_signoff_spef),$(compare_layout)/1_2_yosys.sdc,spares)
	$(call compare_step,tied,$(compare_signoff_spef),$(compare_layout)/1_2_yosys.sdc,)
	$(call compare_step,sdc,$(compare_signoff_spef),constraints/func.sdc,)
	$(call compare_step,session,$(compare_signoff_spef),constraints/func.sdc,propagate reread)
	python3 $(FLOW_ROOT)/scripts/timing_compare.py \
	  --signoff $(abspath $(COMPARE_SIGNOFF))/timing/func/slow_1p08V_125C/sta.tsv \
	  $(foreach step,$(COMPARE_STEPS),$(step)=$(COMPARE_DIR)/$(step).tsv) | tee $(COMPARE_DIR)/steps.tsv

include $(FLOW_DIR)/views_check.mk
include $(FLOW_DIR)/survey/survey.mk
