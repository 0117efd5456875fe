# Place-and-route constraints: clocks at speed (160 MHz core, 80 MHz register), scan_en, test_mode and bist_en free
set core_period 6.25
set reg_period 12.5
set scan_input_ns 3.2
set scan_output_ns 3.5
source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/resets.sdc

# scan_en is held by case analysis in every sign-off mode, and the tester
# moves it only at the shift period. This file leaves it free at speed with
# the core clock's BIST budget, which the reg_clk registers, on their far
# shorter tree, cannot meet within half a register period. Their setup from
# scan_en is left out so that the repair does not work on it. Its hold, and
# its setup into core_clk registers, stay timed, which keeps its buffer tree
# bounded (with no setup bound at all, the hold repair grew it past the
# fanout limit).
set_false_path -setup -from [get_ports scan_en] -to [get_clocks reg_clk]

# Data slews stay short in the repairs, because a weak cell on a long wire
# came out up to twice as slow at sign-off as the global route's estimate
# (1.5 ns into a clock gate's enable, run 035). Without the bound the reset
# net's recovery fell to 0.03 ns. The clock network is left to the library's
# limit: the same bound on the tree cost 0.7 mW of tree buffers (run 052).
set_max_transition -data_path 0.6 [get_clocks {core_clk reg_clk}]
