# Scan shift mode: both clocks at 20 MHz
set core_period 50.0
set reg_period 50.0
set scan_input_ns 10.0
set scan_output_ns 10.0
source constraints/clocks.sdc

# Shift: test_mode and scan_en high
set_case_analysis 1 [get_ports {test_mode scan_en}]
# Shift: bist_en low
set_case_analysis 0 [get_ports bist_en]

source constraints/ports.sdc
source constraints/resets.sdc

# Idle functional pins
# With scan_en high every scan flop loads its scan input, so nothing that the
# functional inputs bring is ever shifted out. The cells' D-input checks carry
# no condition, so the timer would time them all the same.
set_false_path -from [get_ports -filter "direction == input" {smp_* sym_ready s_axi_*}]
# The functional and BIST outputs only show the chains passing by while
# shifting, and the tester reads scan_out alone.
set_false_path -to [get_ports -filter "direction == output" {sym_* s_axi_* bist_*}]
