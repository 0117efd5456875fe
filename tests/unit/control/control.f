../../../rtl/reset_sync.sv
../../../rtl/axi_slave.sv
../../../rtl/register_file.sv
control_tb.sv
