# Tool commands for the top-level Makefile (versions in tools/README.rst)
# Every command runs on at most $(THREADS) threads.
THREADS := 4
PYTHON := python3

# Simulator: Verilator
# The bench build keeps the RTL's immediate assertions, as Verilator compiles
# them without --assert. A failing one prints %Error and stops the run at its
# first error, which the bench target counts as a failed run.
SIM_VERSION = $(shell verilator --version)
LINT_COMMAND = verilator --lint-only --top-module $(TOP) +define+FUNCTIONAL tools/verilator.vlt
BENCH_BUILD_COMMAND = verilator --binary --timing -j $(THREADS) --top-module $(BENCH_TOP) \
	+define+FUNCTIONAL -Wno-fatal --Mdir $(BENCH_DIR)/obj -o bench
# Lines that the simulator itself prints once the bench calls $finish
SIM_OWN_LINES = ^- (.*Verilog \$$finish|S i m u l a t i o n|Verilator: )

# Synthesis: gatesyn, running tools/synth.tcl
# $(1): output folder, $(2): top parameters (NAME=VALUE,... or -)
# SYNTH_SDC names the constraints, which read their parts from constraints/.
# A line of an SDC file that gatesyn cannot run is only a warning (SDC-002),
# so such a warning fails the run here.
SYNTH_VERSION = $(shell gatesyn --version)
SYNTH_SDC ?= constraints/flow.sdc
define SYNTH_COMMANDS
rm -rf $(1)/stages $(1)/run.json
SYNTH_SDC=$(SYNTH_SDC) gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(RTL) > $(1)/synth.log 2>&1 \
  || { tail -n 40 $(1)/synth.log; exit 1; }
! grep -E 'SDC-002\] [^ :]*\.sdc' $(1)/synth.log
grep -E 'FLOW-04[0-2]|PROOF-001' $(1)/synth.log
endef

# Equivalence: gatesyn writes the reference, eqcheck proves the netlist. The
# job runs in the real path of its folder, with its inputs in in/, because
# eqcheck refuses links and inputs in its own folder.
# $(1): folder, $(2): netlist, $(3): output ports that the netlist lacks
EQUIV_VERSION = $(shell gatesyn --version; eqcheck --version)
EQUIV_FILES = tools/eqcheck/job.yaml.in tools/eqcheck/hide_ports.py
EQUIV_HINTS = $(BUILD)/synth/stages
EQUIV_BUDGET_S := 3600
define EQUIV_COMMANDS
rm -rf $(1)/in $(1)/report.json; mkdir -p $(1)/in
gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBERTY)) $(addprefix --remove-port ,$(3)) \
  --findings $(1)/in/ref.v.found --threads $(THREADS) -o $(1)/in/ref.v $(RTL) > $(1)/reference.log 2>&1 \
  || { tail -n 20 $(1)/reference.log; exit 1; }
$(PYTHON) tools/eqcheck/hide_ports.py $(2) $(1)/in/net.v $(3)
cp -r $(EQUIV_HINTS) $(1)/in/stages
sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBERTY),'$(lib)',)|; s|,\]|]|" \
  -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/eqcheck/job.yaml.in > $(1)/job.yaml
cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1 \
  || { status=$$?; tail -n 30 run.log; echo "equivalence: exit $$status, not proved"; exit 1; }
tail -n 1 $(1)/run.log
endef
