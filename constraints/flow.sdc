# Place-and-route constraints: clocks at speed (160 MHz core, 80 MHz register), scan_en, test_mode and bist_en free
set core_period 6.25
set reg_period 12.5
set scan_input_ns 3.2
set scan_output_ns 3.5
source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/resets.sdc
