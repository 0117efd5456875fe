# Functional mode
# A run at a slower grade sets both periods before this file. A session that
# reads a second mode must unset them first, or it keeps the first mode's.
if {![info exists core_period]} { set core_period 6.25 }
if {![info exists reg_period]} { set reg_period 12.5 }
set scan_input_ns 3.2
set scan_output_ns 3.5
source constraints/clocks.sdc

# Test and BIST inputs are low in functional operation
set_case_analysis 0 [get_ports {test_mode scan_en bist_en}]

source constraints/ports.sdc
source constraints/resets.sdc

# Idle test pins
# With scan_en low every scan flop loads its D input, so scan_in reaches no
# register that captures it. The cells' scan-input checks carry no condition,
# so the timer would time them all the same.
set_false_path -from [get_ports scan_in*]
# scan_out carries chain data only while shifting, and the tester reads it
# only then.
set_false_path -to [get_ports scan_out*]
# bist_done and bist_fail stay low while bist_en is low, and nothing outside
# reads them until it raises bist_en.
set_false_path -to [get_ports {bist_done bist_fail}]
