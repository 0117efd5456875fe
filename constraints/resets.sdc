# Asynchronous resets

# core_rst_n has no clock outside. It goes to the first stage of its
# synchronizer, and with test_mode high straight to the core domain's clears,
# so bound it to one core period from the port wherever it lands.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# Hold means nothing for an input that arrives at any time.
set_false_path -hold -from [get_ports core_rst_n]

# reg_rst_n likewise, bounded to one register-clock period.
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] $reg_period
# Hold means nothing for an input that arrives at any time.
set_false_path -hold -from [get_ports reg_rst_n]
