# Mikulov-SSC: test cases, lint, bench, synthesis and equivalence
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

TOP := mikulov_ssc
BUILD := build
RTL := $(sort $(wildcard rtl/*.sv))

# Kit views
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACRO := RM_IHPSG13_2P_256x32_c2_bm_bist
SLOW_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/$(MACRO)_slow_1p08V_125C.lib

# Simulation models of the macro, the clock gate and the tie cells
MACRO_MODELS := tb/models/$(MACRO).v
CELL_MODELS := tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_tiehi.v tb/models/sg13g2_tielo.v

include tools/tools.mk

.PHONY: cases lint bench synth equiv check FORCE

# A stage is redone when its inputs' contents change, not their dates. The
# stamp file holds a hash of the inputs and of the command, and is rewritten
# only when that hash changes. Files are named from the repository root, so
# that a build folder copied into another clone is not redone.
# $(call stamp,FILES,COMMAND TEXT)
stamp = mkdir -p $(@D); { sha256sum $(patsubst $(CURDIR)/%,%,$(abspath $(1))); echo "$(2)"; } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Test cases from the reference model, remade when the model changes
CASES_DIR := $(BUILD)/cases

cases: $(CASES_DIR)/done

$(CASES_DIR)/inputs: FORCE
	@$(call stamp,$(sort $(wildcard model/*.py)),cases)

$(CASES_DIR)/done: $(CASES_DIR)/inputs
	$(PYTHON) -m model.gen_cases
	touch $@

# Lint
LINT_DIR := $(BUILD)/lint
LINT_INPUTS := $(MACRO_MODELS) $(CELL_MODELS) $(RTL)

lint: $(LINT_DIR)/passed

$(LINT_DIR)/inputs: FORCE
	@$(call stamp,$(LINT_INPUTS) tools/tools.mk tools/verilator.vlt,$(SIM_VERSION))

$(LINT_DIR)/passed: $(LINT_DIR)/inputs
	rm -f $@
	$(LINT_COMMAND) $(LINT_INPUTS) 2>&1 | tee $(LINT_DIR)/lint.log
	touch $@

# Bench: one build, then every run of tb/runs.txt. A run passes when it exits
# cleanly, its last line is BENCH PASS and it never printed BENCH FAIL or an
# error. The simulator's own closing lines are not the bench's and are passed
# over.
BENCH_TOP := mikulov_ssc_tb
BENCH_DIR := $(BUILD)/bench
BENCH_FILES := $(sort $(wildcard tb/*.sv))
BENCH_INPUTS := $(MACRO_MODELS) $(CELL_MODELS) $(RTL) $(BENCH_FILES)
BENCH_RUNS := tb/runs.txt
BENCH_PERIOD_NS := 6.25

bench: $(BENCH_DIR)/passed

$(BENCH_DIR)/inputs: FORCE
	@$(call stamp,$(BENCH_INPUTS) tools/tools.mk,$(SIM_VERSION))

$(BENCH_DIR)/runs.stamp: FORCE
	@$(call stamp,$(BENCH_RUNS),$(BENCH_PERIOD_NS))

$(BENCH_DIR)/obj/bench: $(BENCH_DIR)/inputs
	rm -rf $(BENCH_DIR)/obj
	$(BENCH_BUILD_COMMAND) $(BENCH_INPUTS) > $(BENCH_DIR)/build.log 2>&1 || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

$(BENCH_DIR)/passed: $(BENCH_DIR)/obj/bench $(BENCH_DIR)/runs.stamp
	@rm -f $@; rm -rf $(BENCH_DIR)/runs; mkdir -p $(BENCH_DIR)/runs; \
	count=0; failed=0; \
	while IFS= read -r run || [ -n "$$run" ]; do \
	  case "$$run" in ''|'#'*) continue ;; esac; \
	  count=$$((count + 1)); \
	  log=$(BENCH_DIR)/runs/$$(printf '%02d' $$count).log; \
	  status=0; $(BENCH_DIR)/obj/bench $$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || status=$$?; \
	  last=$$(grep -Ev '$(SIM_OWN_LINES)' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' $$log; then \
	    echo "PASS  $$run"; \
	  else \
	    echo "FAIL  $$run  (exit $$status, last line: $$last; $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done < $(BENCH_RUNS); \
	echo "$$count runs, $$failed failed"; \
	[ $$count -gt 0 ] && [ $$failed -eq 0 ]; \
	touch $@

# Synthesis. CONTEXT_COUNT=N overrides the top parameter for a count alone,
# in a folder of its own.
SYNTH_DIR := $(BUILD)/synth$(if $(CONTEXT_COUNT),_n$(CONTEXT_COUNT))
SYNTH_PARAMETERS := $(if $(CONTEXT_COUNT),CONTEXT_COUNT=$(CONTEXT_COUNT),-)
SYNTH_INPUTS := $(RTL) $(sort $(wildcard constraints/*.sdc)) tools/synth.tcl tools/tools.mk

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs: FORCE
	@$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(SYNTH_PARAMETERS))

$(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/$(TOP).sdc &: $(SYNTH_DIR)/inputs
	date +%s > $(SYNTH_DIR)/seconds.txt
	$(call SYNTH_COMMANDS,$(SYNTH_DIR),$(SYNTH_PARAMETERS))
	echo $$(( $$(date +%s) - $$(cat $(SYNTH_DIR)/seconds.txt) )) > $(SYNTH_DIR)/seconds.txt
	cat $(SYNTH_DIR)/cell_counts.txt

# Equivalence of a netlist with the RTL: make equiv [NETLIST=path]. Any
# netlist but synthesis's own has scan, so its scan outputs are left out.
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR := $(BUILD)/equiv/$(subst /,_,$(patsubst $(BUILD)/%,%,$(basename $(NETLIST))))
EQUIV_HIDDEN := $(if $(filter $(SYNTH_NETLIST),$(NETLIST)),,scan_out)

equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs: FORCE
	@$(call stamp,$(RTL) $(NETLIST) tools/tools.mk $(EQUIV_FILES),$(EQUIV_VERSION) $(EQUIV_HIDDEN))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs $(NETLIST) | $(SYNTH_NETLIST)
	rm -f $@
	$(call EQUIV_COMMANDS,$(EQUIV_DIR),$(NETLIST),$(EQUIV_HIDDEN))
	touch $@

# Flush proofs of the output buffer on the whole block, with their bad inputs
# (tests/flush, about a minute)
.PHONY: flush-proof
flush-proof:
	bash tests/flush/run.sh

-include flow/flow.mk
include scripts/sim_checks.mk
include scripts/layout_checks.mk
include scripts/power.mk
include scripts/gate_proof.mk

# Sign-off from a clean checkout: the layout to its GDS and hand-off views,
# the whole sign-off run with its figures in runs/signoff.csv, and the
# project's own checks of the targets that the sign-off command does not
# measure, with the routed netlist proved equal to the RTL, and the worst path
# of each path class. Every part runs, and the target fails if any of them
# failed.
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)
SIGNOFF_THREADS := 8

include flow/margins.mk
include metal/metal.mk

.PHONY: signoff
signoff:
	$(MAKE) synth
	$(MAKE) pnr-final handoff
	status=0; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_THREADS) --record --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -k xcheck scanshift layout-checks bist-ir equiv margins NETLIST=$(FLOW_RESULTS)/6_final.v || status=1; \
	exit $$status

# Timing of the final layout at the 140 MHz grade. It reads the layout that
# make pnr-final left and builds nothing. A partial run exits 0 unless a check
# fails, so each check must also be seen to pass, or to be open only on rows
# of the pending list, whose reasons it prints.
SIGNOFF_140MHZ_OUT := $(BUILD)/signoff/$(TOP)_140mhz
SIGNOFF_140MHZ_LOG := $(BUILD)/signoff/$(TOP)_140mhz.log
SIGNOFF_140MHZ_CHECKS := corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions

.PHONY: signoff-140mhz
signoff-140mhz:
	mkdir -p $(dir $(SIGNOFF_140MHZ_LOG))
	signoff run signoff/$(TOP)_140mhz.toml --only $(SIGNOFF_140MHZ_CHECKS) -j $(SIGNOFF_THREADS) \
	  --out $(SIGNOFF_140MHZ_OUT) | tee $(SIGNOFF_140MHZ_LOG)
	for check in $$(echo $(SIGNOFF_140MHZ_CHECKS) | tr , ' '); do \
	  grep -qE "^(PASS|OPEN)  $$check " $(SIGNOFF_140MHZ_LOG) || { echo "$$check was not seen to pass"; exit 1; }; \
	done
	$(PYTHON) -c 'import json, sys; print(*(f"{name} {value:.3f}" for name, value in json.load(open(sys.argv[1]))["figures"].items() \
	  if name.startswith(("setup_slack_", "hold_slack_"))), sep="\n")' $(SIGNOFF_140MHZ_OUT)/report.json

# Continuous integration: model tests, lint, the unit benches, the sign-off
# command's function checks, and the flow through placement with its gate,
# equivalence proof, early sign-off and floorplan check
check:
	bash scripts/run_checks.sh
