# Place-and-route constraints of the 160 MHz survey
set core_period 6.25
set reg_period 12.5
set scan_input_ns 3.2
set scan_output_ns 3.5
source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/resets.sdc
