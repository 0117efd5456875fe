# Clocks and the electrical setting shared by every mode

# Clocks
# reg_clk is made from core_clk at chip level, at half its rate with rising
# edges aligned. Both are defined from time 0, so the timer pairs their edges
# and times the reg/core crossing as synchronous paths.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

set_max_fanout 8 [current_design]
