# Simulator commands of the project's own checks (scripts/sim_checks.mk)
CHECKS_SIM_VERSION = $(shell poppy --version)

# Four-state run of the RTL with the macro models
XCHECK_SIM = poppy sim --top xcheck_tb --seed 1 --threads $(THREADS) --timescale 1ns/1ps +define+FUNCTIONAL

# Netlist from X with the kit's cell models, their timing off
SCANSHIFT_SIM = poppy sim --top scanshift_tb --seed 1 --threads $(THREADS) --timescale 1ns/1ps -nospecify \
	+define+FUNCTIONAL

# Four-state runs of the testbench and of the control unit bench, on the
# sources of their two-state builds
BENCH_FOUR_STATE_SIM = poppy sim --top $(BENCH_TOP) --seed 1 --threads $(THREADS) --timescale 1ns/1ps +define+FUNCTIONAL
CONTROL_FOUR_STATE_SIM = poppy sim --top control_tb --seed 1 --threads $(THREADS) --timescale 1ps/1ps
# The simulator's own lines (its warnings on the sources and its closing
# count) and the lines with which it reports $error, $fatal or a failed
# assertion
FOUR_STATE_OWN_LINES = ^(poppy: |[^ ]+:[0-9]+: warning: )
FOUR_STATE_ERRORS = ^(ERROR|FATAL):
