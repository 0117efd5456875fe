# Memory BIST mode: clocks at speed, bist_en timed at its port
# A run at a slower grade sets both periods before this file. A session that
# reads a second mode must unset them first, or it keeps the first mode's.
if {![info exists core_period]} { set core_period 6.25 }
if {![info exists reg_period]} { set reg_period 12.5 }
set scan_input_ns 3.2
set scan_output_ns 3.5
source constraints/clocks.sdc

# BIST runs with test_mode and scan_en low. bist_en stays free, because its
# port budget is timed in this mode and the controller registers it.
set_case_analysis 0 [get_ports {test_mode scan_en}]

source constraints/ports.sdc
source constraints/resets.sdc

# Idle scan pins
# With scan_en low every scan flop loads its D input, so scan_in reaches no
# register that captures it. The cells' scan-input checks carry no condition,
# so the timer would time them all the same.
set_false_path -from [get_ports scan_in*]
# scan_out carries chain data only while shifting, and the tester reads it
# only then.
set_false_path -to [get_ports scan_out*]
