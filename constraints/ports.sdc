# Port budgets, counted from the mean clock arrival at the port registers.
# Every mode gives every port its clock; a mode file cuts the pins that are
# idle in that mode.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# West edge: samples
set_input_delay {*}$core_outside -max 3.2 [get_ports smp_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports smp_*]

# East edge: combined symbols and the decoder's ready
set_input_delay {*}$core_outside -max 3.6 [get_ports sym_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports sym_ready]
set_output_delay {*}$core_outside -max 3.6 [get_ports {sym_valid sym_data* sym_index*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {sym_valid sym_data* sym_index*}]

# North edge: AXI4-Lite on the register clock
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$reg_outside -max 5.7 $axi_inputs
set_input_delay {*}$reg_outside -min 0.0 $axi_inputs
set_output_delay {*}$reg_outside -max 5.7 $axi_outputs
set_output_delay {*}$reg_outside -min 0.0 $axi_outputs

# South edge: memory BIST
set_input_delay {*}$core_outside -max 3.2 [get_ports bist_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports bist_en]
set_output_delay {*}$core_outside -max 3.5 [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {bist_done bist_fail}]

# South edge: scan, with the budget of the mode. At speed the scan pins take
# the BIST pins' budget; the shift mode gives them 10 ns of its 50 ns period.
set_input_delay {*}$core_outside -max $scan_input_ns [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max $scan_output_ns [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
