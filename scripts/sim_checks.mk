# Four-state start-up check of the RTL, scan shift of the routed netlist and
# the unit benches
include tools/checks.mk

.PHONY: xcheck scanshift unit bench-four-state control-four-state

# Four-state start-up. A run passes when the simulator exits cleanly and the
# bench's verdict is XCHECK PASS.
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_DESIGN := $(MACRO_MODELS) $(CELL_MODELS) $(RTL)
XCHECK_BENCH := tests/xcheck/xcheck_tb.sv
XCHECK_CYCLES := 600

xcheck: $(XCHECK_DIR)/passed

$(XCHECK_DIR)/inputs: FORCE
	@$(call stamp,$(XCHECK_DESIGN) $(XCHECK_BENCH) tools/checks.mk,$(CHECKS_SIM_VERSION) $(XCHECK_CYCLES))

$(XCHECK_DIR)/passed: $(XCHECK_DIR)/inputs
	@rm -f $@; status=0; \
	$(XCHECK_SIM) $(XCHECK_DESIGN) $(XCHECK_BENCH) +cycles=$(XCHECK_CYCLES) > $(XCHECK_DIR)/run.log 2>&1 || status=$$?; \
	grep -m 30 XCHECK $(XCHECK_DIR)/run.log || true; \
	if [ $$status -ne 0 ] || ! grep -qx 'XCHECK PASS' $(XCHECK_DIR)/run.log; then \
	  echo "xcheck: failed, simulator exit $$status ($(XCHECK_DIR)/run.log)"; exit 1; \
	fi
	touch $@

# Scan shift through the eight chains of the final netlist, in the order of
# the stitch report
SCANSHIFT_DIR := $(BUILD)/scanshift
SCANSHIFT_NETLIST = $(FLOW_RESULTS)/6_final.v
SCANSHIFT_REPORT = $(FLOW_REPORTS)/scan_chains.txt
SCANSHIFT_BENCH := tests/scanshift/scanshift_tb.sv
SCANSHIFT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(MACRO_MODELS)

scanshift: $(SCANSHIFT_DIR)/passed

$(SCANSHIFT_DIR)/inputs: FORCE
	@$(call stamp,$(SCANSHIFT_NETLIST) $(SCANSHIFT_REPORT) $(SCANSHIFT_MODELS) $(SCANSHIFT_BENCH) \
	  scripts/scanshift.py tools/checks.mk,$(CHECKS_SIM_VERSION))

$(SCANSHIFT_DIR)/passed: $(SCANSHIFT_DIR)/inputs
	rm -f $@
	$(PYTHON) scripts/scanshift.py --netlist $(SCANSHIFT_NETLIST) --report $(SCANSHIFT_REPORT) \
	  --bench $(SCANSHIFT_BENCH) --sim "$(SCANSHIFT_SIM) $(SCANSHIFT_MODELS)" --out $(SCANSHIFT_DIR) \
	  | tee $(SCANSHIFT_DIR)/result.txt
	touch $@

# Unit benches of tests/unit, one run.sh each, and the control bench again
# in four states. Every bench runs, and the target fails if any of them
# failed.
UNIT_BENCHES := control memory tracking top strobes contexts mixer engine align

unit:
	@failed=""; \
	for bench in $(UNIT_BENCHES); do \
	  echo "unit bench $$bench"; \
	  bash tests/unit/$$bench/run.sh || failed="$$failed $$bench"; \
	done; \
	echo "unit bench control in four states"; \
	$(MAKE) --no-print-directory control-four-state || failed="$$failed control-four-state"; \
	if [ -n "$$failed" ]; then echo "unit benches failed:$$failed"; exit 1; fi; \
	echo "unit benches: $$(( $(words $(UNIT_BENCHES)) + 1 )) passed"

# Four-state runs of the testbench and of the control bench. A register bit
# that nothing drives reads X or Z here, where the two-state builds read 0.
# A testbench run passes by the rule of the two-state bench target.
BENCH4_DIR := $(BUILD)/bench_four_state
BENCH4_RUNS := $(BENCH_RUNS)

bench-four-state: $(BENCH4_DIR)/passed

$(BENCH4_DIR)/inputs: FORCE
	@$(call stamp,$(BENCH_INPUTS) $(BENCH4_RUNS) tools/checks.mk,$(CHECKS_SIM_VERSION) $(BENCH_PERIOD_NS))

$(BENCH4_DIR)/passed: $(BENCH4_DIR)/inputs
	@rm -f $@; rm -rf $(BENCH4_DIR)/runs; mkdir -p $(BENCH4_DIR)/runs; \
	count=0; failed=0; \
	while IFS= read -r run || [ -n "$$run" ]; do \
	  case "$$run" in ''|'#'*) continue ;; esac; \
	  count=$$((count + 1)); \
	  log=$(BENCH4_DIR)/runs/$$(printf '%02d' $$count).log; \
	  status=0; $(BENCH_FOUR_STATE_SIM) $(BENCH_INPUTS) $$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || status=$$?; \
	  last=$$(grep -Ev '$(FOUR_STATE_OWN_LINES)' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|$(FOUR_STATE_ERRORS)' $$log; then \
	    echo "PASS  $$run"; \
	  else \
	    echo "FAIL  $$run  (exit $$status, last line: $$last; $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done < $(BENCH4_RUNS); \
	echo "$$count runs, $$failed failed"; \
	[ $$count -gt 0 ] && [ $$failed -eq 0 ]; \
	touch $@

# The control bench expects the REVISION of the release's regs run
CONTROL4_DIR := $(BUILD)/control/four_state
CONTROL4_DESIGN := rtl/clock_gate.sv $(CELL_MODELS) rtl/reset_sync.sv rtl/axi_slave.sv rtl/revision_cell.sv \
	rtl/register_file.sv
CONTROL4_BENCH := tests/unit/control/control_tb.sv
CONTROL4_SEEDS := 1 2 3
CONTROL4_REVISION = $(shell sed -n 's/^+test=regs .*+revision=\([^ ]*\).*/\1/p' $(BENCH_RUNS))

control-four-state: $(CONTROL4_DIR)/passed

$(CONTROL4_DIR)/inputs: FORCE
	@$(call stamp,$(CONTROL4_DESIGN) $(CONTROL4_BENCH) $(BENCH_RUNS) tools/checks.mk,$(CHECKS_SIM_VERSION) $(CONTROL4_SEEDS))

$(CONTROL4_DIR)/passed: $(CONTROL4_DIR)/inputs
	@rm -f $@; failed=0; \
	for seed in $(CONTROL4_SEEDS); do \
	  log=$(CONTROL4_DIR)/seed$$seed.log; status=0; \
	  $(CONTROL_FOUR_STATE_SIM) $(CONTROL4_DESIGN) $(CONTROL4_BENCH) +seed=$$seed +revision=$(CONTROL4_REVISION) \
	    > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^control_tb: [0-9]* passed, 0 failed$$' $$log && ! grep -qE '$(FOUR_STATE_ERRORS)' $$log; then \
	    echo "PASS seed $$seed: $$(grep '^control_tb: [0-9]* passed' $$log)"; \
	  else \
	    echo "FAIL seed $$seed (exit $$status, $$log)"; grep -m 5 '^FAIL' $$log || true; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]; \
	touch $@
