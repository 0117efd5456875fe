# Scan shift mode of the 160 MHz survey: 50 ns on both clocks, as in release 1.5
source constraints/shift.sdc
