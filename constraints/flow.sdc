# Place-and-route constraints: clocks at speed, scan_en, test_mode and bist_en free
set core_period 7.142
set reg_period 14.284
set scan_input_ns 3.2
set scan_output_ns 3.5
source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/resets.sdc
