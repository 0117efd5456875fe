# Four-state start-up check of the RTL, scan shift of the routed netlist and
# the unit benches
include tools/checks.mk

.PHONY: xcheck scanshift unit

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

# Unit benches of tests/unit, one run.sh each. Every bench runs, and the
# target fails if any of them failed.
UNIT_BENCHES := control memory tracking top

unit:
	@failed=""; \
	for bench in $(UNIT_BENCHES); do \
	  echo "unit bench $$bench"; \
	  bash tests/unit/$$bench/run.sh || failed="$$failed $$bench"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit benches failed:$$failed"; exit 1; fi; \
	echo "unit benches: $(words $(UNIT_BENCHES)) passed"
