../../../rtl/clock_gate.sv
../../../tb/models/sg13g2_slgcp_1.v
../../../tb/models/sg13g2_tiehi.v
../../../tb/models/sg13g2_tielo.v
../../../rtl/reset_sync.sv
../../../rtl/axi_slave.sv
../../../rtl/revision_cell.sv
../../../rtl/register_file.sv
control_tb.sv
