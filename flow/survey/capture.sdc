# Scan capture mode of the 160 MHz survey
set core_period 6.25
set reg_period 12.5
set scan_input_ns 3.2
set scan_output_ns 3.5
source constraints/clocks.sdc

# Capture: test_mode high
set_case_analysis 1 [get_ports test_mode]
# Capture: scan_en and bist_en low
set_case_analysis 0 [get_ports {scan_en bist_en}]

source constraints/ports.sdc
source constraints/resets.sdc

# Idle test pins
# scan_in reaches no capturing register while scan_en is low, but the scan
# input checks of the cells carry no condition.
set_false_path -from [get_ports scan_in*]
# The tester reads scan_out only while shifting.
set_false_path -to [get_ports scan_out*]
# bist_done and bist_fail stay low while bist_en is low, and the tester does
# not read them in capture.
set_false_path -to [get_ports {bist_done bist_fail}]
